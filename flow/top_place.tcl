source flow/read_design.tcl

# GLOBAL PLACEMENT
# The engines and SRAMs are fixed, and the lane buffers with them.
global_placement -timing_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# The lockup latches come in after the grid was connected.
global_connect

# SCAN CLOCK TO THE LANE MUXES
# The lane clock muxes take scan_clk through a branch of our own: a buffer above the channel
# between engines 2 and 3 drives a wire down the channel to a buffer in the lane strip, which
# feeds the muxes of engines 2 and 3 and a buffer in the strip under each channel further west.
# Left to the repair of a long data net, the branch was a chain of up to 15 slew buffers whose
# delay moved by 250 ps between layouts, and it could bring the lane registers after their core
# registers in capture, which the capture ECO's delay chains cannot undo. The branch is kept out
# of repair.
set block [ord::get_db_block]
set branch_cell BUFx12f_ASAP7_75t_L
proc um {dbu} { ord::dbu_to_microns $dbu }
proc box_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "scan clock branch: no instance $name" }
    return [$inst getBBox]
}
proc channel_x {left right} {
    expr {([um [[box_of $left] xMax]] + [um [[box_of $right] xMin]]) / 2.0}
}
set muxes [lmap lane {0 1 2 3} { set name "g_lane_clock\[$lane\].u_lane_clock_mux.u_mux" }]
set strip_y [um [[box_of [lindex $muxes 0]] yMin]]
set above_y [expr {[um [[box_of u_engine3] yMax]] + 1.0}]
proc scan_pin {mux} { get_pins "$mux/A2" }
unset_dont_touch [get_cells $muxes]
set west [insert_buffer -buffer_cell $branch_cell -load_pins [scan_pin [lindex $muxes 0]] \
    -location [list [channel_x u_engine0 u_engine1] $strip_y] -buffer_name scan_clk_lanes_west -net_name scan_clk_lanes_west]
set middle [insert_buffer -buffer_cell $branch_cell -load_pins [list [scan_pin [lindex $muxes 1]] [get_pins [get_full_name $west]/A]] \
    -location [list [channel_x u_engine1 u_engine2] $strip_y] -buffer_name scan_clk_lanes_middle -net_name scan_clk_lanes_middle]
set east [insert_buffer -buffer_cell $branch_cell \
    -load_pins [list [scan_pin [lindex $muxes 2]] [scan_pin [lindex $muxes 3]] [get_pins [get_full_name $middle]/A]] \
    -location [list [channel_x u_engine2 u_engine3] $strip_y] -buffer_name scan_clk_lanes_east -net_name scan_clk_lanes_east]
set root [insert_buffer -buffer_cell $branch_cell -load_pins [get_pins [get_full_name $east]/A] \
    -location [list [channel_x u_engine2 u_engine3] $above_y] -buffer_name scan_clk_lanes -net_name scan_clk_lanes]
set branch [list $root $east $middle $west]
set group [[$block findInst [lindex $muxes 0]] getGroup]
if {$group ne "NULL"} {
    foreach buffer [list $east $middle $west] { $group addInst [$block findInst [get_full_name $buffer]] }
}
set_dont_touch [concat [get_cells $muxes] $branch]
set_dont_touch [lmap buffer $branch { get_nets -of_objects [get_pins [get_full_name $buffer]/Y] }]
puts "scan clock branch: [llength $branch] buffers, [join [lmap buffer $branch { get_full_name $buffer }] {, }]"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format end

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
