# fences for global placement: each holds the cells found by its name pattern
# and the logic that feeds only them; logic shared between fences stays free
set owner [dict create]
set named [dict create]
foreach region $regions {
  lassign $region name pattern
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    error "region $name: no instance matches $pattern"
  }
  dict set named $name [lmap cell $cells {get_full_name $cell}]
  set inputs {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni {CLK SE SI}} {
      lappend inputs $pin
    }
  }
  foreach cell [get_fanin -to $inputs -only_cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]
        || [[$inst getMaster] isBlock]} {
      continue
    }
    set key [$inst getName]
    if {[dict exists $owner $key] && [dict get $owner $key] ne $name} {
      dict set owner $key shared
    } else {
      dict set owner $key $name
    }
  }
}

set members [dict create]
set areas [dict create]
foreach region $regions {
  lassign $region name
  set list [dict get $named $name]
  dict for {key value} $owner {
    if {$value eq $name && [lsearch -exact $list $key] < 0} {
      lappend list $key
    }
  }
  set area 0.0
  foreach key $list {
    set master [[$block findInst $key] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  dict set members $name $list
  dict set areas $name $area
  puts "region $name: [llength $list] cells, [format %.1f $area] um2"
}

# grid fences (the PE array) share one width, set by the largest member
# area; the others have fixed boxes
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set boxes [dict create]
set grid [lsearch -all -inline -index 2 -not -regexp $regions { }]
if {[llength $grid]} {
  lassign $region_grid centre bottom middle top left right
  set widest 0.0
  foreach region $grid {
    set widest [expr {max($widest, [dict get $areas [lindex $region 0]] \
      / ($::env(FENCE_DENSITY) * ($top - $middle)))}]
  }
  set width [expr {ceil($widest / $site) * $site}]
  set columns [expr {[tcl::mathfunc::max 0 {*}[lmap region $grid {lindex $region 2}]] + 1}]
  set west [expr {floor(($centre - $columns * $width / 2) / $site) * $site}]
  if {$west < $left || $west + $columns * $width > $right} {
    error "fences: $columns columns of [format %.2f $width] um do not fit between $left and $right"
  }
  foreach region $grid {
    lassign $region name pattern column row
    dict set boxes $name [list [expr {$west + $column * $width}] [expr {$row ? $middle : $bottom}] \
      [expr {$west + ($column + 1) * $width}] [expr {$row ? $top : $middle}]]
  }
}
foreach region $regions {
  lassign $region name pattern box
  if {[llength $box] == 4} {
    dict set boxes $name $box
  }
}

set out [open $reports/1_floorplan_fences.rpt w]
foreach region $regions {
  set name [lindex $region 0]
  set box [dict get $boxes $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set fill [expr {[dict get $areas $name] * $dbu * $dbu / (($x1 - $x0) * double($y1 - $y0))}]
  puts $out "fence $name [lindex $region 1] [format {%.3f %.3f %.3f %.3f} {*}$box] fill [format %.2f $fill]"
  set fence [odb::dbRegion_create $block $name]
  odb::dbBox_create $fence $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $fence $name]
  foreach key [dict get $members $name] {
    $group addInst [$block findInst $key]
  }
}
close $out
