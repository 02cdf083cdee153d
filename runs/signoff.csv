name,figure,value
align_cluster,bench_window_cycles,490
align_cluster,cell_area_um2,684.618
align_cluster,core_area_um2,81573.4
align_cluster,die_area_um2,84214.1
align_cluster,excepted_endpoints,544
align_cluster,exceptions,9
align_cluster,hold_slack_ns,0.016427
align_cluster,max_delays_ns,1.176
align_cluster,period_ns,1.176
align_cluster,power_mw,102.418
align_cluster,setup_slack_ns,0.056624
align_cluster,synth_cells,2784
align_cluster,timed_endpoints,4470
align_cluster,wire_length_um,77894.3
align_cluster_900,bench_window_cycles,490
align_cluster_900,cell_area_um2,690.45
align_cluster_900,core_area_um2,81573.4
align_cluster_900,die_area_um2,84214.1
align_cluster_900,excepted_endpoints,544
align_cluster_900,exceptions,9
align_cluster_900,hold_slack_ns,0.011921
align_cluster_900,max_delays_ns,1.111
align_cluster_900,period_ns,1.111
align_cluster_900,power_mw,104.937
align_cluster_900,setup_slack_ns,0.147422
align_cluster_900,synth_cells,2783
align_cluster_900,timed_endpoints,4470
align_cluster_900,wire_length_um,80247.2
align_cluster_eco,bench_window_cycles,490
align_cluster_eco,cell_area_um2,684.618
align_cluster_eco,core_area_um2,81573.4
align_cluster_eco,die_area_um2,84214.1
align_cluster_eco,excepted_endpoints,544
align_cluster_eco,exceptions,9
align_cluster_eco,hold_slack_ns,0.016427
align_cluster_eco,max_delays_ns,1.176
align_cluster_eco,period_ns,1.176
align_cluster_eco,power_mw,102.471
align_cluster_eco,setup_slack_ns,0.056624
align_cluster_eco,synth_cells,2784
align_cluster_eco,timed_endpoints,4470
align_cluster_eco,wire_length_um,77894.3
align_frontend,bench_window_cycles,490
align_frontend,cell_area_um2,5156.07
align_frontend,core_area_um2,24987.8
align_frontend,die_area_um2,25339.8
align_frontend,excepted_endpoints,0
align_frontend,exceptions,1
align_frontend,hold_slack_ns,0.012556
align_frontend,period_ns,1.176
align_frontend,power_mw,36.8576
align_frontend,setup_slack_ns,0.073955
align_frontend,synth_cells,23299
align_frontend,timed_endpoints,41984
align_frontend,wire_length_um,347856
align_frontend_900,bench_window_cycles,490
align_frontend_900,cell_area_um2,5083.68
align_frontend_900,core_area_um2,24987.8
align_frontend_900,die_area_um2,25339.8
align_frontend_900,excepted_endpoints,0
align_frontend_900,exceptions,1
align_frontend_900,hold_slack_ns,0.014317
align_frontend_900,period_ns,1.111
align_frontend_900,power_mw,36.9842
align_frontend_900,setup_slack_ns,0.082367
align_frontend_900,synth_cells,23424
align_frontend_900,timed_endpoints,41984
align_frontend_900,wire_length_um,292298
align_lane,bench_window_cycles,490
align_lane,cell_area_um2,4635.42
align_lane,core_area_um2,9746.32
align_lane,die_area_um2,9961.06
align_lane,excepted_endpoints,0
align_lane,exceptions,1
align_lane,hold_slack_ns,0.013989
align_lane,period_ns,1.176
align_lane,power_mw,15.9914
align_lane,setup_slack_ns,0.041123
align_lane,synth_cells,26569
align_lane,timed_endpoints,22992
align_lane,wire_length_um,175183
align_lane_900,bench_window_cycles,490
align_lane_900,cell_area_um2,4652.94
align_lane_900,core_area_um2,9746.32
align_lane_900,die_area_um2,9961.06
align_lane_900,excepted_endpoints,0
align_lane_900,exceptions,1
align_lane_900,hold_slack_ns,0.014267
align_lane_900,period_ns,1.111
align_lane_900,power_mw,16.5679
align_lane_900,setup_slack_ns,0.037373
align_lane_900,synth_cells,27222
align_lane_900,timed_endpoints,22992
align_lane_900,wire_length_um,182127
align_lane_eco,bench_window_cycles,490
align_lane_eco,cell_area_um2,4654.72
align_lane_eco,core_area_um2,9746.32
align_lane_eco,die_area_um2,9961.06
align_lane_eco,eco_cells_placed,147
align_lane_eco,excepted_endpoints,0
align_lane_eco,exceptions,1
align_lane_eco,hold_slack_ns,0.013989
align_lane_eco,period_ns,1.176
align_lane_eco,power_mw,16.0048
align_lane_eco,setup_slack_ns,0.040976
align_lane_eco,synth_cells,26866
align_lane_eco,timed_endpoints,22992
align_lane_eco,wire_length_um,176245
