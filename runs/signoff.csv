name,figure,value
rxc_lane,bench_lane_msps,250.025
rxc_lane,bench_latency_cycles,189
rxc_lane,cell_area_um2,9036.09
rxc_lane,core_area_um2,14192.2
rxc_lane,die_area_um2,14743.9
rxc_lane,excepted_endpoints,202
rxc_lane,exceptions,13
rxc_lane,hold_slack_ns,0.00491
rxc_lane,max_delays_ns,1.641
rxc_lane,period_ns,0.941
rxc_lane,power_mw,13.4947
rxc_lane,setup_slack_ns,0.003042
rxc_lane,synth_cells,57123
rxc_lane,timed_endpoints,34820
rxc_lane,wire_length_um,250467
rxc_top,bench_lane_msps,250.025
rxc_top,bench_latency_cycles,189
rxc_top,cell_area_um2,3750.63
rxc_top,core_area_um2,127824
rxc_top,die_area_um2,129802
rxc_top,excepted_endpoints,40
rxc_top,exceptions,8
rxc_top,hold_slack_ns,0.008687
rxc_top,max_delays_ns,0.941
rxc_top,period_ns,0.941
rxc_top,power_mw,147.989
rxc_top,setup_slack_ns,0.007245
rxc_top,synth_cells,15724
rxc_top,timed_endpoints,24062
rxc_top,wire_length_um,379074
