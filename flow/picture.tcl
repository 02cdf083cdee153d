set level $::env(DESIGN_NAME)
set platform $::env(FLOW_HOME)/platforms/asap7
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(RESULTS_DIR)/3_place.def"}]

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
read_def $def

# cells, macros and pins, no wires
set options {}
foreach {control value} {
  Nets/Signal false Nets/Clock false Nets/Power false Nets/Ground false
} {
  lappend options -display_option [list $control $value]
}

# cells are drawn only at a quarter of a micron a pixel or finer
save_image {*}$options -resolution 0.25 $::env(PICTURE)
