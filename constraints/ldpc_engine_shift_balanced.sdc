# Times in ps, capacitances in fF.

# SCAN CLOCKS
# The top selects scan_clk at its clock roots, so in test mode both clock pins carry it. It
# reaches lane_clk from the lane's root mux at the south edge and core_clk through the trunk, so
# the lane pin is named as a clock of its own, with the same edges and the difference as its
# source latency for the corner, measured on the top's layout over the four engines: the earliest
# lane pin against the latest core pin, and the latest against the earliest.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
create_clock -name scan_lane_clk -period 10000 [get_ports lane_clk]
source $::env(CAPTURE_LATENCY)
set lane_latency [dict get $capture_lane_latency $::env(SIGNOFF_ROLE)]
set_clock_latency -source -early [lindex $lane_latency 0] [get_clocks scan_lane_clk]
set_clock_latency -source -late [lindex $lane_latency 1] [get_clocks scan_lane_clk]

# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their arcs carry twice the cell derate and their
# setup and hold times grow by 10% on both sides.
set sram_cells [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# MODE
# Shift mode: every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# LOADS AND DRIVERS
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# TESTER PORTS
# The tester applies every input 2 ns after the scan_clk edge and strobes every output 2 ns
# before the next one. The functional inputs stay still during a shift but keep the same timing.
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]
set tester_inputs [get_ports {scan_in* ctl_* dec_ready lane_data* lane_mark}]
set tester_outputs [get_ports {scan_out* dec_data* dec_valid dec_last dec_status*}]
set_input_delay {*}$scan_reference -max 2000 $tester_inputs
set_input_delay {*}$scan_reference -min 2000 $tester_inputs
set_output_delay {*}$scan_reference -max 2000 $tester_outputs
set_output_delay {*}$scan_reference -min 0 $tester_outputs

# RESETS
# rst_core_n and rst_lane_n are asynchronous in every mode and only reach the reset
# synchronizers: bound the wire at 1 ns and drop the meaningless hold check.
set reset_inputs [get_ports {rst_core_n rst_lane_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# Asynchronous resets: the synchronizer absorbs any arrival, so there is no hold relationship.
set_false_path -hold -from $reset_inputs

# LANE TO CORE PATHS
set engine_scope ""
source [file join [file dirname [info script]] ldpc_engine_shift_balanced_crossings.sdc]
