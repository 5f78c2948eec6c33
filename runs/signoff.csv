name,figure,value
fqv_slice,bench_lanes,2
fqv_slice,bench_query_cycles,29318
fqv_slice,cell_area_um2,14070
fqv_slice,core_area_um2,62401.4
fqv_slice,die_area_um2,68265.1
fqv_slice,excepted_endpoints,342
fqv_slice,exceptions,13
fqv_slice,hold_slack_ns,0.003161
fqv_slice,max_delays_ns,10.943
fqv_slice,period_ns,0.943
fqv_slice,power_mw,77.8699
fqv_slice,query_lane_cycles,58636
fqv_slice,setup_slack_ns,0.049972
fqv_slice,synth_cells,75340
fqv_slice,timed_endpoints,68564
fqv_slice,wire_length_um,1.47476e+06
fqv_slice_eco,bench_lanes,2
fqv_slice_eco,bench_query_cycles,29318
fqv_slice_eco,cell_area_um2,14634.9
fqv_slice_eco,core_area_um2,62401.4
fqv_slice_eco,die_area_um2,68265.1
fqv_slice_eco,excepted_endpoints,292
fqv_slice_eco,exceptions,12
fqv_slice_eco,hold_slack_ns,0.00297
fqv_slice_eco,max_delays_ns,10.943
fqv_slice_eco,period_ns,0.943
fqv_slice_eco,power_mw,81.2019
fqv_slice_eco,query_lane_cycles,58636
fqv_slice_eco,setup_slack_ns,0.05173
fqv_slice_eco,synth_cells,76416
fqv_slice_eco,timed_endpoints,68514
fqv_slice_eco,wire_length_um,1.52948e+06
