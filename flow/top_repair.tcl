# REPAIR AND ROUTING STEPS
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports [file dirname $::env(OUT)]
set spef [file rootname $::env(OUT)].spef
set hold_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}

# A functional round runs where setup misses, hold has under 2 ps in hand at either corner, or
# a pin is over its slew or load limit: hold at FF ends within a picosecond of zero on some
# routes, and the sign-off's own extraction need not agree with this one to the picosecond. The
# routed wires of test_mode once took the slew at an engine pin over its limit.
# The mode pins are constant under the SDC, and the timer then leaves the slew of their nets
# unchecked, although a limit still holds there (test_mode reached an engine pin at 0.28 ns
# against 0.20 ns). Their case analysis is lifted while these nets are counted and repaired.
proc electrical_misses {} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    return $count
}

proc repair_electrical {} {
    unset_case_analysis [get_ports {test_mode scan_en}]
    repair_design
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

proc misses {} {
    expr {[sta::worst_slack -corner ss -max] < 0 || [sta::worst_slack -corner ss -min] < $::hold_target
        || [sta::worst_slack -corner ff -min] < $::hold_target || [electrical_misses] > 0}
}

proc repair_hold {margin} {
    global hold_cells
    unset_dont_use $hold_cells
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $margin
    set_case_analysis 0 [get_ports scan_en]
    set_dont_use $hold_cells
}

proc repair_setup {} {
    global repair_only_cells
    unset_dont_use $repair_only_cells
    repair_timing -setup -setup_margin 5 -skip_buffer_removal
    set_dont_use $repair_only_cells
}

proc route_detail {report} {
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer $::top_top_layer -verbose 1
}

# The database is written before every extraction, which drops the router's patches.
proc extract {} {
    write_db $::env(OUT)
    write_def [file rootname $::env(OUT)].def
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::spef
    read_spef -corner ss $::spef
    read_spef -corner ff $::spef
}

# CLOCK TREES
# No repair after the tree touches its nets. The trunk's nets are not marked as clock nets, and
# a repair of slew on global routes once put a small buffer into the west trunk (73 ps), which
# made engines 0 and 1 late by 58 ps against engines 2 and 3.
set tree_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {[$net getSigType] eq "CLOCK" || ($rule ne "NULL" && [$rule getName] eq "clock_trunk")} {
        lappend tree_nets [$net getName]
    }
}
set_dont_touch [get_nets $tree_nets]
puts "top repair: [llength $tree_nets] tree nets held"

# LAYERS
# Signals on M2 to M7; M1 holds the cell pins and rails, M8 and M9 the power mesh. Tree nets
# that reach no register stay on M4 and above, and the core_clk trunk, which has its own rule,
# keeps to M6 and M7.
set_routing_layers -signal M2-$top_top_layer -clock M4-$top_top_layer
set trunk_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} { lappend trunk_nets [$net getName] }
}
puts "top route: [llength $trunk_nets] trunk nets on M6 and M7"
set_net_routing -layers M6-$top_top_layer [get_nets $trunk_nets]
set_global_routing_layer_adjustment M2-$top_top_layer 0.25

