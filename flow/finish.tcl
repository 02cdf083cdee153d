source flow/corners.tcl

set ::clock_tree_built 1
load_stage $results/5_route.odb

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/6_final_legality.rpt

# layout, netlist and constraints for sign-off
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc

# final timing on extracted wires
extract_to $results/6_final.spef
report_stage 6_final
source flow/clock_report.tcl
report_clocks $reports/6_final_clocks.rpt
report_power -scene ss > $reports/6_final_power.rpt
