name,figure,value
align_lane,bench_window_cycles,490
align_lane,cell_area_um2,4636.47
align_lane,core_area_um2,9746.32
align_lane,die_area_um2,9961.06
align_lane,excepted_endpoints,0
align_lane,exceptions,1
align_lane,hold_slack_ns,0.014087
align_lane,period_ns,1.176
align_lane,power_mw,19.0493
align_lane,setup_slack_ns,0.028168
align_lane,synth_cells,26852
align_lane,timed_endpoints,22988
align_lane,wire_length_um,173989
