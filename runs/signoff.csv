name,figure,value
plj_slice,bench_sustained_end_ns,846341
plj_slice,bench_sustained_start_ns,495622
plj_slice,bench_update_cycles,259.5
plj_slice,cell_area_um2,468482
plj_slice,core_area_um2,1.27643e+06
plj_slice,die_area_um2,1.29744e+06
plj_slice,excepted_endpoints,224
plj_slice,exceptions,14
plj_slice,hold_slack_ns,0.050081
plj_slice,max_delays_ns,32.75
plj_slice,period_ns,8.5
plj_slice,power_mw,12.2927
plj_slice,setup_slack_ns,0.566633
plj_slice,synth_cells,16142
plj_slice,timed_endpoints,24105
plj_slice,wire_length_um,2.07785e+06
plj_slice_eco,bench_sustained_end_ns,846341
plj_slice_eco,bench_sustained_start_ns,495622
plj_slice_eco,bench_update_cycles,259.5
plj_slice_eco,cell_area_um2,469385
plj_slice_eco,core_area_um2,1.27643e+06
plj_slice_eco,die_area_um2,1.29744e+06
plj_slice_eco,excepted_endpoints,224
plj_slice_eco,exceptions,14
plj_slice_eco,hold_slack_ns,0.090846
plj_slice_eco,max_delays_ns,32.75
plj_slice_eco,period_ns,8.5
plj_slice_eco,power_mw,12.5128
plj_slice_eco,setup_slack_ns,0.24613
plj_slice_eco,synth_cells,16142
plj_slice_eco,timed_endpoints,24105
plj_slice_eco,wire_length_um,2.08569e+06
plj_top,bench_sustained_end_ns,846341
plj_top,bench_sustained_start_ns,495622
plj_top,bench_update_cycles,259.5
plj_top,cell_area_um2,656936
plj_top,core_area_um2,7.14159e+06
plj_top,die_area_um2,7.16804e+06
plj_top,excepted_endpoints,274
plj_top,exceptions,20
plj_top,hold_slack_ns,0.076047
plj_top,max_delays_ns,86.018
plj_top,period_ns,8.5
plj_top,power_mw,88.0937
plj_top,setup_slack_ns,0.438883
plj_top,synth_cells,25628
plj_top,timed_endpoints,32085
plj_top,wire_length_um,6.52752e+06
plj_top_eco,bench_sustained_end_ns,846341
plj_top_eco,bench_sustained_start_ns,495622
plj_top_eco,bench_update_cycles,259.5
plj_top_eco,cell_area_um2,696095
plj_top_eco,core_area_um2,7.14159e+06
plj_top_eco,die_area_um2,7.16804e+06
plj_top_eco,excepted_endpoints,274
plj_top_eco,exceptions,20
plj_top_eco,hold_slack_ns,0.096984
plj_top_eco,max_delays_ns,86.018
plj_top_eco,period_ns,8.5
plj_top_eco,power_mw,90.2017
plj_top_eco,setup_slack_ns,0.341314
plj_top_eco,synth_cells,25628
plj_top_eco,timed_endpoints,32085
plj_top_eco,wire_length_um,6.50985e+06
