set level $::env(DESIGN_NAME)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$lef.lef
}
if {$level eq "align_cluster"} {
  foreach block {align_frontend align_lane} {
    read_lef $::env(BUILD_DIR)/$block/views/$block.lef
  }
}
read_def $::env(RESULTS_DIR)/6_final.def

# signal and clock wires over the cells; fill and the supply grid left out
set options {}
foreach {control value} {
  Nets/Power false Nets/Ground false {Instances/Physical/Fill cell} false Misc/Instances/Pins false
  Layers/M1 false
} {
  lappend options -display_option [list $control $value]
}

# the whole die, or a window of it in um
set block [ord::get_db_block]
if {[info exists ::env(PICTURE_AREA)]} {
  lassign $::env(PICTURE_AREA) x0 y0 x1 y1
  save_image {*}$options -area [list $x0 $y0 $x1 $y1] -resolution [expr {($x1 - $x0) / 600.0}] $::env(PICTURE)
} else {
  set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
  save_image {*}$options -resolution [expr {$width / 600.0}] $::env(PICTURE)
}
