name,figure,value
ldpc_engine,bench_decode_cycles,2048
ldpc_engine,cell_area_um2,5517.41
ldpc_engine,core_area_um2,17980.9
ldpc_engine,die_area_um2,18281.6
ldpc_engine,excepted_endpoints,256
ldpc_engine,exceptions,27
ldpc_engine,hold_slack_ns,0.002122
ldpc_engine,logic_power_mw,9.70958
ldpc_engine,max_delays_ns,1
ldpc_engine,period_ns,1
ldpc_engine,power_mw,46.7494
ldpc_engine,setup_slack_ns,0.129988
ldpc_engine,synth_cells,29119
ldpc_engine,timed_endpoints,54345
ldpc_engine,wire_length_um,265387
ldpc_top,bench_abort_cycles,626
ldpc_top,bench_coded_mbps,3109
ldpc_top,cell_area_um2,2094.17
ldpc_top,core_area_um2,105464
ldpc_top,die_area_um2,106210
ldpc_top,excepted_endpoints,256
ldpc_top,exceptions,20
ldpc_top,hold_slack_ns,0.009898
ldpc_top,max_delays_ns,1
ldpc_top,period_ns,1
ldpc_top,power_mw,193.959
ldpc_top,setup_slack_ns,0.11664
ldpc_top,synth_cells,9046
ldpc_top,timed_endpoints,19179
ldpc_top,wire_length_um,132233
