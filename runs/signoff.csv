name,figure,value
mstg,bench_link_gbps,77.576
mstg,bench_workload_end_ns,10535.7
mstg,bench_workload_start_ns,5466.9
mstg,cell_area_um2,9715.44
mstg,core_area_um2,27630
mstg,die_area_um2,29090.8
mstg,excepted_endpoints,572
mstg,exceptions,19
mstg,hold_slack_ns,0.008283
mstg,max_delays_ns,12.075
mstg,period_ns,0.825
mstg,power_mw,41.4241
mstg,setup_slack_ns,0.023477
mstg,synth_cells,63706
mstg,timed_endpoints,48268
mstg,wire_length_um,414264
