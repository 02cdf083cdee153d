if {$argc < 4} {
  puts stderr "usage: tclsh flow/handoff_sdc.tcl MODE SDC LAYOUT LATENCY_FILE..."
  exit 2
}
lassign $argv mode sdc layout
set latency_files [lrange $argv 3 end]

# mean insertion delay of each clock at each corner, as the layout sessions wrote it
set latency {}
foreach path $latency_files {
  if {![regexp {latency_(\w+)\.txt$} $path -> corner]} {
    puts stderr "handoff sdc: $path names no corner"
    exit 1
  }
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[scan $line "%s %f" clock time] != 2} {
      puts stderr "handoff sdc: cannot read '$line' in $path"
      exit 1
    }
    dict set latency $clock $corner $time
  }
  close $file
}

# The constraints run in an interpreter of their own, in which every SDC command
# writes itself out with its arguments evaluated. Object queries stay as text.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
  set_clock_groups set_timing_derate set_case_analysis set_driving_cell set_load set_input_transition
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_disable_timing set_max_transition set_max_capacitance set_max_fanout
}
set object_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}

set records {}
proc record {command line arguments} {
  lappend ::records [list $command $line $arguments]
}

proc word {text} {
  if {[string is double -strict $text] && ![string match {[-+]*} $text]} {
    set text [string trimright [string trimright [format %.4f $text] 0] .]
  }
  if {[regexp {^[-\w.]+$} $text]} {
    return $text
  }
  return "{$text}"
}

proc object {command args} {
  set words {}
  foreach argument $args {
    if {[llength $argument] > 1 && ![regexp {[{}\\\s]} [join $argument ""]]} {
      lappend words "{[join $argument { }]}"
    } else {
      lappend words [word $argument]
    }
  }
  set text "\[[join [list $command {*}$words] { }]\]"
  set ::objects($text) 1
  return $text
}

set sandbox [interp create]
$sandbox alias record record
foreach command $sdc_commands {
  $sandbox eval [list proc $command args "record $command \[dict get \[info frame -1\] line\] \$args"]
}
foreach command $object_commands {
  $sandbox alias $command object $command
}

# the budget procedures of /opt/signoff/sdc.tcl, reduced to the clock alone,
# because with ideal clocks the budgets count from the latency set below
$sandbox eval {
  proc source {path} {
    if {$path ne "/opt/signoff/sdc.tcl"} {
      error "source of $path: the hand-off constraints stand alone"
    }
    proc at_mean_arrival {clock} { list -clock $clock }
    proc mean_clock_arrival {args} { error "mean_clock_arrival has no value without the layout" }
  }
}
$sandbox eval [list set ::SIGNOFF_MODE $mode]
set file [open $sdc]
set text [read $file]
close $file
if {[catch {$sandbox eval $text} message]} {
  puts stderr "handoff sdc: $sdc in $mode mode: $message"
  exit 1
}

# the comment block nearest above a line of the original
set lines [split $text "\n"]
proc comment_above {number} {
  set block {}
  for {set index [expr {$number - 2}]} {$index >= 0} {incr index -1} {
    set line [string trim [lindex $::lines $index]]
    if {[string match "#*" $line]} {
      set block [linsert $block 0 $line]
    } elseif {[llength $block]} {
      break
    }
  }
  return $block
}

proc render {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    if {[info exists ::objects($argument)]} {
      lappend words $argument
    } else {
      lappend words [word $argument]
    }
  }
  join $words " "
}

# insertion delay at the corners: the fast one for early paths, the slow one for late
set latency_lines {}
foreach clock [lsort [dict keys $latency]] {
  set times [dict values [dict get $latency $clock]]
  lappend latency_lines [format "set_clock_latency -min %s \[get_clocks %s\]" \
    [word [tcl::mathfunc::min {*}$times]] $clock]
  lappend latency_lines [format "set_clock_latency -max %s \[get_clocks %s\]" \
    [word [tcl::mathfunc::max {*}$times]] $clock]
}
set last_clock_record -1
set index 0
foreach item $records {
  if {[lindex $item 0] in {create_clock set_clock_uncertainty set_propagated_clock}} {
    set last_clock_record $index
  }
  incr index
}
if {$last_clock_record < 0} {
  puts stderr "handoff sdc: $sdc creates no clock"
  exit 1
}

# a clock without a measured tree would pass as ideal with no latency
foreach item $records {
  lassign $item command line arguments
  if {$command ne "create_clock"} {
    continue
  }
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -name] + 1}]]
  if {![dict exists $latency $clock] || [llength $latency_files] != [dict size [dict get $latency $clock]]
      || [tcl::mathfunc::min {*}[dict values [dict get $latency $clock]]] <= 0} {
    puts stderr "handoff sdc: no insertion delay of $clock at every corner in $latency_files"
    exit 1
  }
}

puts "# generated by flow/handoff_sdc.tcl from $sdc in $mode mode and the clock tree of $layout"
set previous {}
set index 0
foreach item $records {
  lassign $item command line arguments
  set block [comment_above $line]
  if {$block ne $previous} {
    puts ""
    puts [join $block "\n"]
    set previous $block
  }
  puts [render $command $arguments]
  if {$index == $last_clock_record} {
    puts ""
    puts "# insertion delay of the routed top from each clock port to the mean arrival at its own"
    puts "# registers, at FF for -min and at SS for -max; the port budgets count from that arrival"
    puts [join $latency_lines "\n"]
    set previous {}
  }
  incr index
}
