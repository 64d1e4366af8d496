name,figure,value
sfe_top,cell_area_um2,7783.4
sfe_top,core_area_um2,123573
sfe_top,die_area_um2,180909
sfe_top,excepted_endpoints,374
sfe_top,exceptions,15
sfe_top,hold_slack_ns,0.01014
sfe_top,max_delays_ns,5.714
sfe_top,period_ns,0.357
sfe_top,power_mw,121.908
sfe_top,setup_slack_ns,0.00173
sfe_top,synth_cells,29079
sfe_top,timed_endpoints,36853
sfe_top,wire_length_um,587422
