name,figure,value
mstg,bench_link_gbps,77.576
mstg,bench_revision,16384
mstg,bench_workload_end_ns,10535.7
mstg,bench_workload_start_ns,5466.9
mstg,cell_area_um2,10408.7
mstg,core_area_um2,27630
mstg,die_area_um2,29090.8
mstg,excepted_endpoints,572
mstg,exceptions,19
mstg,hold_slack_ns,0.008333
mstg,max_delays_ns,12.075
mstg,period_ns,0.825
mstg,power_mw,43.1765
mstg,setup_slack_ns,0.031824
mstg,synth_cells,66751
mstg,timed_endpoints,49808
mstg,wire_length_um,438704
mstg_crcnak,bench_link_gbps,77.576
mstg_crcnak,bench_revision,8193
mstg_crcnak,bench_workload_end_ns,10535.7
mstg_crcnak,bench_workload_start_ns,5466.9
mstg_crcnak,cell_area_um2,9689.15
mstg_crcnak,core_area_um2,27630
mstg_crcnak,die_area_um2,29090.8
mstg_crcnak,excepted_endpoints,572
mstg_crcnak,exceptions,19
mstg_crcnak,hold_slack_ns,0.001806
mstg_crcnak,max_delays_ns,12.075
mstg_crcnak,period_ns,0.825
mstg_crcnak,power_mw,41.5127
mstg_crcnak,setup_slack_ns,0.007318
mstg_crcnak,synth_cells,63915
mstg_crcnak,timed_endpoints,48266
mstg_crcnak,wire_length_um,410472
mstg_nak,bench_link_gbps,77.576
mstg_nak,bench_workload_end_ns,10535.7
mstg_nak,bench_workload_start_ns,5466.9
mstg_nak,cell_area_um2,9715.44
mstg_nak,core_area_um2,27630
mstg_nak,die_area_um2,29090.8
mstg_nak,excepted_endpoints,572
mstg_nak,exceptions,19
mstg_nak,hold_slack_ns,0.008283
mstg_nak,max_delays_ns,12.075
mstg_nak,period_ns,0.825
mstg_nak,power_mw,41.4241
mstg_nak,setup_slack_ns,0.023477
mstg_nak,synth_cells,63706
mstg_nak,timed_endpoints,48268
mstg_nak,wire_length_um,414264
