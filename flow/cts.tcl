source flow/corners.tcl

load_stage $build/$level/pnr/3_place.odb
set block [ord::get_db_block]

# a buffer or inverter between every port and its logic where placement left
# none, but not on constant outputs or clock ports
proc cell_of {pin} {
  get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name
}
set index 0
set output_buffers {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  set bare 0
  set synchronized 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
    if {![regexp {^(BUF|INV|TIE)} [cell_of $pin]]} {
      set bare 1
    }
    # a repair buffer far from its output port leaves the whole wire to the port
    # inside the partition's output slew, which the top reads from the model
    if {$side eq "output" && ![regexp {^TIE} [cell_of $pin]]} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found px py
      set box [[$block findBTerm [get_full_name $port]] getBBox]
      set reach [expr {(abs($px - [$box xCenter]) + abs($py - [$box yCenter])) / double([$block getDbUnitsPerMicron])}]
      if {$reach > $::env(PORT_BUFFER_REACH)} {
        set bare 1
      }
    }
    # at the top, whose ports are the chip's pins, an input's first cells stand
    # beside the pin as well: the port net is then not read into the models'
    # lumped pin capacitance (floorplan document, Top, Port nets)
    if {$side eq "input" && [info exists ::env(PORT_BUFFER_INPUT_REACH)]} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL"} {
        lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found px py
        set box [[$block findBTerm [get_full_name $port]] getBBox]
        set reach [expr {(abs($px - [$box xCenter]) + abs($py - [$box yCenter])) / double([$block getDbUnitsPerMicron])}]
        if {$reach > $::env(PORT_BUFFER_INPUT_REACH)} {
          set bare 1
        }
      }
    }
    if {[string match $::env(SYNC_FIRST_STAGE) [get_full_name [get_cells -of_objects $pin]]]} {
      set synchronized 1
    }
  }
  if {$bare && $side eq "output"} {
    # A scan output shares its flip-flop's net with functional logic. Its buffer
    # drives the port alone, because the chains are reordered after the tree and
    # would otherwise move that logic to another flip-flop with the buffer.
    # the driver and the logic move to a new net, so the port keeps its own name
    set bterm [$block findBTerm [get_full_name $port]]
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] port_buffer$index]
    set inner [odb::dbNet_create $block port_net$index]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend output_buffers port_buffer$index
    incr index
    continue
  }
  if {$bare} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_full_name $net] \
      -buffer_name port_buffer$index -net_name port_net$index
    # setup repair takes out the buffer on a port that only a bound times, such as
    # a reset into its synchronizer, and sign-off wants one at every port
    if {$synchronized} {
      set_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] \
        -filter "direction == input"]]
    }
    # at the top the buffer starts beside its pin, and repair neither moves its
    # load away nor takes it out
    if {[info exists ::env(PORT_BUFFER_INPUT_REACH)]} {
      # the buffer's name gets a number appended, so it is found as the port's load
      set loads [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] \
        -filter "direction == input"]]
      if {[llength $loads] != 1} {
        error "port [get_full_name $port]: [llength $loads] loads after its buffer was inserted"
      }
      set buffer [$block findInst [get_full_name $loads]]
      set box [[$block findBTerm [get_full_name $port]] getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set_dont_touch $loads
    }
    incr index
  }
}
puts "ports: $index buffers added"
global_connect

# memories: each clock gate leaves the clock until the tree stands, or the tree
# builder gives the memories a tree of their own that runs well ahead of the
# registers, and moves beside its memory's clock pin
set memory_gates {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set gate ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]: its clock pin is not driven by a clock gate"
  }
  $gate swapMaster [[ord::get_db] findMaster $::env(MEMORY_GATE)]
  set pin [$gate findITerm CLK]
  lappend memory_gates [list [$gate getName] [[$pin getNet] getName] [$inst getName]]
  $pin disconnect
  lassign [[$inst findITerm clk] getAvgXY] found px py
  $gate setLocation $px $py
  $gate setPlacementStatus PLACED
}
detailed_placement

# clock trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(CTS_ARGS)

# At the top a clock's root buffer stands beside its pin, as every input's first cell
# does (floorplan document, Top, Port nets). The tree builder places it toward the
# sinks, 20.85 um from the clk pin in one layout.
if {[info exists ::env(PORT_BUFFER_INPUT_REACH)]} {
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set box [$bterm getBBox]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found px py
      set reach [expr {(abs($px - [$box xCenter]) + abs($py - [$box yCenter])) / double([$block getDbUnitsPerMicron])}]
      if {$reach <= $::env(PORT_BUFFER_INPUT_REACH)} {
        continue
      }
      set root [$iterm getInst]
      set core [$block getCoreArea]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
      $root setLocation $x $y
      $root setPlacementStatus PLACED
      puts [format "clock root %s moved beside %s, %.1f um away" [$root getName] [$bterm getName] $reach]
      incr moved
    }
  }
  if {$moved} {
    detailed_placement
  }
}

# memory gates: each joins the tree MEMORY_GATE_LEVELS above a register leaf, on
# the nearest such net, so that the gate's delay into its memory's pin takes the
# place of those levels' buffers and the memory is clocked with the registers
# around it
proc tree_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}

proc tree_parents {nets} {
  set parents {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"
            && [lsearch -exact {POWER GROUND} [[$input getNet] getSigType]] < 0} {
          set parent [$input getNet]
          if {[lsearch -exact $parents $parent] < 0} {
            lappend parents $parent
          }
        }
      }
    }
  }
  return $parents
}

set dbu [$block getDbUnitsPerMicron]
set hookup [open $reports/4_cts_memories.rpt w]
foreach entry $memory_gates {
  lassign $entry name root memory
  set pin [[$block findInst $name] findITerm CLK]
  lassign [$pin getAvgXY] found px py
  set best ""
  set nets [tree_leaves [$block findNet $root]]
  for {set level 0} {$level < $::env(MEMORY_GATE_LEVELS)} {incr level} {
    set nets [tree_parents $nets]
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$best eq "" || $distance < $nearest} {
        set best $net
        set nearest $distance
      }
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root for $name"
  }
  $pin connect $best
  puts $hookup [format "%s (gate %s) on %s, nearest pin %.1f um away" $memory $name [$best getName] \
    [expr {$nearest / double($dbu)}]]
}
close $hookup

source flow/scan_order.tcl

# the output buffers stay through repair, once the chains have their final order
foreach buffer $output_buffers {
  set_dont_touch [get_cells $buffer]
}


# port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 4_cts_tree

# repair at both corners
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(SETUP_REPAIR_ARGS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
detailed_placement
check_placement -verbose -report_file_name $reports/4_cts_legality.rpt

estimate_parasitics -placement
report_stage 4_cts
source flow/clock_report.tcl
report_clocks $reports/4_cts_clocks.rpt

write_db $results/4_cts.odb
