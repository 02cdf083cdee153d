source flow/corners.tcl

set ::clock_tree_built 1
load_stage $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the start, against which the record counts resized and moved cells
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# Rounding to nearest adds bit 4 of the product to the dropped part, so each loop
# correction loses one where that bit is set:
#   corrected = correction - r,  r = product[4] & !distance[9]
# The correction is at least one wherever r is set, so the decrement never wraps.
# Bit k of the result is correction[k] xnor (~r | correction[k-1:0]), with each
# OR built flat, so a correction bit passes two gates.
# unchanged cells hold their places while the new ones are legalized
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# fill and decap cells go, and come back after routing
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental

proc db_net {name} {
  set nets [get_nets -quiet $name]
  if {[llength $nets] != 1} {
    error "eco: [llength $nets] nets match $name"
  }
  set net [sta::sta_to_db_net $nets]
  # held since the floorplan so that repair kept the name
  $net setDoNotTouch 0
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$net getName] has no driver"
}

# a spare of the given master beside the PE, else a new cell
proc take_cell {pe master name location} {
  global block db spares_used cells_added
  foreach inst [$block getInsts] {
    if {[string match "spare_pe${pe}_*" [$inst getName]] && [[$inst getMaster] getName] eq $master
        && [lsearch -exact $spares_used [$inst getName]] < 0} {
      lappend spares_used [$inst getName]
      unset_dont_touch [get_cells [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
        }
      }
      return $inst
    }
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend cells_added $name
  return $inst
}

proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

set spares_used {}
set product_nets {}
set cells_added {}
set touched {}

# the PEs, found by their first correction bit
set corrections [get_nets *.u_recurrence.near_correction\[0\]]
if {[llength $corrections] == 0} {
  error "eco: no loop correction found by name"
}
foreach net $corrections {
  set prefix [string range [get_full_name $net] 0 end-[string length "near_correction\[0\]"]]
  regexp {\[([0-9]+)\]} $prefix -> pe
  foreach {stage distance correction} {near near near_correction far far_distance far_correction} {
    set tag eco_pe${pe}_$stage
    set old [lmap bit {0 1 2 3 4 5} {db_net "${prefix}${correction}\[$bit\]"}]
    set sign [db_net "${prefix}${distance}\[9\]"]
    set product [db_net "${prefix}u_${stage}.product\[4\]"]
    lappend product_nets $product

    # new cells start at the old correction's first driver
    lassign [[driver_of [lindex $old 0]] getAvgXY] found x y
    set location [list [expr {$x - $x % 54}] $y]

    # r, inverted: ~(product[4] & ~distance[9])
    set sign_low [odb::dbNet_create $block ${tag}_sign_low]
    set round_low [odb::dbNet_create $block ${tag}_round_low]
    set inverter [take_cell $pe INVx2_ASAP7_75t_R ${tag}_sign $location]
    hook $inverter A $sign
    hook $inverter Y $sign_low
    set nand [take_cell $pe NAND2x1_ASAP7_75t_R ${tag}_round $location]
    hook $nand A $product
    hook $nand B $sign_low
    hook $nand Y $round_low
    lappend touched $sign $product

    # the old correction bits move to nets of their own, and the named nets take
    # the decremented bits to every reader
    set kept {}
    for {set bit 0} {$bit < 6} {incr bit} {
      set net [lindex $old $bit]
      set moved [odb::dbNet_create $block ${tag}_old$bit]
      set driver [driver_of $net]
      $driver disconnect
      $driver connect $moved
      lappend kept $moved
      lappend touched $net
    }
    for {set bit 0} {$bit < 6} {incr bit} {
      set inputs [concat [list $round_low] [lrange $kept 0 [expr {$bit - 1}]]]
      if {[llength $inputs] == 1} {
        set borrow_low $round_low
      } else {
        # beyond five inputs the OR of the lower bits is taken again with the last one
        if {[llength $inputs] > 5} {
          set inputs [list $previous_or [lindex $inputs end]]
        }
        set master [lindex {"" "" OR2x2_ASAP7_75t_SL OR3x1_ASAP7_75t_SL OR4x1_ASAP7_75t_SL OR5x1_ASAP7_75t_SL} [llength $inputs]]
        set borrow_low [odb::dbNet_create $block ${tag}_borrow_low$bit]
        set gate [take_cell $pe $master ${tag}_borrow$bit $location]
        foreach pin {A B C D E} input $inputs {
          if {$input ne ""} {
            hook $gate $pin $input
          }
        }
        hook $gate Y $borrow_low
        set previous_or $borrow_low
      }
      set master [expr {$bit == 0 ? "XNOR2x1_ASAP7_75t_R" : "XNOR2x1_ASAP7_75t_SL"}]
      set xnor [take_cell $pe $master ${tag}_bit$bit $location]
      hook $xnor A [lindex $kept $bit]
      hook $xnor B $borrow_low
      hook $xnor Y [lindex $old $bit]
    }
  }
}
global_connect

# The product bit had no reader in the base, so its gates were left slow. Those that
# compute it alone, and the spares now on the path, take the SLVT cell of the same
# footprint.
proc to_slvt {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL fast]} {
    set master [$db findMaster $fast]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

proc private_cone {net} {
  # every gate behind the net back to registers, then those with a reader outside
  # the set are dropped until none is left
  set cone [dict create]
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [dict exists $cone $inst]} {
        continue
      }
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend frontier [$input getNet]
        }
      }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {inst flag} $cone {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [$output getNet] eq $net} {
          continue
        }
        foreach reader [[$output getNet] getITerms] {
          if {[$reader isInputSignal] && ![dict exists $cone [$reader getInst]]} {
            dict unset cone $inst
            set changed 1
            break
          }
        }
        if {![dict exists $cone $inst]} {
          break
        }
      }
    }
  }
  return [dict keys $cone]
}

