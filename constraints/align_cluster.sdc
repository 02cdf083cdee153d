# mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# the core clock's period in ps: 1176 for the 850 MHz part, or the speed grade's, given as
# CORE_PERIOD_PS by sign-off's mode variables or by the flow's environment (specification, Speed grade)
set core_clock 1176
if {[info exists ::CORE_PERIOD_PS]} {
  set core_clock $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_clock $::env(CORE_PERIOD_PS)
}

# clk and ring_clk
set core_period [expr {$mode eq "shift" ? 10000 : $core_clock}]
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en selects the scan input of every flip-flop and holds the clock gates open, so each mode fixes it
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
# in shift mode every port has 40% of the shift period outside
proc budget {ps} {
  global mode core_period
  expr {$mode eq "shift" ? 0.4 * $core_period : $ps}
}
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# west stream, the dispatcher across the die
set_input_delay {*}$core_outside -max [budget 530] [get_ports {west_valid west_kind west_data}]
set_input_delay {*}$core_outside -min 0 [get_ports {west_valid west_kind west_data}]
set_output_delay {*}$core_outside -max [budget 530] [get_ports west_ready]
set_output_delay {*}$core_outside -min 0 [get_ports west_ready]

# east stream, the aggregator abutting
set_output_delay {*}$core_outside -max [budget 470] [get_ports {east_valid east_data}]
set_output_delay {*}$core_outside -min 0 [get_ports {east_valid east_data}]

# register ring, 40% of the ring period outside
set ring_budget [expr {0.4 * $ring_period}]
set_input_delay {*}$ring_outside -max $ring_budget [get_ports {ring_in_valid ring_in_data}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_data}]
set_output_delay {*}$ring_outside -max $ring_budget [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_data}]

# scan chains, 40% of the period outside
# the partitions' chains (0 to 19) and the top's first chain hold clk flip-flops
set scan_budget [expr {0.4 * $core_period}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit <= 20} {incr bit} {
  lappend core_scan_inputs "scan_in\[$bit\]"
  lappend core_scan_outputs "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
# The second chain holds the ring-clock flip-flops alone, so both its ports are timed on ring_clk. Timed on clk
# they would fall under the crossing bound below, which is meant for register-to-register paths.
set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[21]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[21]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[21]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[21]}]

# asynchronous resets
# rst_n feeds only the first stage of its synchronizer, so it is bounded to one core period and has no hold check
set_max_delay $core_clock -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer on rst_n resolves an edge at any time
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n feeds only the first stages of its two synchronizers, one in each clock domain, so it is bounded
# like rst_n
set_max_delay $core_clock -ignore_clock_latency -from [get_ports ring_rst_n]
# the synchronizer on ring_rst_n resolves an edge at any time
set_false_path -hold -from [get_ports ring_rst_n]

# clock crossings
# ring_clk and clk come from unrelated sources. Every word crosses in the ring handshake, held stable while two
# synchronizer stages pass its request, so each direction is bounded to one core period and has no hold check.
# The ring node's reset register and ring_rst_n reach the core through synchronizers of their own. The bounds
# hold in shift mode too, where no path crosses in a shift step, because no scan chain holds flip-flops of
# both clocks.
set_max_delay $core_clock -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the request synchronizer waits two core cycles before the held word is taken
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# the acknowledge and the read word return to the ring domain in the same way
set_max_delay $core_clock -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# the acknowledge synchronizer waits two ring cycles before the read word is taken
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
