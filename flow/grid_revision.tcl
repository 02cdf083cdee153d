# supply grid revision of the top above M7: wide M9 straps, added M8 straps and
# the V7 and V8 arrays at their crossings. Cells, signal wires, signal pins and
# the grid up to M7 stay as routed.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [$die yMax]
set die_width [$die xMax]

proc um {value} {
  return [expr {round($value * $::scale)}]
}

# shapes
set m9_width [um $::env(GRID_M9_WIDTH)]
set m8_width [um $::env(GRID_M8_WIDTH)]
set m8_added [expr {int($::env(GRID_M8_ADDED))}]
set wide_spacing [um 1.0]
set edge_margin [um $::env(GRID_EDGE_MARGIN)]

set layer_m7 [$tech findLayer M7]
set layer_m8 [$tech findLayer M8]
set layer_m9 [$tech findLayer M9]

proc stripes {net layer} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

proc via_boxes {net bottom} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via getBottomLayer] eq $bottom} {
          lappend found $box
        }
      }
    }
  }
  return $found
}

# a via array filling the crossing of two wires, cut as the routed grid's arrays
# of that level are
proc via_array {template width height} {
  set params [$template getViaParams]
  set cut_x [$params getXCutSize]
  set cut_y [$params getYCutSize]
  set pitch_x [expr {$cut_x + [$params getXCutSpacing]}]
  set pitch_y [expr {$cut_y + [$params getYCutSpacing]}]
  set enclosure_x [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
  set enclosure_y [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  set columns [expr {($width - 2 * $enclosure_x - $cut_x) / $pitch_x + 1}]
  set rows [expr {($height - 2 * $enclosure_y - $cut_y) / $pitch_y + 1}]
  set name "[$template getName]_${width}_${height}_${rows}_${columns}"
  set via [$::block findVia $name]
  if {$via eq "NULL"} {
    set via [odb::dbVia_create $::block $name]
    $via setViaGenerateRule [$template getViaGenerateRule]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $via setViaParams $params
  }
  return $via
}

proc overlap {low1 high1 low2 high2} {
  return [expr {max($low1, $low2) < min($high1, $high2)}]
}

set nets [list [$block findNet VDD] [$block findNet VSS]]
set templates {}
foreach net $nets {
  foreach box [via_boxes $net $layer_m7] {
    dict set templates V7 [$box getBlockVia]
  }
  foreach box [via_boxes $net $layer_m8] {
    dict set templates V8 [$box getBlockVia]
  }
}

# M9 straps widen away from the other rail's strap beside them
set strap_edges {}
foreach net $nets {
  set name [$net getName]
  foreach stripe [stripes $net $layer_m9] {
    lassign $stripe x0 y0 x1 y1
    if {$name eq "VDD"} {
      set new_x0 $x0
      set new_x1 [expr {min($x0 + $m9_width, $die_width - $edge_margin)}]
    } else {
      set new_x0 [expr {max($x1 - $m9_width, $edge_margin)}]
      set new_x1 $x1
    }
    dict set strap_edges $name $x0 [list $new_x0 $new_x1]
  }
}

# wide straps keep the wide-metal spacing from every M9 strap of the other rail
foreach net $nets {
  set name [$net getName]
  foreach {x0 edges} [dict get $strap_edges $name] {
    lassign $edges new_x0 new_x1
    foreach other $nets {
      if {$other eq $net} continue
      foreach {other_x0 other_edges} [dict get $strap_edges [$other getName]] {
        lassign $other_edges other_new_x0 other_new_x1
        if {$new_x1 + $wide_spacing > $other_new_x0 && $other_new_x1 + $wide_spacing > $new_x0} {
          error "M9 strap of $name at [expr {$x0 / double($scale)}] comes within 1.0 um of [$other getName]"
        }
      }
    }
  }
}

# the old M9 straps, their pins and the V8 arrays under them are replaced
foreach net $nets {
  foreach box [via_boxes $net $layer_m8] {
    odb::dbSBox_destroy $box
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer_m9} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

foreach net $nets {
  set name [$net getName]
  set wire [lindex [$net getSWires] 0]
  foreach {x0 edges} [dict get $strap_edges $name] {
    lassign $edges new_x0 new_x1
    odb::dbSBox_create $wire $layer_m9 $new_x0 0 $new_x1 $die_height STRIPE
  }

  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      set boxes {}
      foreach box [$pin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $port]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        if {$layer eq $layer_m9 && [dict exists $strap_edges $name $x0]} {
          lassign [dict get $strap_edges $name $x0] x0 x1
        }
        odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
      }
      $pin setPlacementStatus $status
    }
  }
}

