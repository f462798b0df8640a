# Times in ps, capacitances in fF.

# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]

# LANE CLOCK
create_clock -name lane_clk -period 2083 [get_ports lane_clk]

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
# Functional mode: every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

# LOADS AND DRIVERS
set core_inputs [get_ports {ctl_* dec_ready}]
set core_outputs [get_ports {dec_data* dec_valid dec_last dec_status*}]
set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# CORE PORTS
# Every ctl_* and dec_* port has a register at the pin on both sides of the boundary. The top
# launches from registers in its north strip, so its clock-to-output and the route down to the
# engine take 600 ps of the cycle and the engine's own pin register needs the rest.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 600 $core_inputs
set_input_delay {*}$core_reference -min 50 $core_inputs
set_output_delay {*}$core_reference -max 600 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# LANE PORTS
# Centre-aligned DDR: each bit is valid from 320 ps before to 320 ps after each lane_clk edge at
# the pin, so it is launched 722 ps after the previous edge at the latest and held 320 ps after it.
set lane_inputs [get_ports {lane_data* lane_mark}]
set_input_delay -clock lane_clk -max 722 $lane_inputs
set_input_delay -clock lane_clk -min 320 $lane_inputs
set_input_delay -clock lane_clk -clock_fall -max 722 -add_delay $lane_inputs
set_input_delay -clock lane_clk -clock_fall -min 320 -add_delay $lane_inputs

# A rising-edge launch at the port is captured at the next falling edge, so the same-edge setup is false.
set_false_path -setup -rise_from [get_clocks lane_clk] -through $lane_inputs -rise_to [get_clocks lane_clk]
# A falling-edge launch is captured at the next rising edge, so the same-edge setup is false.
set_false_path -setup -fall_from [get_clocks lane_clk] -through $lane_inputs -fall_to [get_clocks lane_clk]
# A rising-edge launch must hold against the rising-edge capture flop only; the opposite-edge hold is false.
set_false_path -hold -rise_from [get_clocks lane_clk] -through $lane_inputs -fall_to [get_clocks lane_clk]
# A falling-edge launch must hold against the falling-edge capture flop only; the opposite-edge hold is false.
set_false_path -hold -fall_from [get_clocks lane_clk] -through $lane_inputs -rise_to [get_clocks lane_clk]

# RESETS
# rst_core_n and rst_lane_n are asynchronous and only reach the reset synchronizers, which
# release them two clocks later: bound the wire at 1 ns and drop the meaningless hold check.
set reset_inputs [get_ports {rst_core_n rst_lane_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# Asynchronous resets: the synchronizer absorbs any arrival, so there is no hold relationship.
set_false_path -hold -from $reset_inputs

# LANE FIFO CROSSINGS AND SCAN LOCKUP LATCHES
set engine_scope ""
set engine_lane_clock lane_clk
source [file join [file dirname [info script]] ldpc_engine_crossings.sdc]

# SCAN PORTS
# Outside shift mode the scan ports are static: scan_in reaches only scan inputs that scan_en
# holds off and nothing samples scan_out. Bound both like asynchronous pins.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 1000 -ignore_clock_latency -to [get_ports scan_out*]
# Static in this mode, so there is no hold relationship at the scan inputs.
set_false_path -hold -from [get_ports scan_in*]
# Static in this mode, so there is no hold relationship at the scan outputs.
set_false_path -hold -to [get_ports scan_out*]
