source flow/check_common.tcl
source $::env(READ_SCRIPT)
set corner $::env(CORNER)
set level $::env(LEVEL)

# Clock pins of the registers and macros that a clock reaches, each with the edge that it samples.
# Insertion is counted from the clock's own port.
proc sink_insertions {clock} {
    set port [get_property [get_clocks $clock] sources]
    set insertions {}
    foreach edge {rise fall} {
        set start [get_property $port arrival_max_$edge]
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            dict set insertions [get_full_name $pin] [expr {[get_property $pin arrival_max_$edge] - $start}]
        }
    }
    set start [get_property $port arrival_max_rise]
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] -filter "is_clock==1"] {
        if {$clock ni [lmap reached [get_property $pin clocks] {get_full_name $reached}]} continue
        dict set insertions [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $start}]
    }
    return $insertions
}

proc spread {values} {
    if {![llength $values]} { return "" }
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# CORE CLOCK
set core [sink_insertions core_clk]
set values [dict values $core]
if {[llength $values]} {
    puts [format "clock core_clk %s: %d sinks, insertion %.1f to %.1f ps" $corner [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    set insertion [tcl::mathfunc::max {*}$values]
    set ordered [lsort -real -stride 2 -index 1 $core]
    foreach {pin value} [lrange $ordered 0 9] { puts [format "early sink %s %.1f ps" $pin $value] }
    foreach {pin value} [lrange $ordered end-9 end] { puts [format "late sink %s %.1f ps" $pin $value] }
} else {
    set insertion ""
}

if {$level eq "ldpc_engine"} {
    check core_clk_insertion $corner $insertion <= $limits(core_clk_insertion_engine)
    check core_clk_skew $corner [spread $values] <= $limits(core_clk_skew_engine)
} else {
    check core_clk_insertion $corner $insertion <= $limits(core_clk_insertion_top)
    check core_clk_skew $corner [spread $values] <= $limits(core_clk_skew_top)
    foreach instance $::env(BLOCK_INSTANCES) {
        set inside [dict values [dict filter $core key $instance/*]]
        check ${instance}_core_clk_skew $corner [spread $inside] <= $limits(core_clk_skew_engine)
    }
}

# LANE CLOCKS
set lane_clocks [lsort [lmap clock [get_clocks -quiet lane_clk*] {get_full_name $clock}]]
if {![llength $lane_clocks]} {
    check lane_clk_insertion $corner "" <= $limits(lane_clk_insertion)
}
foreach clock $lane_clocks {
    set values [dict values [sink_insertions $clock]]
    set insertion [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
    if {[llength $values]} {
        puts [format "clock %s %s: %d sinks, insertion %.1f to %.1f ps" $clock $corner [llength $values] \
            [tcl::mathfunc::min {*}$values] $insertion]
    }
    check ${clock}_insertion $corner $insertion <= $limits(lane_clk_insertion)
}

finish_checks "clock metrics $corner"
