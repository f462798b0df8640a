source flow/check_common.tcl
source flow/read_flat.tcl
set corner $::env(CORNER)

# ARRIVALS
# Early and late arrival of the rising scan_clk edge at a pin, counted from the scan_clk port.
proc edge_arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "capture clocks: no rising scan_clk arrival at [get_full_name $pin]"
    }
    list $early $late
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Register and macro clock pins behind a block's clock pin, found by walking its tree through
# buffers, inverters and clock gates.
proc sinks_of {pin} {
    set sinks {}
    set nets [get_nets $pin]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_property [get_cells -of_objects $load] ref_name]
            if {[regexp {^(BUF|HB|INV|ICG)} $cell]} {
                foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                    lappend nets [get_nets -of_objects $output]
                }
            } elseif {[get_property $load is_clock]} {
                lappend sinks $load
            }
        }
    }
    if {![llength $sinks]} { error "capture clocks: no clock sinks behind $pin" }
    return $sinks
}

# ENGINES
# In test mode each engine takes scan_clk at both clock pins. Its lane registers must take the
# edge within the spread of its core registers, so that a lane FIFO word meets its core readers
# as it does inside one tree.
set early_latency {}
set late_latency {}
set delays {}
foreach instance $::env(BLOCK_INSTANCES) {
    lassign [edge_arrivals [get_pins $instance/core_clk]] core_pin_early core_pin_late
    lassign [edge_arrivals [get_pins $instance/lane_clk]] lane_pin_early lane_pin_late
    lappend early_latency [expr {$lane_pin_early - $core_pin_late}]
    lappend late_latency [expr {$lane_pin_late - $core_pin_early}]
    puts [format "capture pins %s %s: core_clk %.1f to %.1f ps, lane_clk %.1f to %.1f ps" $instance $corner \
        $core_pin_early $core_pin_late $lane_pin_early $lane_pin_late]

    set core [lmap pin [sinks_of $instance/core_clk] { lindex [edge_arrivals $pin] 1 }]
    set lane [lmap pin [sinks_of $instance/lane_clk] { lindex [edge_arrivals $pin] 1 }]
    set core_first [tcl::mathfunc::min {*}$core]
    set core_last [tcl::mathfunc::max {*}$core]
    set lane_first [tcl::mathfunc::min {*}$lane]
    set lane_last [tcl::mathfunc::max {*}$lane]
    puts [format "capture sinks %s %s: %d core from %.1f to %.1f ps, %d lane from %.1f to %.1f ps, lane mean %+.1f ps from core mean" \
        $instance $corner [llength $core] $core_first $core_last [llength $lane] $lane_first $lane_last \
        [expr {[mean $lane] - [mean $core]}]]
    lappend delays $instance [list [expr {($core_first + $core_last - $lane_first - $lane_last) / 2.0}] \
        [expr {(($core_last - $core_first) - ($lane_last - $lane_first)) / 2.0}]]
    check ${instance}_lane_after_first_core $corner [expr {$lane_first - $core_first}] >= 0.0
    check ${instance}_lane_before_last_core $corner [expr {$core_last - $lane_last}] >= 0.0
}

# ENGINE CAPTURE LATENCY
# The source latency of the engine's lane_clk pin in its own capture constraints.
set early [tcl::mathfunc::min {*}$early_latency]
set late [tcl::mathfunc::max {*}$late_latency]
puts [format "capture latency %s: lane_clk pin %.1f to %.1f ps after core_clk pin" $corner $early $late]
if {[info exists ::env(LATENCY_OUT)]} {
    set out [open $::env(LATENCY_OUT) w]
    puts $out [format "%.1f %.1f" $early $late]
    close $out
}

# The delay that would centre each engine's lane registers in the spread of its core registers,
# and how far either way from that centre they may lie.
if {[info exists ::env(DELAYS_OUT)]} {
    set out [open $::env(DELAYS_OUT) w]
    foreach {instance delay} $delays { puts $out [format "%s %.1f %.1f" $instance {*}$delay] }
    close $out
}

finish_checks "capture clocks $corner"
