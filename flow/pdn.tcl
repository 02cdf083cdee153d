source flow/load.tcl

read_db $results/1_floorplan.odb
source $::env(PDN_TCL)
global_connect
pdngen -failed_via_report $reports/2_pdn_failed_vias.rpt
if {[info exists ::env(PDN_BRIDGES)]} {
  source flow/pdn_bridge.tcl
}

report_supply $reports/2_pdn_supply.rpt floorplan

write_db $results/2_pdn.odb
