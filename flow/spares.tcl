# spare gates beside each PE's loop corrections, at the mean place of the cells
# that drive the correction nets, which is where the rounding ECO puts its gates;
# inputs tied low, outputs open
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set anchors [get_nets -quiet $::env(SPARE_ANCHORS)]
if {[llength $anchors] == 0} {
  error "spares: no correction net matches $::env(SPARE_ANCHORS)"
}

set places [dict create]
foreach net $anchors {
  regexp "^$::env(PE_INSTANCES)\\\[(\[0-9\]+)\\\]" [get_full_name $net] -> pe
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    dict lappend places $pe [$inst getLocation]
  }
}

set tie_master [$db findMaster [lindex $::env(TIE_CELLS) 0]]
set tie_pin [lindex $::env(TIE_CELLS) 1]
dict for {pe locations} $places {
  set sx 0
  set sy 0
  foreach location $locations {
    lassign $location x y
    incr sx $x
    incr sy $y
  }
  set x [expr {$sx / [llength $locations]}]
  set y [expr {$sy / [llength $locations]}]

  set tie [odb::dbInst_create $block $tie_master spare_pe${pe}_tie]
  set low [odb::dbNet_create $block spare_pe${pe}_low]
  [$tie findITerm $tie_pin] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set spares [list spare_pe${pe}_tie]
  set number 0
  foreach master $::env(SPARE_CELLS) {
    set name spare_pe${pe}_$number
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $name
    incr number
  }
  set_dont_touch [get_cells $spares]
  puts "spares: [llength $spares] cells for PE $pe at [format {%.1f %.1f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
}
