source flow/load.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $level
read_constraints
source $results/floorplan_plan.tcl

# outline
initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(PLACE_SITE)
source $platform/openRoad/make_tracks.tcl

# macros, found by master and taken in order of instance name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taken {}
foreach slot $macro_slots {
  lassign $slot master x y orient
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [lsearch -exact $taken [$inst getName]] < 0} {
      lappend names [$inst getName]
    }
  }
  set name [lindex [lsort -dictionary $names] 0]
  if {$name eq ""} {
    error "no free instance of $master for the slot at $x $y"
  }
  lappend taken $name
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $taken [$inst getName]] < 0} {
    error "macro [$inst getName] has no slot"
  }
}

# keep-outs: rows are cut where they cross one
foreach box $keepouts {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] <= $y0 || [$bounds yMin] >= $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set name [$row getName]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set left [expr {($x0 - $origin_x) / $step}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left $step
    }
    set start [expr {($x1 - $origin_x + $step - 1) / $step}]
    if {$start < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $start * $step}] $origin_y $orient \
        HORIZONTAL [expr {$sites - $start}] $step
    }
  }
}

# rows and taps
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y

# pins: fixed ones first, then each group on its edge
foreach place $pin_places {
  lassign $place port layer x y size
  set options [expr {$size eq "" ? {} : [list -pin_size $size]}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] {*}$options -force_to_die_boundary
}
set sides {west left east right north top south bottom}
foreach group $pin_groups {
  lassign $group edge start end patterns
  set ports [get_ports $patterns]
  set_io_pin_constraint -pin_names $ports -region [dict get $sides $edge]:$start-$end
}
if {[llength $pin_groups]} {
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 1.0
}

source flow/scan_swap.tcl

# nets that a later ECO finds by name, held once the scan flip-flops are in
if {[info exists ::env(KEEP_NETS)]} {
  set_dont_touch [get_nets $::env(KEEP_NETS)]
}

if {[llength $regions]} {
  source flow/fences.tcl
}

write_db $results/1_floorplan.odb
report_design_area > $reports/1_floorplan_area.rpt
