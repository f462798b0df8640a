source flow/read_corners.tcl

# SHIFT-MODE HOLD, AHEAD OF THE FUNCTIONAL ROUNDS
# In shift both trees hang from scan_clk, so the crossings between the lane and core domains,
# which the functional constraints leave without a hold check, become hold paths: the lane FIFO's
# write acknowledgement and Gray pointer into the core side's synchronizers. They are repaired
# here with the shift constraints in place of the functional ones, before the functional rounds,
# since the timer holds one mode per session once shift is set, and the functional rounds that
# follow must see what this repair adds. Only the ends under the hold target are repaired: at a
# margin of 8 ps for every end the repair padded over a thousand scan paths that already met
# hold, and the padding lands on functional paths too.
set hold_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
set spef [file rootname $::env(OUT)].spef

proc extract {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

set_routing_layers -signal M2-$engine_top_layer -clock M4-$engine_top_layer
set_global_routing_layer_adjustment M2-$engine_top_layer 0.25

set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
extract $spef
report_stage "shift"
if {[sta::worst_slack -corner ss -min] < $hold_target || [sta::worst_slack -corner ff -min] < $hold_target} {
    global_route -start_incremental
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_target -hold_missed_only -verbose
    set_dont_use $hold_cells
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [file dirname $::env(OUT)]/eco_drc_shift.rpt -bottom_routing_layer M2 \
        -top_routing_layer $engine_top_layer -verbose 1
    # The database is written before extraction, which drops the router's patches.
    write_db $::env(OUT)
    extract $spef
    report_stage "shift repair"
}
check_placement -verbose
write_db $::env(OUT)
