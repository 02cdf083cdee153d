# flops by clock domain, then in bands of alternating direction
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {round(2.7 * $dbu)}]

# A plan may split the core into quadrants around a cross of memories (x, y), which
# wires can pass only through the middle band and along the channels. The sweep then
# goes up the south-west quadrant, down the south-east, down the north-east and up
# the north-west, so that no link runs round a memory.
set quadrants {}
if {[file exists $results/floorplan_plan.tcl]} {
  source $results/floorplan_plan.tcl
  if {[info exists scan_quadrants]} {
    set quadrants [lmap value $scan_quadrants {expr {round($value * $dbu)}}]
  }
}

set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] clocks]
  set domain [lsort [lmap clock $clocks {get_full_name $clock}]]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set part 0
  if {[llength $quadrants]} {
    lassign $quadrants split_x split_y
    set part [lindex {0 3 1 2} [expr {2 * ($x >= $split_x) + ($y >= $split_y)}]]
    if {$part == 1 || $part == 2} {
      set row [expr {-$row}]
    }
  }
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $domain $part $row $key [$inst getName]]
  dict set domain_of [$inst getName] $domain
}
set order [lmap flop [lsort -index 0 [lsort -index 1 -integer [lsort -index 2 -integer \
  [lsort -index 3 -integer $flops]]]] {lindex $flop 4}]

# a synchronizer's first stage goes right ahead of its second, so that it
# never ends a chain and feeds no flop but the next stage
set first [lsearch -all -inline -glob $order $::env(SYNC_FIRST_STAGE)]
foreach name $first {
  set second [string map {stage1 stage2} $name]
  set order [lsearch -all -inline -not -exact $order $name]
  set index [lsearch -exact $order $second]
  if {$index < 0} {
    error "scan: no second stage $second for $name"
  }
  set order [linsert $order $index $name]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# the scan outputs are tied low in the netlist: drop the tie and its buffers
proc free_output {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set loads 0
    foreach other [$driver getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        incr loads
      }
    }
    if {$loads == 0} {
      set inputs {}
      foreach other [$driver getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          lappend inputs [$other getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          free_output $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

# Chains by clock domain, so that no shift step crosses between two clocks: each
# domain takes one chain, the rest go one by one to the domain with the longest
# chains, and a domain's flops are cut into equal chains.
set domains {}
foreach flop [lsort -index 0 $flops] {
  set domain [lindex $flop 0]
  if {![dict exists $domains $domain]} {
    dict set domains $domain {}
  }
}
foreach name $order {
  dict lappend domains [dict get $domain_of $name] $name
}
if {[dict size $domains] > $chains} {
  error "scan: [dict size $domains] clock domains for $chains chains"
}
set shares {}
dict for {domain members} $domains {
  dict set shares $domain 1
}
for {set left [expr {$chains - [dict size $domains]}]} {$left > 0} {incr left -1} {
  set widest {}
  set widest_length -1
  dict for {domain members} $domains {
    set length [expr {double([llength $members]) / [dict get $shares $domain]}]
    if {$length > $widest_length} {
      set widest $domain
      set widest_length $length
    }
  }
  dict incr shares $widest
}
set chain_members {}
dict for {domain members} $domains {
  set total [llength $members]
  set parts [dict get $shares $domain]
  for {set part 0} {$part < $parts} {incr part} {
    set begin [expr {$part * $total / $parts}]
    set end [expr {($part + 1) * $total / $parts - 1}]
    lappend chain_members [lrange $members $begin $end]
  }
}

# chains from scan_in to scan_out
set total [llength $order]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $chain_members $chain]

  set bit [expr {$::env(SCAN_FIRST_BIT) + $chain}]
  set port [$block findBTerm $::env(SCAN_IN_PORT)\[$bit\]]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $::env(SCAN_IN_PORT)\[$bit\]]
    $port connect $net
  }
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  set port [$block findBTerm $::env(SCAN_OUT_PORT)\[$bit\]]
  set old [$port getNet]
  free_output $old
  $port disconnect
  if {[llength [$old getITerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $port connect $net
  puts $report "chain $bit [llength $members] [lindex $members 0] [lindex $members end]"
}
close $report
puts "scan: $total flops in $chains chains"
