proc clock_pins {clock} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  return [list $registers $macros]
}

# early and late arrival of each clock's rising edge at a pin
proc arrivals {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]} {
      dict set found $clock [list $early $late]
    }
  }
  return $found
}

# insertion delay and skew of each clock at each corner, from the mean of the
# early and late latency of every register; memories and blocks listed apart
proc report_clocks {file} {
  set out [open $file w]
  puts $out [format "%-10s %-6s %8s %8s %8s %8s %8s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps macros_ps]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [clock_pins $clock] registers macros
    foreach corner $::corners {
      set times {}
      foreach pin $registers {
        lassign [dict get [arrivals $pin $corner] $name] early late
        lappend times [expr {($early + $late) / 2.0}]
      }
      set macro_times {}
      foreach pin $macros {
        set found [arrivals $pin $corner]
        if {[dict exists $found $name]} {
          lassign [dict get $found $name] early late
          lappend macro_times [format %.0f [expr {($early + $late) / 2.0}]]
        }
      }
      if {[llength $times] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%-10s %-6s %8d %8.1f %8.1f %8.1f %8.1f %9s" $name $corner [llength $times] \
        $low $mean $high [expr {$high - $low}] [join $macro_times ,]]
    }
  }
  puts $out ""
  foreach corner $::corners {
    with_output_to_variable text {report_clock_skew -setup -scenes $corner -digits 1}
    puts $out "report_clock_skew -setup at $corner"
    puts $out $text
  }

  # scan_en tree: buffers and the largest fanout of any of its nets
  set buffers 0
  set fanout 0
  set nets [list [get_nets -of_objects [get_ports $::env(SCAN_ENABLE_PORT)]]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set fanout [expr {max($fanout, [llength $loads])}]
      foreach pin $loads {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV)} [get_property [get_lib_cells -of_objects $cell] name]]} {
          incr buffers
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
      }
    }
    set nets $next
  }
  puts $out "scan_en tree: $buffers buffers and inverters, largest fanout $fanout"
  close $out
}
