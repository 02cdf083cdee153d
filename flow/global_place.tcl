source flow/load.tcl

read_db $results/2_pdn.odb
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# the fences guide global placement only: repair buffers join no group,
# and the legalizer would carry them out of a fence
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

source flow/scan_stitch.tcl

# constraints against the stitched netlist, macros and supplies
report_checks_setup $reports/3_1_setup.rpt
report_macros $reports/3_1_macros.rpt
report_supply $reports/3_1_supply.rpt global

write_db $results/3_1_global.odb
write_def $results/3_1_global.def
write_verilog $results/3_1_global.v
