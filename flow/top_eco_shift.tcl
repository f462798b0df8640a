source flow/read_corners.tcl
source flow/top_repair.tcl

# SHIFT-MODE HOLD, AHEAD OF THE FUNCTIONAL ROUNDS
# In shift every register is clocked from scan_clk through the same muxes and trees, and the
# chains' hold is repaired with the shift constraints in place of the functional ones, before
# the functional rounds, since the timer holds one mode per session once shift is set and the
# functional rounds must see what this repair adds. Only the ends under the hold target are
# repaired, since padding every end under a wider margin lands on functional paths too.
set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
report_stage "shift"
if {[sta::worst_slack -corner ss -min] < $hold_target || [sta::worst_slack -corner ff -min] < $hold_target} {
    global_route -start_incremental
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_target -hold_missed_only -verbose
    set_dont_use $hold_cells
    detailed_placement
    global_route -end_incremental
    route_detail $reports/eco_drc_shift.rpt
    extract
    report_stage "shift repair"
}
check_placement -verbose
write_db $::env(OUT)
