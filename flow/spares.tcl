# spare gates beside each PE's loop correction, whose logic is found as the
# fan-in of the correction registers; inputs tied low, outputs open
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set anchors [get_cells -quiet $::env(PE_INSTANCES)*.$::env(SPARE_ANCHORS)]
if {[llength $anchors] == 0} {
  error "spares: no correction register matches $::env(SPARE_ANCHORS)"
}

set groups [dict create]
foreach cell $anchors {
  regexp "^$::env(PE_INSTANCES)\\\[(\[0-9\]+)\\\]" [get_full_name $cell] -> pe
  dict lappend groups $pe [get_pins -of_objects $cell -filter "lib_pin_name == D"]
}

set tie_master [$db findMaster [lindex $::env(TIE_CELLS) 0]]
set tie_pin [lindex $::env(TIE_CELLS) 1]
dict for {pe pins} $groups {
  set sx 0
  set sy 0
  set count 0
  foreach cell [get_fanin -to $pins -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
    incr count
  }
  set x [expr {$sx / $count}]
  set y [expr {$sy / $count}]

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
