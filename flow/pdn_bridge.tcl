# supply bridges on M4 across every horizontal corridor that no macro interrupts
#
# The partition's straps run upright on M5 and its rails are its only horizontal
# supply paths, so any area without rows that reaches from one macro row to the next
# leaves the straps above it joined to nothing. A bridge crosses the whole corridor
# and takes a via to every strap of its net, which makes each net one piece whatever
# the keep-outs. Bridges are minimum-width wires on M4 tracks between two rails, since
# wider M4 needs 72 nm of space that the rails' via stacks do not leave.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set bridge_layer [$tech findLayer M4]
set strap_layer [$tech findLayer M5]
set bridge_width [$bridge_layer getWidth]
set clearance [expr {[$bridge_layer getSpacing] + $bridge_width}]
set row_height [expr {round(0.27 * $dbu)}]
set core [$block getCoreArea]
set grid [$block findTrackGrid $bridge_layer]
set track_origin [lindex [$grid getGridPatternY 0] 0]
set track_step [lindex [$grid getGridPatternY 0] 2]

# the via from bridge to strap, as the grid generator made it for the memories
set bridge_via ""
foreach via [$block getVias] {
  if {[$via getBottomLayer] eq $bridge_layer && [$via getTopLayer] eq $strap_layer} {
    set bridge_via $via
    break
  }
}
if {$bridge_via eq ""} {
  error "pdn bridges: the grid has no M4 to M5 via to copy"
}

# corridors: core heights that no macro covers, tall enough for the bridges
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend covered [list [$box yMin] [$box yMax]]
  }
}
set corridors {}
set low [$core yMin]
foreach span [lsort -integer -index 0 $covered] {
  lassign $span bottom top
  if {$bottom - $low > 10 * $row_height} {
    lappend corridors [list $low $bottom]
  }
  set low [expr {max($low, $top)}]
}
if {[$core yMax] - $low > 10 * $row_height} {
  lappend corridors [list $low [$core yMax]]
}

# straps of each net, by their shapes on M5
proc net_straps {net layer} {
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $straps
}

set count $::env(PDN_BRIDGES)
foreach corridor $corridors {
  lassign $corridor bottom top
  for {set index 0} {$index < $count} {incr index} {
    # power and ground in neighbouring rail gaps at each share of the height, on
    # every track of the gap that keeps clear of the rails
    set centre [expr {$bottom + ($index + 1) * ($top - $bottom) / ($count + 1)}]
    set gap [expr {($centre - [$core yMin]) / $row_height}]
    foreach name {VDD VSS} offset {0 1} {
      set net [$block findNet $name]
      set rail [expr {[$core yMin] + ($gap + $offset) * $row_height}]
      set first [expr {$track_origin + (($rail + $clearance - $track_origin + $track_step - 1) / $track_step) * $track_step}]
      set ys {}
      for {set y $first} {$y <= $rail + $row_height - $clearance} {incr y $track_step} {
        lappend ys $y
      }
      foreach y $ys {
        set straps [lmap strap [net_straps $net $strap_layer] {
          lassign $strap x0 x1 y0 y1
          if {$y0 > $y - $bridge_width || $y1 < $y + $bridge_width} {
            continue
          }
          set strap
        }]
        if {[llength $straps] < 2} {
          error "pdn bridges: $name has [llength $straps] straps across y = [expr {$y / double($dbu)}] um"
        }
        set xs [lsort -integer [concat {*}[lmap strap $straps {lrange $strap 0 1}]]]
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $bridge_layer [lindex $xs 0] [expr {$y - $bridge_width / 2}] \
          [lindex $xs end] [expr {$y + $bridge_width / 2}] STRIPE
        foreach strap $straps {
          lassign $strap x0 x1
          odb::dbSBox_create $wire $bridge_via [expr {($x0 + $x1) / 2}] $y STRIPE
        }
        puts [format "pdn bridges: %s on M4 at y = %.3f um from x = %.3f to %.3f um, %d vias" $name \
          [expr {$y / double($dbu)}] [expr {[lindex $xs 0] / double($dbu)}] \
          [expr {[lindex $xs end] / double($dbu)}] [llength $straps]]
      }
    }
  }
}
