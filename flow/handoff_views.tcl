source flow/corners.tcl

# one corner a session, because with several loaded the fast model would take
# the slow clock-to-output and hide hold misses at the top
set corner [lindex $corners 0]
set views $::env(VIEWS_DIR)
file mkdir $views

# the model would count a driver on the clock port into every arc
set ::clock_tree_built 1
set ::no_port_drivers 1

# the top's layout with the revised grid
load_stage $results/7_grid.odb

# parasitics, also for flat timing of the top
extract_to $views/${level}_$corner.spef

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/$level.v
  write_sdc -no_timestamp $views/$level.sdc
}

# insertion delay from each clock port to the mean arrival at the top's own registers
set out [open $views/latency_$corner.txt w]
foreach clock {clk ring_clk} {
  puts $out [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $out
