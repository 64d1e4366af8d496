name,figure,value
sfe_part,bench_result_bits_per_lane_cycle,90.4
sfe_part,bench_scan_bits_per_cycle,252.6
sfe_part,cell_area_um2,11735.7
sfe_part,core_area_um2,23865.1
sfe_part,die_area_um2,24538.1
sfe_part,excepted_endpoints,28
sfe_part,exceptions,4
sfe_part,hold_slack_ns,0.003959
sfe_part,max_delays_ns,5
sfe_part,period_ns,0.714
sfe_part,power_mw,47.7797
sfe_part,setup_slack_ns,0.007392
sfe_part,synth_cells,61403
sfe_part,timed_endpoints,56159
sfe_part,wire_length_um,590935
sfe_top,bench_result_bits_per_lane_cycle,90.4
sfe_top,bench_scan_bits_per_cycle,252.6
sfe_top,cell_area_um2,8317.82
sfe_top,core_area_um2,123573
sfe_top,die_area_um2,180909
sfe_top,excepted_endpoints,374
sfe_top,exceptions,15
sfe_top,hold_slack_ns,0.011229
sfe_top,max_delays_ns,5.714
sfe_top,period_ns,0.357
sfe_top,power_mw,313.905
sfe_top,setup_slack_ns,0.018854
sfe_top,synth_cells,29079
sfe_top,timed_endpoints,36853
sfe_top,wire_length_um,590403
