# timing repair on extracted wires where a corner misses after detailed routing,
# in rounds of extraction, repair and routing, each undone if it loses
if {[worst_slack -max -corner ss] < 0 || [worst_slack -min -corner ff] < 0} {
  repair_routed_timing -more_rounds -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -route_args [list -or_seed $::env(ROUTE_SEED) -output_drc $::reports/5_route_drc.rpt]
}
