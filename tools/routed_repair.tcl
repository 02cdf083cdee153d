# timing and limit repair on extracted wires where a corner misses after detailed
# routing, hold at the fast corner is inside its margin (sign-off read a port's
# hold 6.5 ps below the flow's), or a slew or load comes within 10% of its limit, in rounds of
# extraction, repair and routing, each undone if it loses. Sign-off extracts
# afresh and read slews up to 4% over the flow's, so limits are kept 10% in hand.
if {[worst_slack -max -corner ss] < 0 || [worst_slack -min -corner ff] < $::env(HOLD_SLACK_MARGIN)
    || [sta::max_slew_check_slack_limit] < 0.10 || [sta::max_capacitance_check_slack_limit] < 0.10} {
  repair_routed_timing -more_rounds -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -design_args [list -slew_margin 10 -cap_margin 10] \
    -route_args [list -or_seed $::env(ROUTE_SEED) -output_drc $::reports/5_route_drc.rpt]
}
