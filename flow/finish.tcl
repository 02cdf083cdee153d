source flow/corners.tcl

set ::clock_tree_built 1
load_stage $results/5_route.odb

# Clock leaves whose sinks see more slew than the target take the SLVT twin of their
# buffer, which has the same footprint and pins, so no wire changes. The tree is
# built to 60 ps, but a leaf with a long wire read 78 ps at SS and 61.1 ps at TT,
# where sign-off allows 60.
read_spef $results/5_route.spef
set swapped 0
foreach net [get_nets -hierarchical clknet_*] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set slew 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $load slew_max])}]
  }
  if {$slew > $::env(CLOCK_SLEW_TARGET) && [llength $drivers] == 1} {
    set inst [[sta::sta_to_db_pin $drivers] getInst]
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_[RL]$} $name _ASAP7_75t_SL twin]} {
      $inst swapMaster [[ord::get_db] findMaster $twin]
      incr swapped
      puts [format "clock leaf %s: %.1f ps at its sinks, %s to %s" [$inst getName] $slew $name $twin]
    }
  }
}
puts "clock leaves swapped: $swapped"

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
