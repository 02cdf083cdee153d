# check_setup counts a port or endpoint that only a set_max_delay bounds (such
# as a reset synchronizer's first stage) as unconstrained, so each one listed
# is looked up once more
proc report_checks_setup {file} {
  with_output_to_variable text {check_setup -verbose}
  set out [open $file w]
  puts $out $text
  set kind ""
  set unconstrained {}
  foreach line [split $text "\n"] {
    if {[string match "Warning:*" $line]} {
      set kind [lindex {"" input output endpoint} [expr {[string match "*missing set_input_delay*" $line]
        + 2 * [string match "*missing set_output_delay*" $line] + 3 * [string match "*unconstrained endpoint*" $line]}]]
      continue
    }
    if {![string match "  *" $line] || $kind eq ""} {
      continue
    }
    set name [string trim $line]
    switch $kind {
      input {set paths [find_timing_paths -from [get_ports $name] -path_delay max]}
      output {set paths [find_timing_paths -to [get_ports $name] -path_delay max]}
      endpoint {
        set object [get_ports -quiet $name]
        if {$object eq ""} {
          set object [get_pins $name]
        }
        set paths [find_timing_paths -to $object -path_delay max]
      }
    }
    if {[llength $paths] == 0} {
      puts $out "unconstrained $kind $name"
      if {$name ni $unconstrained} {
        lappend unconstrained $name
      }
    } else {
      puts $out "bounded $kind $name, slack [format %.1f [get_property [lindex $paths 0] slack]]"
    }
  }
  puts $out "unconstrained endpoints: [llength $unconstrained]"
  close $out
}

# macros: placed and fixed, inside the die, on the manufacturing grid, apart
proc report_macros {file} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set die [$block getDieArea]
  set boxes {}
  set out [open $file w]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults outside
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "off grid"
    }
    foreach {other xl yl xh yh} $boxes {
      if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
        lappend faults "overlaps $other"
      }
    }
    lappend boxes [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set verdict [expr {[llength $faults] ? "illegal: [join $faults {, }]" : "legal"}]
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $verdict"
  }
  close $out
}

# supply pins that are on no net, and the grid of each supply net; until the
# cells are legal only the grid's own shapes are checked
proc report_supply {file {stage placed}} {
  set out [open $file w]
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts $out "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  puts $out "unconnected supply pins: $unconnected"
  foreach net {VDD VSS} {
    set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
    set fault [catch {check_power_grid -net $net {*}$options -error_file $::reports/grid_$net.rpt} message]
    puts $out "grid $net: [expr {$fault ? "fails: $message" : "connected"}]"
  }
  close $out
}

proc report_timing_summary {file} {
  set out [open $file w]
  puts $out "wns [format %.1f [worst_slack -max]]"
  puts $out "tns [format %.1f [total_negative_slack -max]]"
  puts $out "hold_wns [format %.1f [worst_slack -min]]"
  if {[info exists ::env(LOOP_REGISTERS)]} {
    set loop [loop_registers]
    set paths [find_timing_paths -from $loop -to $loop -path_delay max]
    puts $out "loop_wns [format %.1f [get_property [lindex $paths 0] slack]]"
  }
  close $out
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $file
}

proc loop_registers {} {
  set loop {}
  foreach cell [all_registers -cells] {
    if {[string match $::env(LOOP_REGISTERS) [get_full_name $cell]]} {
      lappend loop $cell
    }
  }
  return $loop
}

# cells by kind and threshold voltage, taps and spares aside
proc report_cell_mix {file} {
  set counts [dict create cells 0 flops 0 gates 0 spares 0 R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spares
      continue
    }
    dict incr counts cells
    if {[string match SDF* $master]} {
      dict incr counts flops
    } elseif {[string match ICG* $master]} {
      dict incr counts gates
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  set out [open $file w]
  foreach key {cells flops gates spares} {
    puts $out "$key [dict get $counts $key]"
  }
  puts $out "slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]"
  close $out
}
