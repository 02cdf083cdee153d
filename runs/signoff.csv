name,figure,value
align_cluster,bench_window_cycles,490
align_cluster,cell_area_um2,697.172
align_cluster,core_area_um2,81573.4
align_cluster,die_area_um2,84214.1
align_cluster,excepted_endpoints,540
align_cluster,exceptions,9
align_cluster,hold_slack_ns,0.016595
align_cluster,max_delays_ns,1.176
align_cluster,period_ns,1.176
align_cluster,power_mw,132.719
align_cluster,setup_slack_ns,0.145728
align_cluster,synth_cells,2768
align_cluster,timed_endpoints,4446
align_cluster,wire_length_um,80707.5
align_cluster_eco,bench_window_cycles,490
align_cluster_eco,cell_area_um2,697.172
align_cluster_eco,core_area_um2,81573.4
align_cluster_eco,die_area_um2,84214.1
align_cluster_eco,excepted_endpoints,540
align_cluster_eco,exceptions,9
align_cluster_eco,hold_slack_ns,0.016595
align_cluster_eco,max_delays_ns,1.176
align_cluster_eco,period_ns,1.176
align_cluster_eco,power_mw,132.768
align_cluster_eco,setup_slack_ns,0.145728
align_cluster_eco,synth_cells,2768
align_cluster_eco,timed_endpoints,4446
align_cluster_eco,wire_length_um,80707.5
align_frontend,bench_window_cycles,490
align_frontend,cell_area_um2,5151.14
align_frontend,core_area_um2,24987.8
align_frontend,die_area_um2,25339.8
align_frontend,excepted_endpoints,0
align_frontend,exceptions,1
align_frontend,hold_slack_ns,0.012792
align_frontend,period_ns,1.176
align_frontend,power_mw,54.6066
align_frontend,setup_slack_ns,0.07182
align_frontend,synth_cells,23303
align_frontend,timed_endpoints,41968
align_frontend,wire_length_um,334674
align_lane,bench_window_cycles,490
align_lane,cell_area_um2,4639.95
align_lane,core_area_um2,9705.96
align_lane,die_area_um2,9920.23
align_lane,excepted_endpoints,0
align_lane,exceptions,1
align_lane,hold_slack_ns,0.014091
align_lane,period_ns,1.176
align_lane,power_mw,19.1359
align_lane,setup_slack_ns,0.03
align_lane,synth_cells,26466
align_lane,timed_endpoints,22988
align_lane,wire_length_um,176390
align_lane_eco,bench_window_cycles,490
align_lane_eco,cell_area_um2,4659.07
align_lane_eco,core_area_um2,9705.96
align_lane_eco,die_area_um2,9920.23
align_lane_eco,eco_cells_placed,147
align_lane_eco,excepted_endpoints,0
align_lane_eco,exceptions,1
align_lane_eco,hold_slack_ns,0.014091
align_lane_eco,period_ns,1.176
align_lane_eco,power_mw,19.1479
align_lane_eco,setup_slack_ns,0.019937
align_lane_eco,synth_cells,26934
align_lane_eco,timed_endpoints,22988
align_lane_eco,wire_length_um,177227
