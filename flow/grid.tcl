set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $results/6_final.odb

source flow/grid_revision.tcl

# both rails still one connected grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/7_grid_$net.rpt
}

write_db $results/7_grid.odb
write_def $results/7_grid.def
