source flow/read_corners.tcl
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] drives nothing"
}

proc centre_of {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK WIRES
# Clock wires are estimated as M5, since the platform's clock value is well above M5's resistance.
set_wire_rc -clock -layer M5

# LANE ROOT
# A buffer next to the lane_clk pin drives the lane tree, so that the tree starts at the south
# edge beside its capture flops.
set lane_port_net [[$block findBTerm lane_clk] getNet]
lassign [centre_of [$block findBTerm lane_clk]] pin_x pin_y
set lane_buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [$lane_port_net getName] \
    -location [list [ord::dbu_to_microns $pin_x] [expr {[ord::dbu_to_microns $pin_y] + 2.0}]] \
    -buffer_name lane_clk_root_buffer -net_name lane_clk_root]
set lane_root [output_net [$block findInst [get_full_name $lane_buffer]]]

# MACRO CLOCK PINS
# The SRAM clock pins are taken off the clock before the tree is built and joined to the register
# tree afterwards, so that the tree builder does not put them on a separate, earlier macro tree.
set core_net [[$block findBTerm core_clk] getNet]
set macro_clock_pins {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_clock_pins $iterm }
}
foreach iterm $macro_clock_pins {
    $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off [$core_net getName]"

# CORE TRUNK
# Three buffers carry core_clk from its north pin to the engine's centre, where the tree begins:
# one beside the pin, one halfway and one at the centre. The trunk is routed at double width and
# spacing.
set trunk_cell BUFx16f_ASAP7_75t_L
lassign [centre_of [$block findBTerm core_clk]] pin_x pin_y
set pin_x [ord::dbu_to_microns $pin_x]
set pin_y [expr {[ord::dbu_to_microns $pin_y] - 2.0}]
set centre_x [expr {$engine_width / 2.0}]
set centre_y [expr {$engine_height / 2.0}]
set middle_x [expr {($pin_x + $centre_x) / 2.0}]
set middle_y [expr {($pin_y + $centre_y) / 2.0}]

set root_buffer [insert_buffer -buffer_cell $trunk_cell -net [$core_net getName] \
    -location [list $centre_x $centre_y] -buffer_name core_clk_trunk_centre -net_name core_clk_root]
set middle_buffer [insert_buffer -buffer_cell $trunk_cell -net [$core_net getName] \
    -location [list $middle_x $middle_y] -buffer_name core_clk_trunk_middle -net_name core_clk_trunk]
set pin_buffer [insert_buffer -buffer_cell $trunk_cell -net [$core_net getName] \
    -location [list $pin_x $pin_y] -buffer_name core_clk_trunk_pin -net_name core_clk_pin]
set trunk_buffers [lmap buffer [list $root_buffer $middle_buffer $pin_buffer] { $block findInst [get_full_name $buffer] }]
set core_root [output_net [lindex $trunk_buffers 0]]
set trunk_nets [list [output_net [lindex $trunk_buffers 2]] [output_net [lindex $trunk_buffers 1]]]

create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells [lmap buffer [list $root_buffer $middle_buffer $pin_buffer] { get_full_name $buffer }]]
detailed_placement

# TREES
# LVT buffers only. The lane tree is the lane root buffer's net, which reaches the capture flops
# and the FIFO's write side and nothing else.
set lane_sinks [lmap iterm [$lane_root getITerms] { [$iterm getInst] getName }]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$core_root getName] [$lane_root getName]] \
    -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 -apply_ndr none {*}$::env(CTS_ARGS)

# MACRO CLOCK BUFFERS
# Each macro gets a buffer of its own for its one or two clock pins (25 fF each), driven from the
# net above the nearest register leaf, so that it is clocked at the registers' latency without
# slowing their leaf.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $lane_sinks} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set leaves [[$driver getInst] getName] [centre_of $driver]
}

set macro_pins {}
foreach iterm $macro_clock_pins {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
dict for {macro iterms} $macro_pins {
    lassign [centre_of [lindex $iterms 0]] x y
    set best ""
    set best_distance inf
    dict for {name place} $leaves {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set leaf [$block findInst $best]
    set parent [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer_master core_clk_macro_buffer_$count]
    set net [odb::dbNet_create $block core_clk_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    puts "cts: $macro on [$buffer getName], beside leaf $best under [$parent getName]"
    incr count
}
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
