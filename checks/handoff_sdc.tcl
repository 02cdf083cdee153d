# one hand-off SDC read against the hand-off netlist at SS, written back with its unconstrained endpoints
set views $::env(HANDOFF_VIEWS)
set blocks $::env(HANDOFF_BLOCKS)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries at SS, with the partitions' models
foreach flavor {RVT LVT SLVT} {
  foreach file [list AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
                  OA_${flavor}_SS_nldm_211120.lib.gz SIMPLE_${flavor}_SS_nldm_211120.lib.gz \
                  SEQ_${flavor}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach block {align_frontend align_lane} {
  read_liberty $blocks/$block/views/${block}_ss.lib
}

read_verilog $views/align_cluster.v
link_design align_cluster
read_spef $views/align_cluster_ss.spef

# the original sources the budget procedures and needs the built tree; the hand-off SDC must need neither
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
set file [open $out.messages w]
puts -nonewline $file $messages
close $file
puts -nonewline $messages
if {$failed} {
  puts "FAIL $sdc: $error"
  exit 1
}

write_sdc -no_timestamp $out.sdc
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set file [open $out.unconstrained w]
puts -nonewline $file [sta::redirect_string_end]
close $file
