# flat timing of the cluster: every level's final netlist and parasitics in one session, one corner
set corner $::env(FLAT_CORNER)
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

# Netlists and parasitics of every level as sign-off extracted them, the partitions'
# under each instance. The layout's own extraction reads hold up to 8 ps better.
set signoff $::env(FLAT_SIGNOFF_DIR)
set lane [expr {[info exists ::env(FLAT_LANE)] ? $::env(FLAT_LANE) : "align_lane"}]
set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "align_cluster"}]
foreach level [list $lane align_frontend $top] {
  foreach file [list layout/final.v parasitics/$tag.spef] {
    if {![file readable $signoff/$level/$file]} {
      puts "FAIL flat timing at $corner: no $signoff/$level/$file"
      exit 1
    }
  }
  read_verilog $signoff/$level/layout/final.v
}
link_design align_cluster

read_spef $signoff/$top/parasitics/$tag.spef
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $instance $signoff/$lane/parasitics/$tag.spef
}
read_spef -path u_frontend $signoff/align_frontend/parasitics/$tag.spef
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

# the west stream at the top's pins; a search frees the paths of the one before
proc worst_path {delay args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set west_inputs [get_ports -filter "direction == input" west_*]
foreach {delay check} {max setup min hold} {
  set from [worst_path $delay -from $west_inputs]
  set to [worst_path $delay -to [get_ports west_ready]]
  if {$from eq "" || $to eq ""} {
    puts "FAIL flat timing at $corner: no $check path at the west ports"
    exit 1
  }
  report_checks -from $west_inputs -path_delay $delay -digits 1
  puts [format "flat %s west %s from the inputs %.1f (%s) to west_ready %.1f" $corner $check \
    [lindex $from 0] [lindex $from 1] [lindex $to 0]]
}

if {$setup < 0 || $hold < 0} {
  puts "FAIL flat timing at $corner"
  exit 1
}
puts "PASS flat timing at $corner"
