name,figure,value
rxc_lane,bench_lane_msps,250.025
rxc_lane,bench_latency_cycles,189
rxc_lane,cell_area_um2,9022.82
rxc_lane,core_area_um2,14192.2
rxc_lane,die_area_um2,14743.9
rxc_lane,excepted_endpoints,202
rxc_lane,exceptions,13
rxc_lane,hold_slack_ns,0.000715
rxc_lane,max_delays_ns,1.641
rxc_lane,period_ns,0.941
rxc_lane,power_mw,13.4832
rxc_lane,setup_slack_ns,0.003715
rxc_lane,synth_cells,57123
rxc_lane,timed_endpoints,34820
rxc_lane,wire_length_um,249994
