set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# One corner per session: with several corners loaded, every view gets the slow corner's
# clock-to-output, which hides hold misses at the top.
foreach lib $::env(LAYOUT_LIBS) {
    read_liberty $lib
}
read_db $::env(IN)

# VIEW CONSTRAINTS
# The view counts the driving cell of the clock ports into every arc, so it is written from a
# copy of the engine's constraints without set_driving_cell. The top adds its own drivers.
set source [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $source]]
# Files that the constraints read beside themselves are read from the original's folder.
set text [string map [list {[file dirname [info script]]} [file dirname [file normalize $::env(SDC)]]] $text]
close $source
set left_out {{^\s*set_driving_cell\M}}
# A hardened block is timed at the top through this one view in every mode. With SCAN_ARCS=1
# scan_en is left free and the scan ports keep the arcs that shift needs, so the functional
# mode's case analysis of scan_en and its static bounds on the scan ports are left out as well.
if {[info exists ::env(SCAN_ARCS)] && $::env(SCAN_ARCS)} {
    lappend left_out {^\s*set_case_analysis\s+0\s+\[get_ports scan_en\]} \
        {^\s*set_max_delay\s.*\[get_ports scan_in\*\]} {^\s*set_max_delay\s.*\[get_ports scan_out\*\]} \
        {^\s*set_false_path -hold -from \[get_ports scan_in\*\]} {^\s*set_false_path -hold -to \[get_ports scan_out\*\]}
}
set kept {}
set found [lrepeat [llength $left_out] 0]
foreach line [split $text "\n"] {
    set match -1
    for {set i 0} {$i < [llength $left_out]} {incr i} {
        if {[regexp [lindex $left_out $i] $line]} { set match $i }
    }
    if {$match < 0} {
        lappend kept $line
        continue
    }
    lset found $match [expr {[lindex $found $match] + 1}]
    puts "engine abstract: left out: [string trim $line]"
}
foreach pattern $left_out count $found {
    if {$count == 0} { error "engine abstract: no line of $::env(SDC) matches $pattern" }
}
set view_sdc [file join $out_dir view_constraints_$corner.sdc]
set sink [open $view_sdc w]
puts $sink [join $kept "\n"]
close $sink

# Behind the tree (CLOCK_TREE=1) the port budgets count from the clock arrival at the
# registers, and the views carry the tree's latency.
set clock_tree [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]
if {$clock_tree} { set ::clock_tree_built 1 }
read_sdc $view_sdc
if {$clock_tree} { set_propagated_clock [all_clocks] }

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# CELLS
# Every master of the routed netlist must have a timing view at this corner.
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $missing $master]} continue
    set signals [lmap mterm [[$inst getMaster] getMTerms] { expr {[$mterm getSigType] eq "SIGNAL" ? 1 : 0} }]
    if {1 ni $signals} continue
    if {[get_lib_cells -quiet */$master] eq ""} { dict set missing $master 1 }
}
if {[dict size $missing]} { error "engine abstract: no $corner Liberty for [dict keys $missing]" }

# VIEWS
set cell [[ord::get_db_block] getName]
write_timing_model -library_name ${cell}_$corner -cell_name $cell [file join $out_dir ${cell}_$corner.lib]
if {[info exists ::env(WRITE_LEF)] && $::env(WRITE_LEF)} {
    write_abstract_lef -bloat_occupied_layers [file join $out_dir $cell.lef]
}
