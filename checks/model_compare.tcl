set side $::env(MODEL_SIDE)
set mode $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set out $::env(MODEL_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [string toupper $corner]

# inputs of the side
if {$side eq "model"} {
  set inputs [list MODEL_SDC MODEL_LIB]
} elseif {$side eq "flat"} {
  set inputs [list MODEL_SDC MODEL_TOP_NETLIST MODEL_TOP_SPEF MODEL_LANE_NETLIST MODEL_LANE_SPEF \
                MODEL_FRONTEND_NETLIST MODEL_FRONTEND_SPEF]
} else {
  puts "FAIL model compare: MODEL_SIDE takes model or flat, not $side"
  exit 1
}
if {$mode ni {func shift}} {
  puts "FAIL model compare: MODEL_MODE takes func or shift, not $mode"
  exit 1
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
    puts "FAIL model compare $side $mode $corner: $name names no readable file"
    exit 1
  }
}

# libraries of the corner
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

if {$side eq "model"} {
  # one instance of the model in a wrapper with the model's own ports
  read_liberty $::env(MODEL_LIB)
  set ports {}
  set declarations {}
  set iterator [[get_lib_cells */align_cluster] liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set direction [get_property $port direction]
    set name [$port bus_name]
    if {[regexp {^(\w+)(\[\d+:\d+\])$} $name -> name range]} {
      lappend declarations "  $direction $range $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend ports $name
  }
  $iterator finish
  set connections {}
  foreach name $ports {
    lappend connections ".$name\($name\)"
  }
  set file [open $out.v w]
  puts $file "module align_cluster_model ([join $ports {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  align_cluster u_cluster ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $out.v
  link_design align_cluster_model
} else {
  # every level's netlist, the partitions' parasitics under each instance
  read_verilog $::env(MODEL_LANE_NETLIST)
  read_verilog $::env(MODEL_FRONTEND_NETLIST)
  read_verilog $::env(MODEL_TOP_NETLIST)
  link_design align_cluster
  read_spef $::env(MODEL_TOP_SPEF)
  foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
    read_spef -path $instance $::env(MODEL_LANE_SPEF)
  }
  read_spef -path u_frontend $::env(MODEL_FRONTEND_SPEF)

  # Spare cells, unused adder outputs and unused memory bits drive no load and have no
  # parasitics. Any other driver without them means a SPEF that missed its instance.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set loaded {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0} {
    puts "FAIL model compare $side $mode $corner: [llength $loaded] loaded drivers without parasitics, [lrange $loaded 0 4]"
    exit 1
  }
}

# The SDC's cell delay derates also apply to the model, whose clock-to-output and clock
# tree arcs are written without them. Its setup and hold arcs carry them already, and the
# SDC sets no cell check derate.
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# In shift mode flat timing holds scan_en at 1 on the flip-flops' SE pins alone. Held at
# the port, it also reaches the clock gates, where OpenSTA then drops the unconditional
# CLK to GCLK arc for the conditional one, which in ASAP7's ICG carries the falling edge
# only, so every flip-flop behind a gate would lose its clock.
if {$side eq "flat" && $mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set flops [get_cells -hierarchical * -filter "ref_name =~ SDF*"]
  if {[llength $flops] == 0} {
    puts "FAIL model compare $side $mode $corner: no scan flip-flop to hold scan_en on"
    exit 1
  }
  set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
}

# The model's arcs hold the block's own clock tree. The hand-off latencies stand for that
# tree on ideal clocks, so they are removed to keep them out of either side.
unset_clock_latency [all_clocks]

# worst slack from each input bit and to each output bit, with the clock of its path
proc port_rows {port types} {
  set worst [dict create]
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths $direction $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    if {![dict exists $types [$path min_max]]} {
      continue
    }
    set type [dict get $types [$path min_max]]
    set slack [get_property $path slack]
    if {![dict exists $worst $type] || $slack < [lindex [dict get $worst $type] 1]} {
      dict set worst $type [list [get_property [get_property $path endpoint_clock] full_name] $slack]
    }
  }
  set rows {}
  foreach type [dict values $types] {
    if {[dict exists $worst $type]} {
      lassign [dict get $worst $type] clock slack
      lappend rows [format "arc\t%s\t%s\t%s\t%.3f" [get_full_name $port] $type $clock $slack]
    } else {
      lappend rows [format "arc\t%s\t%s\t-\tnone" [get_full_name $port] $type]
    }
  }
  return $rows
}

set rows {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend rows [format "clock\t%s\t%.3f" [get_full_name $clock] [get_property $clock period]]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# reset ports under a maximum delay that ignores the clock latency
set file [open $::env(MODEL_SDC)]
set resets {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{?(\w+)\}?\]\s*$} \
         $line -> bound name]} {
    dict set resets $name $bound
    lappend rows [format "bound\t%s\t%.3f" $name $bound]
  }
}
close $file

foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    lappend rows {*}[port_rows $port [dict create max [expr {[dict exists $resets $name] ? "max_delay" : "setup"}] \
                                        min hold]]
  }
}
foreach port [all_outputs] {
  lappend rows {*}[port_rows $port {max output_max min output_min}]
}

# The model cannot follow -ignore_clock_latency, because its setup arc at a reset port
# already takes off the clock tree inside the block. Each reset is timed again with the
# latency counted, which both sides express alike.
dict for {name bound} $resets {
  set_max_delay $bound -from [get_ports $name]
}
dict for {name bound} $resets {
  lappend rows [lindex [port_rows [get_ports $name] {max setup}] 0]
}

set file [open $out.tsv w]
puts $file [join $rows "\n"]
close $file
puts "model compare $side $mode $corner: [llength [lsearch -all $rows arc*]] arcs in $out.tsv"
