source flow/read_corners.tcl
source flow/top_repair.tcl
source flow/top_clock.tcl

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A miss counts against the room that the core registers' spread leaves at its corner, which is
# narrower at FF than at SS.
proc worst_share {gaps rooms} {
    tcl::mathfunc::max {*}[lmap gap $gaps room $rooms { expr {abs($gap) / max($room, 1.0)} }]
}

# DELAYS
# Each lane's scan_clk branch takes the delay that best centres engine K's lane registers in the
# spread of its core registers, measured flat on the released layouts at SS and FF, with the
# room that the spread leaves on either side.
proc read_delays {path} {
    set delays {}
    set f [open $path]
    foreach line [split [string trim [read $f]] \n] {
        if {![regexp {^u_engine([0-9]+) ([-0-9.]+) ([-0-9.]+)$} $line -> lane delay room]} { error "capture eco: unparsed line in $path: $line" }
        dict set delays $lane [list $delay $room]
    }
    close $f
    if {[dict size $delays] != 4} { error "capture eco: $path gives [dict size $delays] lanes" }
    return $delays
}
set delays_ss [read_delays $::env(DELAYS_SS)]
set delays_ff [read_delays $::env(DELAYS_FF)]

# The chains are sized on estimated wires, both before and after, so that only the difference
# that they make counts.
proc lane_arrival {lane corner} {
    pin_arrival [get_pins u_engine$lane/lane_clk] $corner scan_clk
}
estimate_parasitics -placement
foreach lane {0 1 2 3} {
    foreach corner {ss ff} {
        set start($lane,$corner) [lane_arrival $lane $corner]
    }
}

# ROOM FOR THE CHAINS
# Fill is taken out of the lane buffers' fence on both sides of each lane mux, and every cell
# that the design already has is locked, so that only the chains are placed.
set chain_cell BUFx4_ASAP7_75t_L
set window 8.0
set fence_top [dbu 5.13]
set removed 0
foreach lane {0 1 2 3} {
    set mux [$block findInst "g_lane_clock\[$lane\].u_lane_clock_mux.u_mux"]
    if {$mux eq "NULL"} { error "capture eco: no lane $lane clock mux" }
    lassign [centre_of $mux] mux_x mux_y
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        if {$y < $fence_top && abs($x - $mux_x) < [dbu $window]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "capture eco: $removed fill cells taken out around the lane muxes"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# DELAY CHAINS
# Buffers go in one at a time between the scan_clk branch and the mux, in the mux's fence, for
# as long as one more buffer of the chain's mean delay would lower the larger of the SS and FF
# misses, each counted against its room. The buffers sit on alternate sides of the mux and their
# delays alternate by about 5 ps, so the last one alone predicts the next badly.
proc lane_gaps {lane} {
    lmap corner {ss ff} target [list [lindex [dict get $::delays_ss $lane] 0] [lindex [dict get $::delays_ff $lane] 0]] {
        expr {$target - ([lane_arrival $lane $corner] - $::start($lane,$corner))}
    }
}
proc lane_rooms {lane} {
    list [lindex [dict get $::delays_ss $lane] 1] [lindex [dict get $::delays_ff $lane] 1]
}
global_route -start_incremental
set changed_nets {}
set added {}
foreach lane {0 1 2 3} {
    set mux_name "g_lane_clock\[$lane\].u_lane_clock_mux.u_mux"
    set mux [$block findInst $mux_name]
    set group [$mux getGroup]
    unset_dont_touch [get_cells $mux_name]
    set branch_net [[$mux findITerm A2] getNet]
    unset_dont_touch [get_nets [$branch_net getName]]
    lassign [centre_of $mux] mux_x mux_y
    lappend changed_nets $branch_net
    set chain {}
    set gaps [lane_gaps $lane]
    set steps {}
    set rooms [lane_rooms $lane]
    set first_gaps $gaps
    set mean_steps {}
    while {![llength $steps] || [worst_share [lmap gap $gaps step $mean_steps { expr {$gap - $step} }] $rooms] < [worst_share $gaps $rooms]} {
        if {[llength $chain] >= 40} { error "capture eco: lane $lane chain needs over 40 buffers" }
        set load [expr {[llength $chain] ? "[lindex $chain end]/A" : "$mux_name/A2"}]
        set index [llength $chain]
        set x [expr {[um $mux_x] + ($index % 2 ? -1 : 1) * (3.0 + ($index / 2 % 4) * 1.0)}]
        set y [expr {0.27 * (2 + $index / 8)}]
        set buffer [placed_buffer $chain_cell -load_pins [get_pins $load] -location [list $x $y] \
            -buffer_name scan_clk_lane${lane}_delay -net_name scan_clk_lane${lane}_delay]
        if {$group ne "NULL"} { $group addInst $buffer }
        lappend chain [$buffer getName]
        estimate_parasitics -placement
        set after [lane_gaps $lane]
        set steps [lmap gap $gaps now $after { expr {$gap - $now} }]
        set gaps $after
        set mean_steps [lmap first $first_gaps now $gaps { expr {($first - $now) / [llength $chain]} }]
        puts [format "capture eco: lane %d, %d buffers, %s ps short of the centre at SS/FF, %s ps a buffer" $lane \
            [llength $chain] [join [lmap gap $gaps {format %.1f $gap}] /] [join [lmap step $steps {format %.1f $step}] /]]
        if {[tcl::mathfunc::min {*}$steps] <= 0} { error "capture eco: a lane $lane chain buffer adds no delay" }
    }
    puts [format "capture eco: lane %d chain of %d %s, %s ps short of the centre at SS/FF" $lane [llength $chain] $chain_cell \
        [join [lmap gap $gaps {format %.1f $gap}] /]]
    lappend added {*}$chain
    set_dont_touch [get_cells $mux_name]
    set_dont_touch [get_nets [$branch_net getName]]
}
set_dont_touch [get_cells $added]

# PLACEMENT AND ROUTING
# Only the chains are legalized. The branch nets that lost their mux pin and the chains' own
# nets are routed again.
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { lappend changed_nets [$iterm getNet] }
    }
}
foreach net [lsort -unique $changed_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
route_detail [file dirname $::env(OUT)]/capture_eco_drc.rpt
check_placement -verbose
puts "capture eco: [llength $added] buffers added, [llength [lsort -unique $changed_nets]] nets routed again"

write_db $::env(OUT)
