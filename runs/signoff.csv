name,figure,value
ldpc_engine,bench_decode_cycles,2048
ldpc_engine,cell_area_um2,5377.28
ldpc_engine,core_area_um2,17980.9
ldpc_engine,die_area_um2,18281.6
ldpc_engine,excepted_endpoints,293
ldpc_engine,exceptions,24
ldpc_engine,hold_slack_ns,0.006265
ldpc_engine,logic_power_mw,9.59372
ldpc_engine,max_delays_ns,1
ldpc_engine,period_ns,1
ldpc_engine,power_mw,46.6305
ldpc_engine,setup_slack_ns,0.08006
ldpc_engine,synth_cells,28839
ldpc_engine,timed_endpoints,36230
ldpc_engine,wire_length_um,247007
ldpc_top,bench_abort_cycles,626
ldpc_top,bench_coded_mbps,3109
ldpc_top,cell_area_um2,2103.73
ldpc_top,core_area_um2,105464
ldpc_top,die_area_um2,106210
ldpc_top,excepted_endpoints,212
ldpc_top,exceptions,16
ldpc_top,hold_slack_ns,0.010043
ldpc_top,max_delays_ns,1
ldpc_top,period_ns,1
ldpc_top,power_mw,193.48
ldpc_top,setup_slack_ns,0.072334
ldpc_top,synth_cells,9046
ldpc_top,timed_endpoints,12786
ldpc_top,wire_length_um,132010
