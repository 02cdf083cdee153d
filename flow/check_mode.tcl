source flow/load.tcl

# constraints of one more mode against the stitched netlist
read_db $results/3_1_global.odb
read_constraints
report_checks_setup $reports/3_1_setup_$::env(SIGNOFF_MODE).rpt
