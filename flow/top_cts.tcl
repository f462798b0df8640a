source flow/read_corners.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc port_mux {port} {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "B2"} { return [$iterm getInst] }
    }
    error "no clock mux behind $port"
}


proc centre_of {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}



source flow/top_clock.tcl

# CLOCK WIRES
# Clock wires are estimated as M5, as in the engine.
set_wire_rc -clock -layer M5

# CLOCK NETS
set core_mux [port_mux core_clk]
set config_mux [port_mux cfg_clk]
set core_net [output_net $core_mux]
set config_net [output_net $config_mux]

# CORE TRUNK
# core_clk passes the core clock mux beside its pin, so that the engines take scan_clk through
# the same trunk in shift, and is buffered there. It then runs on M6 and M7 to one buffer
# between each pair of engine pins, a quarter of the die from each side, and from there to one
# buffer above each engine pin. The top's own registers hang from a buffer of their own beside
# the root buffer.
set trunk_root_cell BUFx16f_ASAP7_75t_L
set trunk_split_cell BUFx12f_ASAP7_75t_L
set trunk_leaf_cell BUFx8_ASAP7_75t_L
set strip_floor [um [[[$block findInst u_engine0] getBBox] yMax]]
set split_y [expr {$strip_floor + 1.5}]
lassign [centre_of [$block findBTerm core_clk]] pin_x pin_y
set pin_x [um $pin_x]
set pin_y [um $pin_y]

# CLOCK MUXES
# Both of the top's clock muxes stand beside the core_clk pin, where the placement stage put
# them, so that scan_clk reaches them at the same time in shift. cfg_clk is carried there from
# its pin on the west edge by two buffers.

set top_sinks {}
foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal] && ![string match u_engine* [[$iterm getInst] getName]]} {
        lappend top_sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
set root [placed_buffer $trunk_root_cell -net [$core_net getName] -location [list [expr {$pin_x + 2.0}] [expr {$pin_y - 6.0}]] \
    -buffer_name core_clk_root -net_name core_clk_trunk]
set trunk_buffers [list $root]
set top_root [placed_buffer $trunk_split_cell -load_pins $top_sinks -location [list [expr {$pin_x + 2.0}] [expr {$pin_y - 9.0}]] \
    -buffer_name core_clk_top -net_name core_clk_top_tree]

# CLOCK GATES AND UNGATED REGISTERS
# The top's gates are placed by the shared script. The registers that no gate holds hang from
# buffers of their own, each at the centre of its group, so that they form branches to balance
# like the gates.
source flow/clock_gates.tcl
place_clock_gates $block
set free_sinks {}
foreach iterm [[output_net $top_root] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lappend free_sinks $iterm
}
# They span the whole strip, so they are split by region like a large gate.
set free_roots {}
foreach part [split_sinks $free_sinks 120] {
    lassign [centre_of_sinks $part] free_x free_y
    lappend free_roots [placed_buffer BUFx4_ASAP7_75t_L -load_pins [get_pins [lmap iterm $part { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]] \
        -location [list [um $free_x] [um $free_y]] -buffer_name core_clk_ungated -net_name core_clk_ungated]
}

set engine_x {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend engine_x [um [lindex [centre_of [[$block findInst u_engine$lane] findITerm core_clk]] 0]]
}
foreach side {west east} first {0 2} {
    set x [expr {([lindex $engine_x $first] + [lindex $engine_x [expr {$first + 1}]]) / 2.0}]
    set pins [list u_engine$first/core_clk u_engine[expr {$first + 1}]/core_clk]
    lappend trunk_buffers [placed_buffer $trunk_split_cell -load_pins [get_pins $pins] \
        -location [list $x $split_y] -buffer_name core_clk_$side -net_name core_clk_$side]
}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend trunk_buffers [placed_buffer $trunk_leaf_cell -load_pins [get_pins u_engine$lane/core_clk] \
        -location [list [lindex $engine_x $lane] $split_y] -buffer_name core_clk_engine$lane -net_name core_clk_engine$lane]
}

lassign [centre_of [$block findBTerm cfg_clk]] config_x config_y
set config_x [um $config_x]
set config_y [um $config_y]
lappend trunk_buffers [placed_buffer $trunk_root_cell -net cfg_clk -location [list [expr {$config_x + 2.0}] $config_y] \
    -buffer_name cfg_clk_root -net_name cfg_clk_trunk]
lappend trunk_buffers [placed_buffer $trunk_root_cell -load_pins [get_pins [$config_mux getName]/B2] \
    -location [list [expr {($config_x + $pin_x) / 2.0}] [expr {($config_y + $pin_y - 6.0) / 2.0}]] \
    -buffer_name cfg_clk_middle -net_name cfg_clk_middle]

set trunk_nets [concat [list $core_net] [lmap buffer $trunk_buffers { output_net $buffer }]]
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers M6-M7 [get_nets [lmap net $trunk_nets { $net getName }]]
set_dont_touch [get_cells [lmap buffer $trunk_buffers { $buffer getName }]]
detailed_placement
foreach buffer $trunk_buffers {
    lassign [$buffer getLocation] x y
    puts [format "top cts: %s %s at %.2f %.2f" [$buffer getName] [[$buffer getMaster] getName] [um $x] [um $y]]
    $buffer setPlacementStatus FIRM
}

# TREES
# LVT buffers only, one tree below the top's core_clk buffer and one below the cfg_clk mux. The
# lane clocks stop at the lane clock muxes that the floorplan placed, and scan_clk reaches the
# registers through the same muxes in shift.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set core_tree [output_net $top_root]
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$core_tree getName] [$config_net getName] {*}[lmap free_root $free_roots { [output_net $free_root] getName }] {*}[gated_clock_nets $block]] \
    -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 -apply_ndr none {*}$::env(CTS_ARGS)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures "tree"

