# Both levels' netlists, linked at the top, with each engine instance's parasitics read from the
# engine's own SPEF.
require_files {*}$::env(NETLISTS) $::env(SPEF) $::env(SDC) {*}$::env(CORNER_LIBS)
if {[info exists ::env(BLOCK_SPEF)]} { require_files $::env(BLOCK_SPEF) }

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $::env(LEVEL)

# PARASITICS
# Read before the constraints, so that the reference registers are found on the extracted
# tree, and again after them, since the port loads that the constraints set are timed
# correctly only once the SPEF is read after them.
proc read_parasitics {} {
    read_spef $::env(SPEF)
    if {[info exists ::env(BLOCK_SPEF)]} {
        foreach instance $::env(BLOCK_INSTANCES) {
            if {[llength [get_cells -quiet $instance]] != 1} { error "missing instance $instance" }
            read_spef -path $instance $::env(BLOCK_SPEF)
        }
    }
}
read_parasitics

# PORT REFERENCE
# The port budgets count from the mean clock arrival at the top's own registers, the reference
# that the top's constraints find with the engines as blocks. Flat, the engines' registers
# would join that mean, so the top's constraints are read with this procedure in place of the
# sign-off's at_mean_arrival. It takes the register nearest the mean of the top's registers,
# each at the midpoint of its early and late arrival, as at_mean_arrival does at one corner.
proc top_register_reference {clock} {
    foreach other [all_clocks] { set_propagated_clock $other }
    set arrivals {}
    set block_pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set block [lmap pattern $::block_patterns { if {[string match $pattern $name]} { set pattern } else continue }]
        if {[llength $block]} {
            dict lappend block_pins [lindex $block 0] $pin
            continue
        }
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
            dict set arrivals $name [list $pin [expr {($early + $late) / 2.0}]]
        }
    }
    if {![dict size $arrivals]} { error "top register reference: no register of the top on $clock" }
    set mean [expr {[tcl::mathop::+ {*}[lmap {name entry} $arrivals { lindex $entry 1 }]] / [dict size $arrivals]}]
    set ranked [lsort -real -index 0 [lmap {name entry} $arrivals { list [expr {abs([lindex $entry 1] - $mean)}] $name }]]
    set reference [lindex $ranked 0 1]
    puts [format "flat reference %s: %s of %d top registers, mean %.1f ps" $clock $reference [dict size $arrivals] $mean]
    # The engines' registers are reported beside it, to show the tree's balance across the hierarchy.
    dict for {pattern pins} $block_pins {
        set times {}
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -digits 6 $pin]
            if {[regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
                lappend times [expr {($early + $late) / 2.0}]
            }
        }
        if {[llength $times]} {
            puts [format "flat engine registers %s %s: %d, mean %.1f ps, %+.1f ps from the reference mean" $clock \
                [string trimright $pattern /*] [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]]
        }
    }
    list -clock $clock -reference_pin [lindex [dict get $arrivals $reference] 0]
}

set ::clock_tree_built 1
set sdc $::env(SDC)
if {[info exists ::env(BLOCK_INSTANCES)]} {
    set ::block_patterns [lmap instance $::env(BLOCK_INSTANCES) { string cat $instance /* }]
    set source [open $sdc]
    set text [string map [list {[file dirname [info script]]} [file dirname [file normalize $sdc]]] [read $source]]
    close $source
    if {[string first {[at_mean_arrival } $text] < 0} { error "flat timing: $sdc takes no reference from at_mean_arrival" }
    set sdc [file join $::env(OWN_FOLDER) [file tail $sdc]]
    set sink [open $sdc w]
    puts $sink [string map {{[at_mean_arrival } {[top_register_reference }} $text]
    close $sink
}
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics
