# scan chains again in leaf order: each chain keeps its flops, its ports and its
# clock sequence, and takes the flops of one clock leaf in a row, so that a shift
# step crosses between leaves only where the chain leaves a leaf
set block [ord::get_db_block]

# the scan input that a net reaches, directly or through repair buffers and
# pairs of inverters
proc scan_load {net {depth 0} {inverted 0}} {
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
        return $iterm
      }
    }
  }
  if {$depth < 16} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
        set flip [expr {$inverted ^ [string match INV* $master]}]
        set found [scan_load [[$inst findITerm Y] getNet] [expr {$depth + 1}] $flip]
        if {$found ne ""} {
          lappend ::scan_buffers [$inst getName]
          return $found
        }
      }
    }
  }
  return ""
}

# the net behind the port buffers that the tree step put on a scan input
proc chain_head {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
      return $net
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
}

proc clock_leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

set scan_buffers {}
set out [open $reports/4_cts_scan.rpt w]
puts $out [format "%-6s %6s %12s %12s" chain flops leaves_before leaves_after]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set bit [expr {$::env(SCAN_FIRST_BIT) + $chain}]
  set head [chain_head [[$block findBTerm $::env(SCAN_IN_PORT)\[$bit\]] getNet]]

  # the chain as stitched
  set members {}
  set net $head
  while {[set iterm [scan_load $net]] ne ""} {
    set inst [$iterm getInst]
    lappend members $inst
    set net [[$inst findITerm QN] getNet]
  }
  set tail $net

  # Where the chain leaves: the port itself, or the first of the buffers in front of
  # it that serves the chain alone. A repair buffer that also feeds logic stays on
  # its flip-flop, because moving it to the new last flip-flop would feed that logic
  # from the wrong register.
  set exit [$block findBTerm $::env(SCAN_OUT_PORT)\[$bit\]]
  set net [$exit getNet]
  set inverted 0
  set shared 0
  for {set depth 0} {($net ne $tail || $inverted) && $depth < 32} {incr depth} {
    set driver ""
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr readers
      }
    }
    incr readers [llength [$net getBTerms]]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      break
    }
    if {$readers > 1} {
      set shared 1
      break
    }
    set inverted [expr {$inverted ^ [string match INV* [[$driver getMaster] getName]]}]
    set exit [$driver findITerm A]
    set net [$exit getNet]
  }
  if {$shared} {
    # the rest of the way back to the last flip-flop, through the shared buffers
    set behind 0
    for {set depth 0} {$net ne $tail && $depth < 32} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      set behind [expr {$behind ^ [string match INV* [[$driver getMaster] getName]]}]
      set net [[$driver findITerm A] getNet]
    }
    if {$net ne $tail || $behind || $inverted} {
      error "scan: chain $bit reaches its output through shared inverters"
    }
  } elseif {$net ne $tail || $inverted} {
    error "scan: chain $bit does not reach its output"
  }

  # a synchronizer's first stage stays right ahead of its second
  set units {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    if {[string match $::env(SYNC_FIRST_STAGE) [$inst getName]]} {
      incr index
      lappend units [list $index [clock_leaf [lindex $members $index]] $inst [lindex $members $index]]
    } else {
      lappend units [list $index [clock_leaf $inst] $inst]
    }
  }

  # leaves in the order of their mean place in the stitched chain, which keeps
  # the clock sequence and the sweep by location
  set sums [dict create]
  set counts [dict create]
  foreach unit $units {
    lassign $unit index leaf
    dict incr sums $leaf $index
    dict incr counts $leaf
  }
  set keyed {}
  foreach unit $units {
    lassign $unit index leaf
    set mean [expr {double([dict get $sums $leaf]) / [dict get $counts $leaf]}]
    lappend keyed [list $mean $index {*}[lrange $unit 2 end]]
  }
  set order {}
  foreach unit [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[lrange $unit 2 end]
  }

  set before 0
  set after 0
  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[clock_leaf [lindex $members $index]] ne [clock_leaf [lindex $members [expr {$index - 1}]]]} {
      incr before
    }
    if {[clock_leaf [lindex $order $index]] ne [clock_leaf [lindex $order [expr {$index - 1}]]]} {
      incr after
    }
  }

  # stitch again
  foreach inst $members {
    [$inst findITerm SI] disconnect
  }
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $exit disconnect
  $exit connect $net
  puts $out [format "%-6d %6d %12d %12d" $bit [llength $members] $before $after]
}

# repair buffers that served the old links only
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [lsort -unique $scan_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set changed 1
    }
  }
}
puts $out "buffers left without loads and removed: $removed"
close $out
