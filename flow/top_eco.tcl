source flow/read_corners.tcl
source flow/top_repair.tcl
source flow/reroute.tcl

source flow/top_clock.tcl

# TIMING ON EXTRACTED WIRES
extract
report_stage "routed"
report_clock_figures "routed"
puts "top eco: [electrical_misses] pins over their slew or load limit"

# BALANCE ON EXTRACTED WIRES
# The trees' delay chains were sized on estimated wires, and on extracted ones the top's
# registers can come out some tens of picoseconds early against the engines'. More buffers of
# the chain's cell go in after the top's core_clk buffer, as many as lower the larger of the SS
# and FF gaps, with each buffer's delay read off one of the chain at each corner. The cfg_clk
# tree then follows the top's core_clk registers in the same way.
proc chain_buffers {pattern} {
    lmap inst [[ord::get_db_block] getInsts] { if {[regexp $pattern [$inst getName]]} { set inst } else continue }
}

proc balance_chain {driver sample name clock gaps_script} {
    set gaps [uplevel #0 $gaps_script]
    set steps {}
    foreach corner {ss ff} {
        set through [get_pins [$sample getName]/A]
        set out [get_pins [$sample getName]/Y]
        lappend steps [expr {[pin_arrival $out $corner $clock] - [pin_arrival $through $corner $clock]}]
    }
    set added 0
    while {$added < 10} {
        set now [tcl::mathfunc::max {*}[lmap gap $gaps step $steps { expr {abs($gap - $added * $step)} }]]
        set next [tcl::mathfunc::max {*}[lmap gap $gaps step $steps { expr {abs($gap - ($added + 1) * $step)} }]]
        if {$next >= $now} break
        incr added
    }
    puts [format "top eco: %s %s ps late at SS/FF, %s ps a chain buffer, %d added" $name \
        [join [lmap gap $gaps {format %.1f $gap}] /] [join [lmap step $steps {format %.1f $step}] /] $added]
    if {!$added} { return 0 }
    unset_dont_touch [get_cells [$driver getName]]
    unset_dont_touch [get_nets [[output_net $driver] getName]]
    lassign [$driver getLocation] x y
    set balance {}
    for {set count 0} {$count < $added} {incr count} {
        lappend balance [placed_buffer [[$sample getMaster] getName] -net [[output_net $driver] getName] \
            -location [list [um $x] [expr {[um $y] - 0.27 * ($count + 1)}]] \
            -buffer_name ${name}_balance -net_name ${name}_balance]
    }
    set held [concat [list $driver] $balance]
    set_dont_touch [get_cells [lmap buffer $held { $buffer getName }]]
    set_dont_touch [get_nets [lmap buffer $held { [output_net $buffer] getName }]]
    return $added
}

set core_root [chain_buffers {^core_clk_top\d+$}]
set core_chain [chain_buffers {^core_clk_top_delay\d+$}]
set config_chain [chain_buffers {^cfg_clk_top_delay\d+$}]
if {[llength $core_root] != 1 || ![llength $config_chain]} {
    error "top eco: no core_clk_top buffer or cfg_clk delay chain"
}
global_route -start_incremental

# Where the tree left the top's core_clk with no chain (the engine trunk was delayed instead), a
# first chain buffer goes in when the top's registers are early at both corners, and serves as
# the sample for the rest.
proc core_gaps {} {
    lmap corner {ss ff} { expr {[mean [lmap entry [engine_arrivals $corner] {lindex $entry 1}]] - [register_arrival core_clk $corner]} }
}
if {![llength $core_chain] && [tcl::mathfunc::min {*}[core_gaps]] > 5.0} {
    unset_dont_touch [get_cells [[lindex $core_root 0] getName]]
    unset_dont_touch [get_nets [[output_net [lindex $core_root 0]] getName]]
    lassign [[lindex $core_root 0] getLocation] x y
    set core_chain [list [placed_buffer BUFx4_ASAP7_75t_L -net [[output_net [lindex $core_root 0]] getName] \
        -location [list [um $x] [expr {[um $y] - 0.27}]] -buffer_name core_clk_top_delay -net_name core_clk_top_delay]]
    set_dont_touch [get_cells [lmap buffer [concat $core_root $core_chain] { $buffer getName }]]
    set_dont_touch [get_nets [lmap buffer [concat $core_root $core_chain] { [output_net $buffer] getName }]]
    detailed_placement
    estimate_parasitics -placement
    puts "top eco: first core_clk_top chain buffer added"
}
set added 0
if {[llength $core_chain]} {
    set added [balance_chain $core_root [lindex $core_chain 0] core_clk_top core_clk {core_gaps}]
}
if {$added} {
    detailed_placement
    estimate_parasitics -placement
}
# The cfg chain hangs from the cfg mux, whose output the first chain buffer drives the rest from.
set config_mux [[[lindex $config_chain 0] findITerm A] getNet]
set config_driver [[$config_mux getFirstOutput] getInst]
incr added [balance_chain $config_driver [lindex $config_chain 0] cfg_clk_top cfg_clk \
    {lmap corner {ss ff} { expr {[register_arrival core_clk $corner] - [register_arrival cfg_clk $corner]} }}]
detailed_placement
global_route -end_incremental
if {$added} {
    route_detail $reports/eco_drc_balance.rpt
    extract
    report_stage "balanced"
    report_clock_figures "balanced"
}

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
