name,figure,value
plj_slice,bench_update_cycles,259
plj_slice,cell_area_um2,474291
plj_slice,core_area_um2,1.27643e+06
plj_slice,die_area_um2,1.29744e+06
plj_slice,excepted_endpoints,268
plj_slice,exceptions,12
plj_slice,hold_slack_ns,0.01866
plj_slice,max_delays_ns,32.75
plj_slice,period_ns,8.5
plj_slice,power_mw,16.9743
plj_slice,setup_slack_ns,0.365142
plj_slice,synth_cells,16288
plj_slice,timed_endpoints,24170
plj_slice,wire_length_um,2.0334e+06