# GATED BRANCHES
# Only the core_clk gates are balanced, and a gate behind another gate (a reorder macro's) counts
# with its parent's branch. The one cfg_clk gate holds 32 configuration bits at
# half the core rate, whose paths the tree repair times like any other.
set core_branches $free_roots
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] { get_full_name $clock }]
    if {"core_clk" in $clocks && ![gate_is_nested $inst]} { lappend core_branches $inst }
}
puts "top cts: [balance_branches $core_branches] delay buffers ahead of the gated branches"
report_clock_figures "branches"

# DELAY TO THE ENGINES
# The top's registers would see core_clk long before the engines' registers, whose insertion
# is the trunk plus the engine's own tree as its view gives it. A chain of buffers after the
# top's core_clk buffer delays the whole top tree to the engines' mean arrival, and one after
# the cfg mux brings cfg_clk to the same time, so that core and cfg registers exchange data
# unskewed. The chains sit after the muxes so that scan_clk sees the same delay in shift.
# A buffer scales less from FF to SS than the engine's wire-heavy tree, so no chain length
# balances both corners: a chain takes the length that leaves the smaller of the two gaps'
# larger magnitude.
set chain_cell BUFx4_ASAP7_75t_L

proc worst_gap {gaps} { tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }] }

proc lengthen_chain {driver name target_proc {cell ""}} {
    global chain_cell
    if {$cell eq ""} { set cell $chain_cell }
    set chain {}
    lassign [$driver getLocation] x y
    set steps {}
    while {1} {
        set gaps [uplevel #0 $target_proc]
        if {[llength $steps]} {
            if {[tcl::mathfunc::min {*}$steps] <= 0} { error "top cts: $name chain buffer adds no delay" }
            set next [lmap gap $gaps step $steps { expr {$gap - $step} }]
            if {[worst_gap $next] >= [worst_gap $gaps]} break
        } elseif {[tcl::mathfunc::min {*}$gaps] < 5.0} {
            break
        }
        if {[llength $chain] >= 40} { error "top cts: $name chain needs over 40 buffers, [join $gaps /] ps short" }
        set buffer [placed_buffer $cell -net [[output_net $driver] getName] \
            -location [list [um [expr {$x + ([llength $chain] % 8) * [dbu 1.0]}]] [um [expr {$y - ([llength $chain] / 8) * [dbu 0.27]}]]] \
            -buffer_name ${name}_delay -net_name ${name}_delay]
        lappend chain $buffer
        detailed_placement
        estimate_parasitics -placement
        set steps [lmap gap $gaps after [uplevel #0 $target_proc] { expr {$gap - $after} }]
        puts [format "top cts: %s chain %d buffers, %s ps short at SS/FF before the last, %s ps a buffer" \
            $name [llength $chain] [join [lmap gap $gaps {format %.1f $gap}] /] [join [lmap step $steps {format %.1f $step}] /]]
    }
    return $chain
}

# EAST AND WEST ENGINES
# The core_clk pin lies east of the die's centre, so the trunk to the east split buffer is the
# shorter, and engines 2 and 3 saw core_clk about 12 ps before engines 0 and 1 at SS and 10 ps
# at FF. Their macros were then the hierarchy's earliest core_clk sinks. A buffer ahead of the
# east split buffer, beside it, and a chain behind it where that is not enough, even the halves.
proc half_gap {corner} {
    set pins [lmap entry [engine_arrivals $corner] {lindex $entry 0}]
    expr {([lindex $pins 0] + [lindex $pins 1] - [lindex $pins 2] - [lindex $pins 3]) / 2.0}
}
set east [lindex $trunk_buffers 2]
lassign [$east getLocation] east_x east_y
unset_dont_touch [get_cells [$east getName]]
set east_feed [placed_buffer BUFx12f_ASAP7_75t_L -load_pins [get_pins [$east getName]/A] \
    -location [list [um [expr {$east_x + [dbu 3.0]}]] [um $east_y]] -buffer_name core_clk_east_feed -net_name core_clk_east_feed]
set_dont_touch [get_cells [$east getName]]
detailed_placement
estimate_parasitics -placement
puts [format "top cts: east feed buffer, engine halves %.1f/%.1f ps apart at SS/FF" [half_gap ss] [half_gap ff]]
set east_chain [concat [list $east_feed] [lengthen_chain $east_feed core_clk_east {list [half_gap ss] [half_gap ff]} BUFx12f_ASAP7_75t_L]]

proc engine_gap {corner} {
    expr {[mean [lmap entry [engine_arrivals $corner] {lindex $entry 1}]] - [register_arrival core_clk $corner]}
}
set core_chain [lengthen_chain $top_root core_clk_top {list [engine_gap ss] [engine_gap ff]}]

# The gated branches can leave the top's registers later than the engines' instead. The engine
# trunk then gets a buffer of its own after the root, ahead of the two split buffers, and a chain
# behind it.
set engine_chain {}
if {[engine_gap ss] < -5.0 && [engine_gap ff] < -5.0} {
    set west [$block findInst [lindex [lmap buffer $trunk_buffers { $buffer getName }] 1]]
    set east [$block findInst [lindex [lmap buffer $trunk_buffers { $buffer getName }] 2]]
    lassign [$root getLocation] root_x root_y
    unset_dont_touch [get_cells [list [$west getName] [$east getName]]]
    set engine_root [placed_buffer BUFx12f_ASAP7_75t_L -load_pins [get_pins [list [$west getName]/A [$east getName]/A]] \
        -location [list [um $root_x] [um [expr {$root_y - [dbu 3.0]}]]] -buffer_name core_clk_engines -net_name core_clk_engines]
    set_dont_touch [get_cells [list [$west getName] [$east getName]]]
    set engine_chain [concat [list $engine_root] [lengthen_chain $engine_root core_clk_engines {list [expr {-[engine_gap ss]}] [expr {-[engine_gap ff]}]} BUFx12f_ASAP7_75t_L]]
    if {![llength $core_chain]} {
        set core_chain [lengthen_chain $top_root core_clk_top {list [engine_gap ss] [engine_gap ff]}]
    }
}
set config_chain [lengthen_chain $config_mux cfg_clk_top \
    {lmap corner {ss ff} {expr {[register_arrival core_clk $corner] - [register_arrival cfg_clk $corner]}}}]
set_dont_touch [get_cells [lmap buffer [concat [list $top_root] $free_roots $east_chain $core_chain $engine_chain $config_chain] { $buffer getName }]]
puts "top cts: [llength $east_chain] buffers delay the east engines, [llength $core_chain] core_clk at the top, [llength $engine_chain] the engine trunk, [llength $config_chain] cfg_clk"
report_clock_figures "balanced"

source flow/tree_repair.tcl

# REPORTS
estimate_parasitics -placement
report_stage "cts"
report_clock_figures "cts"
foreach corner {ss ff} {
    puts "clock latency at $corner"
    report_clock_latency -corner $corner -include_internal_latency
    report_clock_skew -corner $corner -include_internal_latency
}
report_design_area
report_checks -path_delay max -group_path_count 5 -format end -corner ss
report_checks -path_delay min -group_path_count 5 -format end -corner ff
report_checks -path_delay max -corner ss -fields {slew cap fanout}

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
