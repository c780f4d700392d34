name,figure,value
fmb_tile,bench_cycles,93379
fmb_tile,bench_mac_utilization_pct,97.18
fmb_tile,cell_area_um2,3457.72
fmb_tile,core_area_um2,5715.94
fmb_tile,die_area_um2,6184.84
fmb_tile,excepted_endpoints,0
fmb_tile,exceptions,1
fmb_tile,hold_slack_ns,0.010006
fmb_tile,period_ns,0.889
fmb_tile,power_mw,7.63105
fmb_tile,setup_slack_ns,0.044472
fmb_tile,synth_cells,26538
fmb_tile,timed_endpoints,13145
fmb_tile,wire_length_um,88409
fmb_top,bench_cycles,93379
fmb_top,bench_mac_utilization_pct,97.18
fmb_top,cell_area_um2,3278.81
fmb_top,core_area_um2,78883.5
fmb_top,die_area_um2,79573.1
fmb_top,excepted_endpoints,18
fmb_top,exceptions,2
fmb_top,hold_slack_ns,0.009888
fmb_top,period_ns,0.889
fmb_top,power_mw,102.099
fmb_top,setup_slack_ns,0.010817
fmb_top,synth_cells,21360
fmb_top,timed_endpoints,20540
fmb_top,wire_length_um,526936