foreach net $product_nets {
  foreach inst [private_cone $net] {
    to_slvt $inst
  }
}
foreach name $spares_used {
  to_slvt [$block findInst $name]
}

# setup repair by cell sizes alone; a cell that changes width is unlocked to move
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [$inst getPlacementStatus] eq "LOCKED"
      && [[$inst getMaster] getWidth] != [[$db findMaster [dict get $masters $name]] getWidth]} {
    $inst setPlacementStatus PLACED
  }
}

# new and resized cells legalized around the locked ones, then everything placed again
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose -report_file_name $reports/eco_legality.rpt

# wires of every net whose pins changed are routed again
set nets $touched
set cells_moved {}
set cells_resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    continue
  }
  if {[$inst getLocation] ne [dict get $places $name]} {
    lappend cells_moved $name
  }
  if {[[$inst getMaster] getName] ne [dict get $masters $name]} {
    lappend cells_resized $name
  }
}
foreach name [concat $cells_added $spares_used $cells_moved] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
set rerouted {}
foreach net [lsort -unique $nets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
foreach name {tie low} {
  foreach net [$block getNets] {
    if {[string match "spare_pe*_$name" [$net getName]] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# record of the change
set out [open $reports/eco_changes.rpt w]
puts $out "cells_added [llength $cells_added]"
puts $out "spares_used [llength $spares_used]"
puts $out "cells_resized [llength $cells_resized]"
puts $out "cells_moved [llength $cells_moved]"
puts $out "nets_rerouted [llength [lsort -unique $rerouted]]"
foreach name $cells_added {
  puts $out "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $spares_used {
  puts $out "spare $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $cells_resized {
  puts $out "resized $name [dict get $masters $name] [[[$block findInst $name] getMaster] getName]"
}
foreach name $cells_moved {
  puts $out "moved $name"
}
foreach name [lsort -unique $rerouted] {
  puts $out "rerouted $name"
}
close $out

extract_to $results/5_route.spef
report_stage 5_route
write_db $results/5_route.odb
