# scan flops: each plain flop is rebuilt as its scan twin under the same name
# and on the same nets, because the twin has two more pins and the database
# cannot swap masters of unequal pin count
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
set swapped 0
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp "^${plain}_ASAP7_75t_(\[A-Z\]+)\$" $master -> vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
        $iterm disconnect
      }
    }
    $inst rename ${name}__plain
    set twin [odb::dbInst_create $block [$db findMaster ${scan}_ASAP7_75t_$vt] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $nets {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
  }
}

# no flop may stay without a scan twin
set plain_left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
puts "scan: $swapped flops swapped, $plain_left plain flops left"
if {$plain_left > 0} {
  error "scan: $plain_left flops have no scan twin"
}
