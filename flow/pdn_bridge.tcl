# supply rails carried across areas without rows
#
# The straps run upright on M5 and the rails are the only horizontal supply paths,
# so an area without rows that spans from one macro row to the next cuts the grid:
# the straps above it join nothing. Where a rail stops at such an area and goes on
# beyond it, a few rails of each net are carried across on M2 at their own height
# and take a via stack to every strap of their net on the way. Each takes one M2
# track where no row would have left it to signal routes anyway.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set rail_layer [$tech findLayer M2]
set strap_layer [$tech findLayer M5]

# the via stack from rail to strap, as the grid generator built it
proc rail_stack {net rail_layer strap_layer} {
  set stack {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      set bottom [[$via getBottomLayer] getRoutingLevel]
      if {$bottom >= [$rail_layer getRoutingLevel] && $bottom < [$strap_layer getRoutingLevel]} {
        dict set stack $bottom $via
      }
    }
  }
  if {[dict size $stack] != [$strap_layer getRoutingLevel] - [$rail_layer getRoutingLevel]} {
    error "pdn bridges: no complete via stack from [$rail_layer getName] to [$strap_layer getName] on [$net getName]"
  }
  return [dict values $stack]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc over_macro {x0 y0 x1 y1} {
  foreach macro $::macros {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
      return 1
    }
  }
  return 0
}

proc layer_shapes {net layer} {
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# the pads that two vias of the stack leave on one layer form a cross, which breaks
# the layer's rule of rectangles, so a rectangle covers both as the grid generator's do
proc stack_fills {stack} {
  set pads [dict create]
  foreach via $stack {
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict lappend pads [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set fills {}
  dict for {layer boxes} $pads {
    if {[llength $boxes] > 1} {
      set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
      set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
      set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
      set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
      lappend fills [list $layer $x0 $y0 $x1 $y1]
    }
  }
  return $fills
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set stack [rail_stack $net $rail_layer $strap_layer]
  set fills [stack_fills $stack]
  set straps [lmap box [layer_shapes $net $strap_layer] {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 <= $x1 - $x0} {
      continue
    }
    set box
  }]

  # rail pieces by height, and the gaps between pieces that straps cross
  set pieces [dict create]
  foreach box [layer_shapes $net $rail_layer] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 > $y1 - $y0} {
      dict lappend pieces "$y0 $y1" [list $x0 $x1]
    }
  }
  set gaps {}
  dict for {height spans} $pieces {
    set spans [lsort -integer -index 0 $spans]
    set reach [lindex $spans 0 1]
    foreach span [lrange $spans 1 end] {
      lassign $span x0 x1
      if {$x0 > $reach && ![over_macro $reach [lindex $height 0] $x0 [lindex $height 1]]} {
        set crossing [lmap strap $straps {
          lassign $strap sx0 sy0 sx1 sy1
          if {$sx0 < $reach || $sx1 > $x0 || $sy0 > [lindex $height 0] || $sy1 < [lindex $height 1]} {
            continue
          }
          expr {($sx0 + $sx1) / 2}
        }]
        if {[llength $crossing]} {
          lappend gaps [list {*}$height $reach $x0 $crossing]
        }
      }
      set reach [expr {max($reach, $x1)}]
    }
  }

  # a few rails spread over the height of each run of gaps
  set gaps [lsort -integer -index 0 $gaps]
  set count [llength $gaps]
  set chosen {}
  if {$count > 0} {
    set bridges [expr {min($count, $::env(PDN_BRIDGES))}]
    for {set index 0} {$index < $bridges} {incr index} {
      lappend chosen [lindex $gaps [expr {($index + 1) * $count / ($bridges + 1)}]]
    }
  }
  foreach gap [lsort -unique $chosen] {
    lassign $gap y0 y1 x0 x1 crossing
    set y [expr {($y0 + $y1) / 2}]
    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $rail_layer $x0 $y0 $x1 $y1 FOLLOWPIN
    foreach x $crossing {
      foreach via $stack {
        odb::dbSBox_create $wire $via $x $y STRIPE
      }
      foreach fill $fills {
        lassign $fill layer x0 y0 x1 y1
        odb::dbSBox_create $wire [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] \
          [expr {$x + $x1}] [expr {$y + $y1}] DRCFILL
      }
    }
    puts [format "pdn bridges: %s rail at y = %.3f um carried from x = %.3f to %.3f um, %d straps" $name \
      [expr {$y / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [llength $crossing]]
  }
}
