name,figure,value
steatite_pcl-func,bench_bist_cycles,2848
steatite_pcl-func,bench_latency_cycles,13
steatite_pcl-func,bench_lookup_rate_gps,1.20005
steatite_pcl-func,bench_window_end_ns,12302
steatite_pcl-func,bench_window_start_ns,7302.2
steatite_pcl-func,cell_area_um2,7657.21
steatite_pcl-func,core_area_um2,48632.4
steatite_pcl-func,die_area_um2,51091.7
steatite_pcl-func,excepted_endpoints,924
steatite_pcl-func,exceptions,22
steatite_pcl-func,hold_slack_ns,0.007769
steatite_pcl-func,latency_spread_cycles,0
steatite_pcl-func,max_delays_ns,9.8333
steatite_pcl-func,period_ns,0.8333
steatite_pcl-func,power_mw,80.864
steatite_pcl-func,setup_slack_ns,0.004905
steatite_pcl-func,synth_cells,32206
steatite_pcl-func,timed_endpoints,123354
steatite_pcl-func,wire_length_um,437214
steatite_pcl-shift,bench_bist_cycles,2848
steatite_pcl-shift,bench_latency_cycles,13
steatite_pcl-shift,bench_lookup_rate_gps,1.20005
steatite_pcl-shift,bench_window_end_ns,12302
steatite_pcl-shift,bench_window_start_ns,7302.2
steatite_pcl-shift,cell_area_um2,7657.21
steatite_pcl-shift,core_area_um2,48632.4
steatite_pcl-shift,die_area_um2,51091.7
steatite_pcl-shift,excepted_endpoints,924
steatite_pcl-shift,exceptions,22
steatite_pcl-shift,hold_slack_ns,0.007769
steatite_pcl-shift,latency_spread_cycles,0
steatite_pcl-shift,max_delays_ns,9.8333
steatite_pcl-shift,period_ns,0.8333
steatite_pcl-shift,power_mw,31.6798
steatite_pcl-shift,setup_slack_ns,0.004905
steatite_pcl-shift,synth_cells,32206
steatite_pcl-shift,timed_endpoints,123354
steatite_pcl-shift,wire_length_um,437214
steatite_pcl_1300-func,bench_bist_cycles,2855
steatite_pcl_1300-func,bench_latency_cycles,13
steatite_pcl_1300-func,bench_lookup_rate_gps,1.30005
steatite_pcl_1300-func,bench_window_end_ns,11894.9
steatite_pcl_1300-func,bench_window_start_ns,7279.7
steatite_pcl_1300-func,cell_area_um2,7721.67
steatite_pcl_1300-func,core_area_um2,48632.4
steatite_pcl_1300-func,die_area_um2,51091.7
steatite_pcl_1300-func,excepted_endpoints,924
steatite_pcl_1300-func,exceptions,22
steatite_pcl_1300-func,hold_slack_ns,0.00854
steatite_pcl_1300-func,max_delays_ns,9.7692
steatite_pcl_1300-func,period_ns,0.7692
steatite_pcl_1300-func,power_mw,88.0587
steatite_pcl_1300-func,setup_slack_ns,0.00264
steatite_pcl_1300-func,synth_cells,32614
steatite_pcl_1300-func,timed_endpoints,123726
steatite_pcl_1300-func,wire_length_um,439515
steatite_pcl_1300-shift,bench_bist_cycles,2855
steatite_pcl_1300-shift,bench_latency_cycles,13
steatite_pcl_1300-shift,bench_lookup_rate_gps,1.30005
steatite_pcl_1300-shift,bench_window_end_ns,11894.9
steatite_pcl_1300-shift,bench_window_start_ns,7279.7
steatite_pcl_1300-shift,cell_area_um2,7721.67
steatite_pcl_1300-shift,core_area_um2,48632.4
steatite_pcl_1300-shift,die_area_um2,51091.7
steatite_pcl_1300-shift,excepted_endpoints,924
steatite_pcl_1300-shift,exceptions,22
steatite_pcl_1300-shift,hold_slack_ns,0.00854
steatite_pcl_1300-shift,max_delays_ns,9.7692
steatite_pcl_1300-shift,period_ns,0.7692
steatite_pcl_1300-shift,power_mw,34.0199
steatite_pcl_1300-shift,setup_slack_ns,0.00264
steatite_pcl_1300-shift,synth_cells,32614
steatite_pcl_1300-shift,timed_endpoints,123726
steatite_pcl_1300-shift,wire_length_um,439515
steatite_pcl_1300_eco3-func,bench_bist_cycles,2855
steatite_pcl_1300_eco3-func,bench_latency_cycles,13
steatite_pcl_1300_eco3-func,bench_lookup_rate_gps,1.30005
steatite_pcl_1300_eco3-func,bench_window_end_ns,11894.9
steatite_pcl_1300_eco3-func,bench_window_start_ns,7279.7
steatite_pcl_1300_eco3-func,cell_area_um2,7721.67
steatite_pcl_1300_eco3-func,core_area_um2,48632.4
steatite_pcl_1300_eco3-func,die_area_um2,51091.7
steatite_pcl_1300_eco3-func,excepted_endpoints,924
steatite_pcl_1300_eco3-func,exceptions,22
steatite_pcl_1300_eco3-func,hold_slack_ns,0.008542
steatite_pcl_1300_eco3-func,max_delays_ns,9.7692
steatite_pcl_1300_eco3-func,period_ns,0.7692
steatite_pcl_1300_eco3-func,power_mw,88.0588
steatite_pcl_1300_eco3-func,setup_slack_ns,0.00264
steatite_pcl_1300_eco3-func,synth_cells,32531
steatite_pcl_1300_eco3-func,timed_endpoints,123726
steatite_pcl_1300_eco3-func,wire_length_um,439589
steatite_pcl_1300_eco3-func,worst_hold_slack_ns,0.008542
steatite_pcl_1300_eco3-func,worst_setup_slack_ns,0.00264
steatite_pcl_1300_eco3-shift,bench_bist_cycles,2855
steatite_pcl_1300_eco3-shift,bench_latency_cycles,13
steatite_pcl_1300_eco3-shift,bench_lookup_rate_gps,1.30005
steatite_pcl_1300_eco3-shift,bench_window_end_ns,11894.9
steatite_pcl_1300_eco3-shift,bench_window_start_ns,7279.7
steatite_pcl_1300_eco3-shift,cell_area_um2,7721.67
steatite_pcl_1300_eco3-shift,core_area_um2,48632.4
steatite_pcl_1300_eco3-shift,die_area_um2,51091.7
steatite_pcl_1300_eco3-shift,excepted_endpoints,924
steatite_pcl_1300_eco3-shift,exceptions,22
steatite_pcl_1300_eco3-shift,hold_slack_ns,0.008542
steatite_pcl_1300_eco3-shift,max_delays_ns,9.7692
steatite_pcl_1300_eco3-shift,period_ns,0.7692
steatite_pcl_1300_eco3-shift,power_mw,34.02
steatite_pcl_1300_eco3-shift,setup_slack_ns,0.00264
steatite_pcl_1300_eco3-shift,synth_cells,32531
steatite_pcl_1300_eco3-shift,timed_endpoints,123726
steatite_pcl_1300_eco3-shift,wire_length_um,439589
steatite_pcl_1300_eco3-shift,worst_hold_slack_ns,0.008542
steatite_pcl_1300_eco3-shift,worst_setup_slack_ns,0.00264
steatite_pcl_eco-func,bench_bist_cycles,2848
steatite_pcl_eco-func,bench_latency_cycles,13
steatite_pcl_eco-func,bench_lookup_rate_gps,1.20005
steatite_pcl_eco-func,bench_window_end_ns,12302
steatite_pcl_eco-func,bench_window_start_ns,7302.2
steatite_pcl_eco-func,cell_area_um2,7692.69
steatite_pcl_eco-func,core_area_um2,48632.4
steatite_pcl_eco-func,die_area_um2,51091.7
steatite_pcl_eco-func,excepted_endpoints,924
steatite_pcl_eco-func,exceptions,22
steatite_pcl_eco-func,hold_slack_ns,0.002587
steatite_pcl_eco-func,latency_spread_cycles,0
steatite_pcl_eco-func,max_delays_ns,9.8333
steatite_pcl_eco-func,nets_rerouted_per_changed_cell,1.39941
steatite_pcl_eco-func,period_ns,0.8333
steatite_pcl_eco-func,power_mw,80.9268
steatite_pcl_eco-func,setup_slack_ns,0.003257
steatite_pcl_eco-func,synth_cells,32598
steatite_pcl_eco-func,timed_endpoints,123716
steatite_pcl_eco-func,wire_length_um,449400
steatite_pcl_eco-shift,bench_bist_cycles,2848
steatite_pcl_eco-shift,bench_latency_cycles,13
steatite_pcl_eco-shift,bench_lookup_rate_gps,1.20005
steatite_pcl_eco-shift,bench_window_end_ns,12302
steatite_pcl_eco-shift,bench_window_start_ns,7302.2
steatite_pcl_eco-shift,cell_area_um2,7692.69
steatite_pcl_eco-shift,core_area_um2,48632.4
steatite_pcl_eco-shift,die_area_um2,51091.7
steatite_pcl_eco-shift,excepted_endpoints,924
steatite_pcl_eco-shift,exceptions,22
steatite_pcl_eco-shift,hold_slack_ns,0.002587
steatite_pcl_eco-shift,latency_spread_cycles,0
steatite_pcl_eco-shift,max_delays_ns,9.8333
steatite_pcl_eco-shift,nets_rerouted_per_changed_cell,1.39941
steatite_pcl_eco-shift,period_ns,0.8333
steatite_pcl_eco-shift,power_mw,31.7208
steatite_pcl_eco-shift,setup_slack_ns,0.003257
steatite_pcl_eco-shift,synth_cells,32598
steatite_pcl_eco-shift,timed_endpoints,123716
steatite_pcl_eco-shift,wire_length_um,449400
steatite_pcl_eco2-func,bench_bist_cycles,2848
steatite_pcl_eco2-func,bench_latency_cycles,13
steatite_pcl_eco2-func,bench_lookup_rate_gps,1.20005
steatite_pcl_eco2-func,bench_window_end_ns,12302
steatite_pcl_eco2-func,bench_window_start_ns,7302.2
steatite_pcl_eco2-func,cell_area_um2,7692.69
steatite_pcl_eco2-func,core_area_um2,48632.4
steatite_pcl_eco2-func,die_area_um2,51091.7
steatite_pcl_eco2-func,excepted_endpoints,924
steatite_pcl_eco2-func,exceptions,22
steatite_pcl_eco2-func,hold_slack_ns,0.002587
steatite_pcl_eco2-func,latency_spread_cycles,0
steatite_pcl_eco2-func,max_delays_ns,9.8333
steatite_pcl_eco2-func,period_ns,0.8333
steatite_pcl_eco2-func,power_mw,80.9268
steatite_pcl_eco2-func,setup_slack_ns,0.003257
steatite_pcl_eco2-func,synth_cells,32598
steatite_pcl_eco2-func,timed_endpoints,123716
steatite_pcl_eco2-func,wire_length_um,449400
steatite_pcl_eco2-func,worst_hold_slack_ns,0.002587
steatite_pcl_eco2-func,worst_setup_slack_ns,0.003257
steatite_pcl_eco2-shift,bench_bist_cycles,2848
steatite_pcl_eco2-shift,bench_latency_cycles,13
steatite_pcl_eco2-shift,bench_lookup_rate_gps,1.20005
steatite_pcl_eco2-shift,bench_window_end_ns,12302
steatite_pcl_eco2-shift,bench_window_start_ns,7302.2
steatite_pcl_eco2-shift,cell_area_um2,7692.69
steatite_pcl_eco2-shift,core_area_um2,48632.4
steatite_pcl_eco2-shift,die_area_um2,51091.7
steatite_pcl_eco2-shift,excepted_endpoints,924
steatite_pcl_eco2-shift,exceptions,22
steatite_pcl_eco2-shift,hold_slack_ns,0.002587
steatite_pcl_eco2-shift,latency_spread_cycles,0
steatite_pcl_eco2-shift,max_delays_ns,9.8333
steatite_pcl_eco2-shift,period_ns,0.8333
steatite_pcl_eco2-shift,power_mw,31.7208
steatite_pcl_eco2-shift,setup_slack_ns,0.003257
steatite_pcl_eco2-shift,synth_cells,32598
steatite_pcl_eco2-shift,timed_endpoints,123716
steatite_pcl_eco2-shift,wire_length_um,449400
steatite_pcl_eco2-shift,worst_hold_slack_ns,0.002587
steatite_pcl_eco2-shift,worst_setup_slack_ns,0.003257
steatite_pcl_eco3-func,bench_bist_cycles,2848
steatite_pcl_eco3-func,bench_latency_cycles,13
steatite_pcl_eco3-func,bench_lookup_rate_gps,1.20005
steatite_pcl_eco3-func,bench_window_end_ns,12302
steatite_pcl_eco3-func,bench_window_start_ns,7302.2
steatite_pcl_eco3-func,cell_area_um2,7692.47
steatite_pcl_eco3-func,core_area_um2,48632.4
steatite_pcl_eco3-func,die_area_um2,51091.7
steatite_pcl_eco3-func,excepted_endpoints,924
steatite_pcl_eco3-func,exceptions,22
steatite_pcl_eco3-func,hold_slack_ns,0.002587
steatite_pcl_eco3-func,latency_spread_cycles,0
steatite_pcl_eco3-func,max_delays_ns,9.8333
steatite_pcl_eco3-func,period_ns,0.8333
steatite_pcl_eco3-func,power_mw,80.9268
steatite_pcl_eco3-func,setup_slack_ns,0.003257
steatite_pcl_eco3-func,synth_cells,32639
steatite_pcl_eco3-func,timed_endpoints,123716
steatite_pcl_eco3-func,wire_length_um,449430
steatite_pcl_eco3-func,worst_hold_slack_ns,0.002587
steatite_pcl_eco3-func,worst_setup_slack_ns,0.003257
steatite_pcl_eco3-shift,bench_bist_cycles,2848
steatite_pcl_eco3-shift,bench_latency_cycles,13
steatite_pcl_eco3-shift,bench_lookup_rate_gps,1.20005
steatite_pcl_eco3-shift,bench_window_end_ns,12302
steatite_pcl_eco3-shift,bench_window_start_ns,7302.2
steatite_pcl_eco3-shift,cell_area_um2,7692.47
steatite_pcl_eco3-shift,core_area_um2,48632.4
steatite_pcl_eco3-shift,die_area_um2,51091.7
steatite_pcl_eco3-shift,excepted_endpoints,924
steatite_pcl_eco3-shift,exceptions,22
steatite_pcl_eco3-shift,hold_slack_ns,0.002587
steatite_pcl_eco3-shift,latency_spread_cycles,0
steatite_pcl_eco3-shift,max_delays_ns,9.8333
steatite_pcl_eco3-shift,period_ns,0.8333
steatite_pcl_eco3-shift,power_mw,31.7208
steatite_pcl_eco3-shift,setup_slack_ns,0.003257
steatite_pcl_eco3-shift,synth_cells,32639
steatite_pcl_eco3-shift,timed_endpoints,123716
steatite_pcl_eco3-shift,wire_length_um,449430
steatite_pcl_eco3-shift,worst_hold_slack_ns,0.002587
steatite_pcl_eco3-shift,worst_setup_slack_ns,0.003257
