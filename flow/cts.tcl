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

# memories leave the clock until the tree stands, or the tree builder gives
# them a macro tree of their own that runs well ahead of the registers
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend memory_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}

# clock trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(CTS_ARGS)

# memories: each joins the tree at the nearest buffer that drives registers of
# its own clock net without a gate between. A memory's clock pin loads a leaf
# like fifty flip-flops, so no two memories share one.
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

set dbu [$block getDbUnitsPerMicron]
set hookup [open $reports/4_cts_memories.rpt w]
set hooked {}
foreach entry $memory_clocks {
  lassign $entry name root
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found px py
  set best ""
  foreach net [tree_leaves [$block findNet $root]] {
    if {[lsearch -exact $hooked [$net getName]] >= 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$best eq "" || $distance < $nearest} {
          set best $net
          set nearest $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root for $name"
  }
  $pin connect $best
  lappend hooked [$best getName]
  puts $hookup [format "%s on %s, driver %.1f um away" $name [$best getName] [expr {$nearest / double($dbu)}]]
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
