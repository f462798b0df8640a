source flow/read_corners.tcl
set block [ord::get_db_block]

# CLOCK WIRES
# Clock wires are estimated as M5, since the platform's clock value is well above M5's resistance.
set_wire_rc -clock -layer M5

# CLOCK GATES
source flow/clock_gates.tcl
place_clock_gates $block
detailed_placement

# TREES
# LVT buffers only. Both trees are built from their ports, through the clock gates, so that the
# tree builder balances every gated branch against the registers that no gate holds. The lane
# tree reaches only the capture flops and the FIFO's write side beside the lane pins.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 -apply_ndr none {*}$::env(CTS_ARGS)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement

source flow/tree_repair.tcl

# REPORTS
estimate_parasitics -placement
report_stage "cts"
foreach corner {ss ff} {
    puts "clock latency at $corner"
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
}
report_cts
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end -corner ff

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
