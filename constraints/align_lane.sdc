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

# clk
set period [expr {$mode eq "shift" ? 10000 : $core_clock}]
create_clock -name clk -period $period [get_ports clk]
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
# the memories have a typical view only, so they carry twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# scan_en selects the scan input of every flip-flop and holds the clock gates open, so each mode fixes it
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# drivers and loads
# views for the top are written with no_port_drivers set, because a driver on clk would be counted into every arc
if {!([info exists ::no_port_drivers] && $::no_port_drivers)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
# in shift mode every port has 40% of the shift period outside
proc budget {ps} {
  global mode period
  expr {$mode eq "shift" ? 0.4 * $period : $ps}
}
set outside [at_mean_arrival clk]

# lane link from the top's link registers
set_input_delay {*}$outside -max [budget 210] [get_ports {win_valid win_kind win_data}]
set_input_delay {*}$outside -min 0 [get_ports {win_valid win_kind win_data}]

# credit and results to the top's link and result registers
set_output_delay {*}$outside -max [budget 180] [get_ports {win_credit res_valid res_data}]
set_output_delay {*}$outside -min 0 [get_ports {win_credit res_valid res_data}]

# status to the top's register file
set_output_delay {*}$outside -max [budget 260] [get_ports sts_busy]
set_output_delay {*}$outside -min 0 [get_ports sts_busy]

# reset from the top's reset register
set_input_delay {*}$outside -max [budget 330] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains, 40% of the period outside
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
