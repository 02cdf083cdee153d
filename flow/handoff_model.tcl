# The top's model is written from every level's netlist and parasitics. Written
# over the partitions' own models, whose pins are lumped capacitances, it read
# hold at the partitions' scan inputs up to 6.6 ps better than flat timing.
set corner $::env(CORNERS)
set tag [string toupper $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(VIEWS_DIR)

# libraries of the corner
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
foreach memory {fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# netlists and parasitics of every level
foreach level {align_lane align_frontend align_cluster} {
  read_verilog $views/$level.v
}
link_design align_cluster
read_spef $views/align_cluster_$corner.spef
foreach instance {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $instance $views/align_lane_$corner.spef
}
read_spef -path u_frontend $views/align_frontend_$corner.spef

# model of one mode and corner
set name $::env(MODEL_NAME)
read_sdc $::env(MODEL_SDC)
write_timing_model -library_name $name $::env(MODEL_DIR)/$name.lib
