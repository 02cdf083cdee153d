# supply grid revision of the top above M7: M8 and M9 straps at the widest the
# rule deck allows, added M8 straps, and the V7 and V8 arrays at their crossings.
# Cells, signal wires, signal pins and the grid up to M7 stay as routed.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

proc um {value} {
  return [expr {round($value * $::scale)}]
}

set strap_width [um $::env(GRID_STRAP_WIDTH)]
set m8_added [expr {int($::env(GRID_M8_ADDED))}]
set wide_spacing [um 1.0]
set edge_margin [um $::env(GRID_EDGE_MARGIN)]

set layer_m7 [$tech findLayer M7]
set layer_m8 [$tech findLayer M8]
set layer_m9 [$tech findLayer M9]
set nets [list [$block findNet VDD] [$block findNet VSS]]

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

proc remove_shapes {net layer} {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        odb::dbSBox_destroy $box
      }
    }
  }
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

set templates {}
foreach net $nets {
  foreach box [via_boxes $net $layer_m7] {
    dict set templates V7 [$box getBlockVia]
  }
  foreach box [via_boxes $net $layer_m8] {
    dict set templates V8 [$box getBlockVia]
  }
}

# Each routed strap widens away from the other rail's strap beside it, VDD to the
# east on M9 and to the north on M8, VSS to the west and south, so that a pair
# keeps its 1.0 um gap. Keys are the strap's routed low edge.
set edges {}
foreach net $nets {
  set name [$net getName]
  foreach layer [list $layer_m8 $layer_m9] {
    set vertical [expr {$layer eq $layer_m9}]
    set limit [expr {$vertical ? $die_width : $die_height}]
    foreach stripe [stripes $net $layer] {
      lassign $stripe x0 y0 x1 y1
      set low [expr {$vertical ? $x0 : $y0}]
      set high [expr {$vertical ? $x1 : $y1}]
      if {$name eq "VDD"} {
        set new [list $low [expr {min($low + $strap_width, $limit - $edge_margin)}]]
      } else {
        set new [list [expr {max($high - $strap_width, $edge_margin)}] $high]
      }
      dict set edges [$layer getName] $name $low [concat $new [expr {$vertical ? [list $y0 $y1] : [list $x0 $x1]}]]
    }
  }
}

# wide straps keep the wide-metal spacing from every strap of the other rail
foreach layer {M8 M9} {
  foreach {low strap} [dict get $edges $layer VDD] {
    lassign $strap vdd_low vdd_high
    foreach {other_low other} [dict get $edges $layer VSS] {
      lassign $other vss_low vss_high
      if {$vdd_high + $wide_spacing > $vss_low && $vss_high + $wide_spacing > $vdd_low} {
        error "$layer straps at [expr {$low / double($scale)}] and [expr {$other_low / double($scale)}] um\
          come within 1.0 um"
      }
    }
  }
}

# the routed M8 and M9 straps and the V7 and V8 arrays are replaced
foreach net $nets {
  foreach box [concat [via_boxes $net $layer_m7] [via_boxes $net $layer_m8]] {
    odb::dbSBox_destroy $box
  }
  remove_shapes $net $layer_m8
  remove_shapes $net $layer_m9
}

foreach net $nets {
  set name [$net getName]
  set wire [lindex [$net getSWires] 0]
  foreach {low strap} [dict get $edges M9 $name] {
    lassign $strap x0 x1 y0 y1
    odb::dbSBox_create $wire $layer_m9 $x0 $y0 $x1 $y1 STRIPE
  }
  foreach {low strap} [dict get $edges M8 $name] {
    lassign $strap y0 y1 x0 x1
    odb::dbSBox_create $wire $layer_m8 $x0 $y0 $x1 $y1 STRIPE
  }

  # the supply pins follow their M9 straps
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
        if {$layer eq $layer_m9 && [dict exists $edges M9 $name $x0]} {
          lassign [dict get $edges M9 $name $x0] x0 x1
        }
        odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
      }
      $pin setPlacementStatus $status
    }
  }
}

