# flat timing of the cluster: every level's final netlist and parasitics in one session, one corner
set corner $::env(FLAT_CORNER)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [string toupper $corner]

# libraries of the corner
foreach vt {R L SL} {
  set flavor [dict get {R RVT L LVT SL SLVT} $vt]
  foreach file [list AO_${flavor}_${tag}_nldm_211120.lib.gz INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                  OA_${flavor}_${tag}_nldm_211120.lib.gz SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
                  SEQ_${flavor}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach memory {fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# netlists of every level, linked at the top; the ECO revision names its own lane
set lane_dir [expr {[info exists ::env(FLAT_LANE_DIR)] ? $::env(FLAT_LANE_DIR) : "$build/align_lane/route"}]
read_verilog $lane_dir/6_final.v
foreach level {align_frontend align_cluster} {
  read_verilog $build/$level/route/6_final.v
}
link_design align_cluster

# parasitics, the partitions' under each instance
read_spef $build/align_cluster/route/6_final.spef
set lane_spef $lane_dir/6_final.spef
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $instance $lane_spef
}
read_spef -path u_frontend $build/align_frontend/route/6_final.spef
report_parasitic_annotation -report_unannotated

# the top's functional constraints with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source constraints/align_cluster.sdc

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
puts [format "flat %s setup_wns %.1f hold_wns %.1f" $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat timing at $corner"
  exit 1
}
puts "PASS flat timing at $corner"
