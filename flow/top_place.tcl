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

# SCAN CLOCK TO THE CLOCK MUXES
# scan_clk enters at the east end of the north edge, and the core and cfg clock muxes stand
# beside the core_clk pin in its middle. Left to repair, the net to them was a chain of slew and
# rebuffer cells placed for where the muxes stood before the tree stage moved them, and its
# delay moved by 21 ps at SS and 11 ps at FF between layouts. In capture that moved every
# engine's core registers against its lane registers, until no lane chain of the capture ECO
# fitted both corners. The muxes are placed here, and buffers of our own carry scan_clk along the
# edge to them and to the lane branch, kept out of repair.
proc dbu {microns} { ord::microns_to_dbu $microns }
proc pin_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [pin_centre core_clk] core_x core_y
lassign [pin_centre scan_clk] scan_x scan_y
set clock_muxes {u_core_clock_mux.u_mux u_cfg_clock_mux.u_mux}
foreach name $clock_muxes offset {2.0 -2.0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan clock to the muxes: no instance $name" }
    $inst setLocation [dbu [expr {$core_x + $offset}]] [dbu [expr {$core_y - 3.0}]]
    $inst setPlacementStatus PLACED
}
proc buffers_behind {iterm} {
    set found {}
    while {1} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $found }
        lappend found [$driver getName]
        set iterm [$driver findITerm A]
    }
}
set placement_buffers [lsort -unique [concat {*}[lmap name $clock_muxes { buffers_behind [[$block findInst $name] findITerm A2] }]]]
if {[llength $placement_buffers]} { remove_buffers {*}$placement_buffers }
puts "scan clock to the muxes: [llength $placement_buffers] buffers of timing-driven placement removed"
set muxes_feed [insert_buffer -buffer_cell $branch_cell -load_pins [lmap name $clock_muxes { get_pins $name/A2 }] \
    -location [list [expr {$core_x + 6.0}] [expr {$core_y - 3.0}]] -buffer_name scan_clk_muxes -net_name scan_clk_muxes]
set edge_middle [insert_buffer -buffer_cell $branch_cell -load_pins [get_pins [get_full_name $muxes_feed]/A] \
    -location [list [expr {($core_x + $scan_x) / 2.0}] [expr {$scan_y - 3.0}]] -buffer_name scan_clk_edge -net_name scan_clk_edge]
unset_dont_touch $root
set entry [insert_buffer -buffer_cell $branch_cell \
    -load_pins [list [get_pins [get_full_name $edge_middle]/A] [get_pins [get_full_name $root]/A]] \
    -location [list [expr {$scan_x - 3.0}] [expr {$scan_y - 3.0}]] -buffer_name scan_clk_entry -net_name scan_clk_entry]
set edge_branch [list $entry $edge_middle $muxes_feed]
set_dont_touch [concat $root $edge_branch]
set_dont_touch [concat [get_nets scan_clk] [lmap buffer $edge_branch { get_nets -of_objects [get_pins [get_full_name $buffer]/Y] }]]
puts "scan clock to the muxes: [llength $edge_branch] buffers, [join [lmap buffer $edge_branch { get_full_name $buffer }] {, }]"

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
