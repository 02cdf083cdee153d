# drop map of one top: its DEF with each instance's power and the supply fed at
# source points, solved by the grid analyzer and dumped layer by layer
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$lef.lef
}
foreach lef $::env(MAP_BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(MAP_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
set out $::env(MAP_OUT)
file mkdir $out

# sheet resistance of each metal and resistance of each cut, in ohm
foreach {layer ohms} $::env(MAP_OHMS) {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $::env(MAP_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power in watts: name and figure a line
set file [open $::env(MAP_POWER)]
while {[gets $file line] >= 0} {
  lassign $line name watts
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
  }
}
close $file

# each rail fed only at its source points: the supply pins become wires
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  # a source point is a square as wide as the strap under it
  set port [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $port]
  set file [open $::env(MAP_SOURCES_$net_name)]
  while {[gets $file line] >= 0} {
    lassign $line layer_name x y
    set layer [$tech findLayer $layer_name]
    set x [expr {round($x * $scale)}]
    set y [expr {round($y * $scale)}]
    set half 0
    foreach other [$net getSWires] {
      foreach box [$other getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $x && $x <= [$box xMax]
            && [$box yMin] <= $y && $y <= [$box yMax]} {
          set half [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / 2}]
        }
      }
    }
    if {$half == 0} {
      error "source point ($x, $y) on $layer_name lies on no wire of $net_name"
    }
    odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  close $file
  $pin setPlacementStatus FIRM

  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv

  # the map of each layer asked for, in bins of MAP_BIN um
  if {[info exists ::env(MAP_LAYERS)]} {
    gui::set_heatmap IRDrop Net $net_name
    gui::set_heatmap IRDrop GridX $::env(MAP_BIN)
    gui::set_heatmap IRDrop GridY $::env(MAP_BIN)
    foreach layer $::env(MAP_LAYERS) {
      gui::set_heatmap IRDrop Layer $layer
      gui::set_heatmap IRDrop rebuild
      gui::dump_heatmap IRDrop $out/${net_name}_$layer.csv
    }
  }
}
exit
