source flow/corners.tcl

read_db $results/$::env(NETLIST_LAYOUT).odb

# supplies on the module and on every instance, with taps, decaps and fill, for LVS
write_verilog -include_pwr_gnd $::env(NETLIST_DIR)/${level}_pg.v
