# memory clock gates of one partition at one corner, from sign-off's netlist and
# parasitics: the gate's enable check, and the macro's clock against the registers
# that launch into it and capture from it
set level $::env(GATES_LEVEL)
set design [expr {[info exists ::env(GATES_DESIGN)] ? $::env(GATES_DESIGN) : $level}]
set corner $::env(GATES_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [string toupper $corner]
set signoff $::env(GATES_SIGNOFF_DIR)/$level

foreach flavor {RVT LVT SLVT} {
  foreach file [list AO_${flavor}_${tag}_nldm_211120.lib.gz INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                  OA_${flavor}_${tag}_nldm_211120.lib.gz SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
                  SEQ_${flavor}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach memory {fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

foreach file [list layout/final.v parasitics/$tag.spef] {
  if {![file readable $signoff/$file]} {
    puts "FAIL memory gates $level $corner: no $signoff/$file"
    exit 1
  }
}
read_verilog $signoff/layout/final.v
link_design $design
read_spef $signoff/parasitics/$tag.spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source constraints/$design.sdc

proc mean_clock_arrival {registers} {
  set sum 0.0
  set count 0
  foreach register $registers {
    foreach pin [get_pins -quiet -of_objects $register -filter "is_clock"] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    return [list 0 0.0]
  }
  return [list $count [expr {$sum / $count}]]
}

# the net behind any repair buffers in front of a pin
proc source_net {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || ![string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      break
    }
    set net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
  }
  return [get_full_name $net]
}

proc slack_of {delay pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

set memories [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $memories] == 0} {
  puts "FAIL memory gates $level $corner: no memory"
  exit 1
}
set failed 0
puts "memory gate setup_ps hold_ps clock_ps launch_ps launch_registers capture_ps capture_registers"
foreach memory $memories {
  set name [get_full_name $memory]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/clk]] -filter "direction == output"]
  set gate [get_cells -quiet -of_objects $driver]
  if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
    puts "FAIL memory gates $level $corner: the clock pin of $name is not driven by a clock gate"
    set failed 1
    continue
  }

  # the gate's enable check, and the macro's own enable on the same net
  set enable [get_pins [get_full_name $gate]/ENA]
  if {[source_net $enable] ne [source_net [get_pins $name/ce_in]]} {
    puts "FAIL memory gates $level $corner: the gate of $name is not enabled by the macro's ce_in"
    set failed 1
  }
  set setup [slack_of max $enable]
  set hold [slack_of min $enable]
  if {$setup eq "" || $hold eq ""} {
    puts "FAIL memory gates $level $corner: no enable check at [get_full_name $enable]"
    set failed 1
    continue
  }

  # clock arrival at the macro and the mean of its registers on each side
  set clock [get_property [get_pins $name/clk] arrival_max_rise]
  set inputs [get_pins -of_objects $memory -filter "direction == input && name != clk"]
  lassign [mean_clock_arrival [get_fanin -to $inputs -startpoints_only -only_cells]] launches launch
  set outputs [get_pins -of_objects $memory -filter "direction == output"]
  lassign [mean_clock_arrival [get_fanout -from $outputs -endpoints_only -only_cells]] captures capture
  puts [format "%s %s %.1f %.1f %.1f %.1f %d %.1f %d" $name [get_full_name $gate] $setup $hold $clock \
    $launch $launches $capture $captures]
  if {$setup < 0 || $hold < 0} {
    set failed 1
  }
}
puts "[expr {$failed ? "FAIL" : "PASS"}] memory gates $level $corner"
exit $failed