# added M8 straps fill each band between the widened pairs, alternating the
# rails from VSS, at the widest gaps that the band leaves
set occupied {}
set extents {}
foreach name {VDD VSS} {
  foreach {low strap} [dict get $edges M8 $name] {
    lassign $strap y0 y1 x0 x1
    lappend occupied [list $y0 $y1]
    dict set extents $name [list $x0 $x1]
  }
}
set bands {}
set previous_top [expr {$edge_margin - $wide_spacing}]
foreach strap [lsort -integer -index 0 $occupied] {
  lassign $strap y0 y1
  lappend bands [list [expr {$previous_top + $wide_spacing}] [expr {$y0 - $wide_spacing}]]
  set previous_top $y1
}
lappend bands [list [expr {$previous_top + $wide_spacing}] [expr {$die_height - $edge_margin}]]

set added {}
foreach band $bands {
  lassign $band low high
  set room [expr {$high - $low}]
  set count [expr {min(2 * $m8_added, ($room + $wide_spacing) / ($strap_width + $wide_spacing))}]
  if {$count < 1} continue
  set gap [expr {$count > 1 ? ($room - $count * $strap_width) / ($count - 1) : 0}]
  for {set index 0} {$index < $count} {incr index} {
    set y0 [expr {$low + $index * ($strap_width + $gap)}]
    set name [expr {$index % 2 == 0 ? "VSS" : "VDD"}]
    lappend added [list $name $y0 [expr {$y0 + $strap_width}]]
    set net [$block findNet $name]
    lassign [dict get $extents $name] x0 x1
    odb::dbSBox_create [lindex [$net getSWires] 0] $layer_m8 $x0 $y0 $x1 [expr {$y0 + $strap_width}] STRIPE
  }
}

# V8 at every crossing of an M8 strap with an M9 strap of its net, V7 wherever
# an M7 strap of the net crosses an M8 strap over its whole height
foreach net $nets {
  set wire [lindex [$net getSWires] 0]
  set m7 [stripes $net $layer_m7]
  set m9 [stripes $net $layer_m9]
  foreach horizontal [stripes $net $layer_m8] {
    lassign $horizontal hx0 hy0 hx1 hy1
    foreach vertical $m9 {
      lassign $vertical vx0 vy0 vx1 vy1
      if {![overlap $hx0 $hx1 $vx0 $vx1] || ![overlap $hy0 $hy1 $vy0 $vy1]} continue
      set x0 [expr {max($hx0, $vx0)}]
      set x1 [expr {min($hx1, $vx1)}]
      set via [via_array [dict get $templates V8] [expr {$x1 - $x0}] [expr {$hy1 - $hy0}]]
      odb::dbSBox_create $wire $via [expr {($x0 + $x1) / 2}] [expr {($hy0 + $hy1) / 2}] STRIPE
    }
    foreach vertical $m7 {
      lassign $vertical vx0 vy0 vx1 vy1
      if {![overlap $hx0 $hx1 $vx0 $vx1] || $vy0 > $hy0 || $vy1 < $hy1} continue
      set via [via_array [dict get $templates V7] [expr {$vx1 - $vx0}] [expr {$hy1 - $hy0}]]
      odb::dbSBox_create $wire $via [expr {($vx0 + $vx1) / 2}] [expr {($hy0 + $hy1) / 2}] STRIPE
    }
  }
}

puts "grid revision: [dict size [dict get $edges M9 VDD]] VDD and [dict size [dict get $edges M9 VSS]] VSS\
  M9 straps and [expr {[dict size [dict get $edges M8 VDD]] + [dict size [dict get $edges M8 VSS]]}]\
  M8 straps widened to $::env(GRID_STRAP_WIDTH) um, [llength $added] M8 straps added"
