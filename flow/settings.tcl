# ENGINE OUTLINE
# Sized from the scan-swapped netlist plus a fifth for the tree and hold repair, at 53% of
# the core that the macros leave free.
set engine_width 104.49
set engine_height 174.96
set engine_target_utilization 53.0

# ENGINE MACROS
# Instance patterns of each group; within a group the lane order (lanes 0 to 8 first) runs
# from south to north.
set engine_groups {
    bank0  fakeregfile_128x64 {*u_banks.g_bank?0?.*}
    bank1  fakeregfile_128x64 {*u_banks.g_bank?1?.*}
    fifo   fakeregfile_128x64 {*u_message_fifo*}
    record fakeram7_64x256    {*u_check_store*}
}
set engine_columns {bank0 bank1 fifo}
set engine_channel 8.0      ;# between the west columns, for the pins of the outer ones
set engine_halo 1.0

# ENGINE PINS
set engine_south_pins {lane_clk rst_lane_n lane_data* lane_mark}
set engine_south_span 30.0  ;# centred on the south edge
set pin_layer_vertical M5
set pin_layer_horizontal M4

# TOP OUTLINE
set top_engine_base 5.0     ;# engines above the south edge, room for the lane buffers
set top_engine_gap 10.0     ;# channel between engines, 12 um at most
set top_side_margin 6.0
set top_strip_height 50.0   ;# the top's own logic and macros along the north edge
set top_strip_gap 5.0
set top_record_macros {*u_records*}
set top_reorder_macros {*u_reorder*}

# ROUTING
set engine_top_layer M6
set top_top_layer M7

# SCAN
set scan_chains 4
set scan_excluded {*.meta*}  ;# synchronizer first stages
set lockup_latch DLLx1_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PLACEMENT
set place_density 0.62

# REPAIR TARGETS
# The sign-off extracts its own parasitics, and its hold slack came out up to 3.6 ps under
# this flow's: -1.3 ps against +2.3 ps (top, shift, FF) and -1.0 ps against +1.5 ps (engine,
# shift, FF). Hold is therefore repaired wherever it is under that gap rounded up, plus 2 ps.
set extraction_gap 4.0
set hold_target [expr {$extraction_gap + 2.0}]
