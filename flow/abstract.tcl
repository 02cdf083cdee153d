source flow/load.tcl

read_db $results/3_place.odb

# slow-corner timing model, without the port drivers, which the model would
# count into every arc
set ::no_port_drivers 1
read_constraints
estimate_parasitics -placement
write_timing_model -library_name ${level}_ss $results/${level}_ss.lib

# the block will route M1 to M5 everywhere: block those layers whole, so the
# top keeps its own wires on M6 and M7 above the block
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $results/$level.lef
