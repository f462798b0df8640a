# Times in ps, capacitances in fF.

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their arcs carry twice the cell derate and their
# setup and hold times grow by 10% on both sides.
set sram_cells [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# MODE
# Capture mode: every root mux selects scan_clk and every scan flop takes D, so a pulse loads the
# functional state. The clock gates follow their functional enables.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# LOADS AND DRIVERS
set tester_inputs [get_ports {scan_in* m_axis_tready s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready lane*_data* lane*_mark}]
set tester_outputs [get_ports {scan_out* m_axis_tdata* m_axis_tkeep* m_axis_tuser* m_axis_tlast m_axis_tvalid rx_abort sleep_req s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# TESTER PORTS
# The tester keeps the timing of shift: every input 2 ns after the scan_clk edge and every
# output strobed 2 ns before the next one.
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 2000 $tester_inputs
set_input_delay {*}$scan_reference -min 2000 $tester_inputs
set_output_delay {*}$scan_reference -max 2000 $tester_outputs
set_output_delay {*}$scan_reference -min 0 $tester_outputs

# RESETS
# Every reset port is asynchronous in every mode and reaches only reset synchronizers, here or
# in the engines: bound the wire at 1 ns and drop the meaningless hold check.
set reset_inputs [get_ports {rst_core_n rst_cfg_n rst_lane*_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# Asynchronous resets: the synchronizer absorbs any arrival, so there is no hold relationship.
set_false_path -hold -from $reset_inputs