# added M8 straps in the band between each routed pair and the next, alternating
# the rails, both rails' lists in one band order
set pairs {}
foreach net $nets {
  foreach stripe [stripes $net $layer_m8] {
    lassign $stripe x0 y0 x1 y1
    dict lappend pairs [$net getName] [list $y0 $y1 $x0 $x1]
  }
}
set occupied [lsort -integer -index 0 [concat [dict get $pairs VDD] [dict get $pairs VSS]]]
set added {}
set bands {}
set previous_top [expr {$edge_margin - $wide_spacing}]
foreach stripe $occupied {
  lassign $stripe y0 y1
  lappend bands [list [expr {$previous_top + $wide_spacing}] [expr {$y0 - $wide_spacing}]]
  set previous_top $y1
}
lappend bands [list [expr {$previous_top + $wide_spacing}] [expr {$die_height - $edge_margin}]]

set extent_VDD [lrange [lindex [dict get $pairs VDD] 0] 2 3]
set extent_VSS [lrange [lindex [dict get $pairs VSS] 0] 2 3]
foreach band $bands {
  lassign $band low high
  set room [expr {$high - $low}]
  set count [expr {min(2 * $m8_added, ($room + $wide_spacing) / ($m8_width + $wide_spacing))}]
  if {$count < 1} continue
  set gap [expr {$count > 1 ? ($room - $count * $m8_width) / ($count - 1) : 0}]
  for {set index 0} {$index < $count} {incr index} {
    set y0 [expr {$low + $index * ($m8_width + $gap)}]
    set name [expr {$index % 2 == 0 ? "VSS" : "VDD"}]
    lappend added [list $name $y0 [expr {$y0 + $m8_width}]]
  }
}

foreach strap $added {
  lassign $strap name y0 y1
  set net [$block findNet $name]
  set wire [lindex [$net getSWires] 0]
  lassign [set extent_$name] x0 x1
  odb::dbSBox_create $wire $layer_m8 $x0 $y0 $x1 $y1 STRIPE
}

# V8 at every crossing of an M8 strap with a new M9 strap, V7 wherever an M7
# strap crosses an added M8 strap over its whole height
foreach net $nets {
  set name [$net getName]
  set wire [lindex [$net getSWires] 0]
  set m7 [stripes $net $layer_m7]
  set m8 [stripes $net $layer_m8]
  set m9 [stripes $net $layer_m9]
  foreach horizontal $m8 {
    lassign $horizontal hx0 hy0 hx1 hy1
    foreach vertical $m9 {
      lassign $vertical vx0 vy0 vx1 vy1
      if {![overlap $hx0 $hx1 $vx0 $vx1] || ![overlap $hy0 $hy1 $vy0 $vy1]} continue
      set x0 [expr {max($hx0, $vx0)}]
      set x1 [expr {min($hx1, $vx1)}]
      set via [via_array [dict get $templates V8] [expr {$x1 - $x0}] [expr {$hy1 - $hy0}]]
      odb::dbSBox_create $wire $via [expr {($x0 + $x1) / 2}] [expr {($hy0 + $hy1) / 2}] STRIPE
    }
  }
  foreach strap $added {
    lassign $strap added_name hy0 hy1
    if {$added_name ne $name} continue
    lassign [set extent_$name] hx0 hx1
    foreach vertical $m7 {
      lassign $vertical vx0 vy0 vx1 vy1
      if {![overlap $hx0 $hx1 $vx0 $vx1] || $vy0 > $hy0 || $vy1 < $hy1} continue
      set via [via_array [dict get $templates V7] [expr {$vx1 - $vx0}] [expr {$hy1 - $hy0}]]
      odb::dbSBox_create $wire $via [expr {($vx0 + $vx1) / 2}] [expr {($hy0 + $hy1) / 2}] STRIPE
    }
  }
}

puts "grid revision: M9 straps [dict size [dict get $strap_edges VDD]] VDD and\
  [dict size [dict get $strap_edges VSS]] VSS at $::env(GRID_M9_WIDTH) um, [llength $added] M8 straps added"
