set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# slow corner libraries, memories last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# sources
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes $::env(SYNTH_RTL)
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy $::env(SYNTH_KEEP)
}

# registers pair by name with the RTL and keep their polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
if {$::env(SYNTH_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
}

# setup slack held back on named registers for a later change
if {[info exists ::env(SYNTH_RESERVE)]} {
  foreach {margin pattern} $::env(SYNTH_RESERVE) {
    set_path_margin $margin -to [get_cells $pattern]
  }
}

# nets kept by name, so that a later change can find them in the netlist
if {[info exists ::env(SYNTH_KEEP_NETS)]} {
  set_dont_touch [get_nets $::env(SYNTH_KEEP_NETS)]
}

set options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
  set options $::env(SYNTH_OPTIONS)
}
synthesize -stages $out/stages {*}$options

# kept modules can be written flat, their cells named by their path
set write_options {}
if {[info exists ::env(SYNTH_WRITE_OPTIONS)]} {
  set write_options $::env(SYNTH_WRITE_OPTIONS)
}
write_netlist {*}$write_options $out/synth.v

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -group_path_count 10 -digits 1 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt
report_check_types -violators > $out/checks.txt

# paths through or to named cells
foreach {option variable} {-through SYNTH_THROUGH -to SYNTH_TO} {
  if {![info exists ::env($variable)]} {
    continue
  }
  foreach pattern $::env($variable) {
    regsub -all {[^A-Za-z0-9_]+} $pattern "" name
    set cells [get_cells $pattern]
    report_checks $option $cells -group_path_count 200 -format end > $out/[string range $option 1 end]_$name.txt
    report_checks $option $cells -digits 1 > $out/[string range $option 1 end]_${name}_worst.txt
  }
}

# cell counts by kind and threshold voltage
set counts [dict create cells 0 flops 0 gates 0 macros 0 rvt 0 lvt 0 slvt 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $::env(SYNTH_BLACKBOXES)} {
    continue
  }
  if {[string match fakeram* $master]} {
    dict incr counts macros
    continue
  }
  set area [expr {$area + [get_property $cell area]}]
  dict incr counts cells
  if {[string match DFF* $master] || [string match SDF* $master]} {
    dict incr counts flops
  }
  if {[string match ICG* $master]} {
    dict incr counts gates
  }
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    *_ASAP7_75t_R { dict incr counts rvt }
  }
}
set share [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]
set file [open $out/counts.txt w]
puts $file [format "%-12s %s" level $top]
dict for {name value} $counts {
  puts $file [format "%-12s %d" $name $value]
}
puts $file [format "%-12s %.1f" slvt_pct $share]
puts $file [format "%-12s %.1f" area_um2 $area]
if {[worst_slack -max] < 1e29} {
  puts $file [format "%-12s %.1f" wns_ps [worst_slack -max]]
  puts $file [format "%-12s %.1f" tns_ps [total_negative_slack -max]]
}
close $file
