source flow/read_corners.tcl
set spef [file rootname $::env(OUT)].spef

proc extract {spef} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

proc misses {} {
    expr {[sta::worst_slack -corner ss -max] < 0 || [sta::worst_slack -corner ss -min] < $::hold_target
        || [sta::worst_slack -corner ff -min] < $::hold_target}
}

set_routing_layers -signal M2-$engine_top_layer -clock M4-$engine_top_layer
set_global_routing_layer_adjustment M2-$engine_top_layer 0.25

# TIMING ON EXTRACTED WIRES
# The database is written before every extraction, which drops the router's patches.
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
extract $spef
report_stage "routed"

# REPAIR ROUNDS
# Hold is repaired with the kit's delay cells and scan_en left free, as at the tree. Only the
# cells that the repair adds or moves are placed and routed again.
set hold_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
for {set round 1} {$round <= 2 && [misses]} {incr round} {
    global_route -start_incremental
    if {[sta::worst_slack -corner ss -max] < 0} {
        unset_dont_use $repair_only_cells
        repair_timing -setup -setup_margin 5 -skip_buffer_removal
        set_dont_use $repair_only_cells
    }
    unset_dont_use $hold_cells
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_target
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use $hold_cells
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc [file dirname $::env(OUT)]/eco_drc_$round.rpt -bottom_routing_layer M2 \
        -top_routing_layer $engine_top_layer -verbose 1
    write_db $::env(OUT)
    write_def [file rootname $::env(OUT)].def
    extract $spef
    report_stage "eco round $round"
}

check_placement -verbose

# MARKERS
# The router is run once more on the final wires, to list the markers that it left.
source flow/reroute.tcl
set drc_report [file dirname $::env(OUT)]/eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer $engine_top_layer -verbose 1
if {[count_markers $drc_report]} {
    reroute_markers $drc_report $engine_top_layer
    write_db $::env(OUT)
    write_def [file rootname $::env(OUT)].def
    extract $spef
    report_stage "reroute"
}
