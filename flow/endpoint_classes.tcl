# worst setup endpoints at SS by class, at placement (ideal clocks, placed wires) or on
# the routed layout (propagated clocks, extracted wires)
set routed [expr {$::env(ENDPOINT_STAGE) eq "final"}]
if {$routed} {
  source flow/corners.tcl
  set ::clock_tree_built 1
  load_stage $results/6_final.odb
  read_spef $results/6_final.spef
  set scene [list -scenes ss]
} else {
  source flow/load.tcl
  read_db $results/3_place.odb
  read_constraints
  estimate_parasitics -placement
  set scene {}
}

# classes by the endpoint's register, first match wins
set classes {
  {loop_stage1 {*u_recurrence.sum_q* *u_recurrence.difference_q* *u_recurrence.all_infinite_q*}}
  {loop_stage2 {*u_recurrence.top_q* *u_recurrence.near_correction_q* *u_recurrence.far_q*
                *u_recurrence.all_infinite_sorted_q*}}
  {loop_stage3 {*u_recurrence.result* *u_recurrence.stored*}}
  {emission {*u_emission.*}}
  {reducer {u_reducer.*}}
  {sequencer {u_sequencer.*}}
  {loader {u_loader.*}}
  {memory {*u_macro/* *u_memory.*}}
  {scan {*/SI scan_*}}
  {column_max {u_column_max.*}}
  {stores {u_forward_store.* u_event_store.*}}
  {table {u_table.*}}
  {normalizer {u_normalizer.*}}
  {divider {u_divider.*}}
  {buffers {g_buffer*}}
  {dispatcher {u_dispatcher.*}}
  {west {u_west.*}}
  {links {g_link*}}
  {partitions {u_lane* u_frontend*}}
  {collector {u_collector.*}}
  {ring {u_ring* u_registers.*}}
  {other {*/*}}
  {ports {*}}
}

proc endpoint_class {pin startpoint} {
  foreach entry $::classes {
    lassign $entry name patterns
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        return $name
      }
    }
  }
}

set count $::env(ENDPOINT_COUNT)
set paths [find_timing_paths -path_delay max {*}$scene -group_path_count $count -endpoint_path_count 1]
set worst [dict create]
set counts [dict create]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  set class [endpoint_class $pin $start]
  if {[string match *u_macro* $start] && $class ni {loop_stage1 loop_stage2 loop_stage3}} {
    set class memory
  }
  dict incr counts $class
  if {![dict exists $worst $class]} {
    dict set worst $class [list [get_property $path slack] $start $pin]
  }
}

set out [open $::env(ENDPOINT_OUT) w]
puts $out [format "# worst %d setup endpoints of each clock at SS, %s" $count [expr {$routed ? "routed" : "placed"}]]
puts $out [format "%-12s %6s %9s  %s" class count worst_ps "startpoint -> endpoint"]
foreach entry $classes {
  set name [lindex $entry 0]
  if {[dict exists $counts $name]} {
    lassign [dict get $worst $name] slack start pin
    puts $out [format "%-12s %6d %9.1f  %s -> %s" $name [dict get $counts $name] $slack $start $pin]
  }
}

# each class's worst path over all endpoints, the memories' both ways
set cells [concat [all_registers -cells] [get_cells -quiet -hierarchical *u_macro]]
puts $out "# worst path of each class over all endpoints"
foreach entry $classes {
  lassign $entry name patterns
  if {$name in {scan other ports}} {
    continue
  }
  set members {}
  foreach cell $cells {
    set full [get_full_name $cell]
    foreach pattern $patterns {
      if {[string match $pattern $full] || [string match $pattern $full/D]} {
        lappend members $cell
        break
      }
    }
  }
  if {[llength $members] == 0} {
    continue
  }
  set directions [expr {$name eq "memory" ? {-to -from} : {-to}}]
  foreach direction $directions {
    set path [lindex [find_timing_paths -path_delay max {*}$scene $direction $members] 0]
    if {$path ne ""} {
      puts $out [format "%-12s %-5s %9.1f  %s -> %s" $name [string range $direction 1 end] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
close $out
