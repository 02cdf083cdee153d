source flow/corners.tcl

set ::clock_tree_built 1
load_stage $results/4_cts.odb

set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers $::env(ROUTING_LAYER_ADJUSTMENT)

# global route, which stops the run where overflow is left
global_route -congestion_report_file $reports/5_global_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_global

# repair on global routes. The incremental reroute can carry repaired nets round
# the memories, which only the next round sees, so repair runs again while setup
# misses, up to GLOBAL_ROUTE_REPAIR_ROUNDS times.
for {set round 1} {$round <= $::env(GLOBAL_ROUTE_REPAIR_ROUNDS)} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(SETUP_REPAIR_ARGS)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set setup [worst_slack -max -corner ss]
  puts [format "global route repair, round %d: setup %.1f ps at ss" $round $setup]
  if {$setup >= $::env(SETUP_SLACK_MARGIN)} {
    break
  }
}
check_placement -verbose -report_file_name $reports/5_global_legality.rpt
report_stage 5_repaired

# detailed routing only from a placement that is close to timing
set setup [worst_slack -max -corner ss]
set hold [worst_slack -min -corner ff]
if {$setup < $::env(GLOBAL_ROUTE_SLACK_FLOOR) || $hold < $::env(GLOBAL_ROUTE_SLACK_FLOOR)} {
  error [format "global route: setup %.1f ps and hold %.1f ps, below %s ps: mend the paths first" \
    $setup $hold $::env(GLOBAL_ROUTE_SLACK_FLOOR)]
}

# antennas, repaired with jumpers because the kit has no diode cell
set antennas [check_antennas -report_file $reports/5_global_antenna.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
  check_placement
}

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -or_seed $::env(ROUTE_SEED) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
extract_to $results/5_route.spef
report_stage 5_detailed

if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
  extract_to $results/5_route.spef
}
check_antennas -report_file $reports/5_route_antenna.rpt

write_db $results/5_route.odb

report_stage 5_route
set violations 0
set file [open $reports/5_route_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $file
set out [open $reports/5_route_timing.rpt a]
puts $out "router violations $violations"
close $out
source flow/clock_report.tcl
report_clocks $reports/5_route_clocks.rpt
