source flow/load.tcl

read_db $results/3_1_global.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if {[info exists ::env(SPARE_CELLS)]} {
  source flow/spares.tcl
  global_connect
}

# repair: scan_en is held by case analysis, so its net needs -case_ports to get a tree
estimate_parasitics -placement
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $reports/3_place_legality.rpt

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_timing_summary $reports/3_place_timing.rpt
if {[info exists ::env(LOOP_REGISTERS)]} {
  set loop [loop_registers]
  report_checks -from $loop -to $loop -path_delay max -group_path_count 5 > $reports/3_place_loop.rpt
}
report_design_area > $reports/3_place_area.rpt
report_cell_mix $reports/3_place_cells.rpt
report_macros $reports/3_place_macros.rpt
report_supply $reports/3_place_supply.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
