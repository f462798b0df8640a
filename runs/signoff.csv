name,figure,value
ldpc_engine,bench_decode_cycles,2048
ldpc_engine,cell_area_um2,5481.93
ldpc_engine,core_area_um2,17980.9
ldpc_engine,die_area_um2,18281.6
ldpc_engine,excepted_endpoints,256
ldpc_engine,exceptions,27
ldpc_engine,hold_slack_ns,0.007303
ldpc_engine,logic_power_mw,9.75275
ldpc_engine,max_delays_ns,1
ldpc_engine,period_ns,1
ldpc_engine,power_mw,46.7868
ldpc_engine,setup_slack_ns,0.111009
ldpc_engine,synth_cells,29028
ldpc_engine,timed_endpoints,54354
ldpc_engine,wire_length_um,246347
ldpc_top,bench_abort_cycles,625
ldpc_top,bench_coded_mbps,3109
ldpc_top,cell_area_um2,2131.29
ldpc_top,core_area_um2,105464
ldpc_top,die_area_um2,106210
ldpc_top,excepted_endpoints,244
ldpc_top,exceptions,20
ldpc_top,hold_slack_ns,0.009914
ldpc_top,max_delays_ns,1
ldpc_top,period_ns,1
ldpc_top,power_mw,194.191
ldpc_top,setup_slack_ns,0.117711
ldpc_top,synth_cells,9157
ldpc_top,timed_endpoints,19494
ldpc_top,wire_length_um,136294
