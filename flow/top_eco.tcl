source flow/read_corners.tcl
source flow/top_repair.tcl
source flow/reroute.tcl

# TIMING ON EXTRACTED WIRES
extract
report_stage "routed"
puts "top eco: [electrical_misses] pins over their slew or load limit"

# REPAIR ROUNDS
# Only the cells that a repair adds or moves are placed and routed again.
for {set round 1} {$round <= 2 && [misses]} {incr round} {
    global_route -start_incremental
    if {[electrical_misses]} { repair_electrical }
    if {[sta::worst_slack -corner ss -max] < 0} { repair_setup }
    repair_hold $hold_target
    detailed_placement
    global_route -end_incremental
    route_detail $reports/eco_drc_$round.rpt
    extract
    report_stage "eco round $round"
    puts "top eco: [electrical_misses] pins over their slew or load limit"
}
check_placement -verbose

# MARKERS
# The router is run once more on the final wires, to list the markers that it left.
set drc_report $reports/eco_drc.rpt
route_detail $drc_report
if {[count_markers $drc_report]} {
    reroute_markers $drc_report $top_top_layer
    extract
    report_stage "reroute"
}
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
