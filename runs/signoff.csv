name,figure,value
plj_slice,bench_power_end_ns,138240
plj_slice,bench_update_cycles,259.5
plj_slice,cell_area_um2,467518
plj_slice,core_area_um2,1.27643e+06
plj_slice,die_area_um2,1.29744e+06
plj_slice,excepted_endpoints,222
plj_slice,exceptions,14
plj_slice,hold_slack_ns,0.083287
plj_slice,max_delays_ns,32.75
plj_slice,period_ns,8.5
plj_slice,power_mw,12.6949
plj_slice,setup_slack_ns,0.538297
plj_slice,synth_cells,16114
plj_slice,timed_endpoints,24098
plj_slice,wire_length_um,2.08078e+06
plj_slice_eco,bench_power_end_ns,138240
plj_slice_eco,bench_update_cycles,259.5
plj_slice_eco,cell_area_um2,470733
plj_slice_eco,core_area_um2,1.27643e+06
plj_slice_eco,die_area_um2,1.29744e+06
plj_slice_eco,excepted_endpoints,222
plj_slice_eco,exceptions,14
plj_slice_eco,hold_slack_ns,0.098888
plj_slice_eco,max_delays_ns,32.75
plj_slice_eco,period_ns,8.5
plj_slice_eco,power_mw,12.9124
plj_slice_eco,setup_slack_ns,0.344911
plj_slice_eco,synth_cells,16114
plj_slice_eco,timed_endpoints,24098
plj_slice_eco,wire_length_um,2.08893e+06
plj_top,bench_power_end_ns,138240
plj_top,bench_update_cycles,259.5
plj_top,cell_area_um2,654329
plj_top,core_area_um2,7.14159e+06
plj_top,die_area_um2,7.16804e+06
plj_top,excepted_endpoints,278
plj_top,exceptions,20
plj_top,hold_slack_ns,0.05165
plj_top,max_delays_ns,86.018
plj_top,period_ns,8.5
plj_top,power_mw,88.4209
plj_top,setup_slack_ns,0.334906
plj_top,synth_cells,25348
plj_top,timed_endpoints,32087
plj_top,wire_length_um,6.62826e+06
plj_top_eco,bench_power_end_ns,138240
plj_top_eco,bench_update_cycles,259.5
plj_top_eco,cell_area_um2,666213
plj_top_eco,core_area_um2,7.14159e+06
plj_top_eco,die_area_um2,7.16804e+06
plj_top_eco,excepted_endpoints,280
plj_top_eco,exceptions,20
plj_top_eco,hold_slack_ns,0.055914
plj_top_eco,max_delays_ns,86.018
plj_top_eco,period_ns,8.5
plj_top_eco,power_mw,90.73
plj_top_eco,setup_slack_ns,0.303692
plj_top_eco,synth_cells,25348
plj_top_eco,timed_endpoints,32088
plj_top_eco,wire_length_um,6.61721e+06
