source flow/check_common.tcl
source flow/read_flat.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# ENGINE CROSSINGS
# The top's constraints see each engine as a block, so the engine's own exceptions for its lane
# FIFO crossings and lockup latches are read again inside each engine instance, with the lane
# clock of that instance (u_engineK has lane_clkK). Each must find its cells.
if {$mode eq "func" && [info exists ::env(BLOCK_INSTANCES)]} {
    foreach instance $::env(BLOCK_INSTANCES) {
        if {![regexp {([0-9]+)$} $instance -> lane]} { error "no lane number in $instance" }
        set engine_scope $instance/
        set engine_lane_clock lane_clk$lane
        source constraints/ldpc_engine_crossings.sdc
        foreach group {core_first_stages lane_first_stages fifo_words} {
            if {![llength [set $group]]} { error "flat timing: no $group in $instance" }
        }
        puts "flat timing: $instance crossings read with $engine_lane_clock"
    }
}

# SYNCHRONIZER FIRST STAGES IN TEST MODES
# The engine's test-mode constraints leave out hold into some of its synchronizers' first stages
# (and in the released shift constraints, from its FIFO words into their readers); the same
# exceptions are read inside each engine instance here.
set test_crossings [dict create shift constraints/ldpc_engine_shift_balanced_crossings.sdc \
    capture constraints/ldpc_engine_capture_crossings.sdc]
if {[info exists ::env(SHIFT_CROSSINGS)]} { dict set test_crossings shift $::env(SHIFT_CROSSINGS) }
if {[dict exists $test_crossings $mode] && [info exists ::env(BLOCK_INSTANCES)]} {
    foreach instance $::env(BLOCK_INSTANCES) {
        set engine_scope $instance/
        unset -nocomplain first_stages word_readers
        source [dict get $test_crossings $mode]
        foreach group {first_stages word_readers} {
            if {[info exists $group] && ![llength [set $group]]} { error "flat timing: no $group in $instance" }
        }
        puts [format "flat timing: %s %d synchronizer first stages and %d FIFO word readers without hold in %s" $instance \
            [expr {[info exists first_stages] ? [llength $first_stages] : 0}] \
            [expr {[info exists word_readers] ? [llength $word_readers] : 0}] $mode]
    }
}

# SCAN FLOPS' D PINS IN SHIFT
# In shift scan_en is 1, and the scan flop's next state is SI alone: the kit's Liberty gives
# SDFH and SDFL the next state (!D * !SE) + (!D * !SI) + (SE * !SI) for QN, which with SE at 1 is
# !SI. The Liberty also carries a hold check on D with no condition, which the case analysis of
# scan_en therefore does not turn off. Across the hierarchy that check meets the engines' two
# clock pins, which are not balanced in shift: lane_clk comes from the lane's mux at the south
# edge and core_clk through the trunk. Hold at these D pins is left out of this check in shift
# only; each level's own shift constraints keep it, and the sign-off checks it there.
if {$mode eq "shift"} {
    set scan_d_pins {}
    foreach cell [get_cells -hierarchical *] {
        if {[string match SDF* [get_property $cell ref_name]]} {
            lappend scan_d_pins {*}[get_pins -of_objects $cell -filter "name == D"]
        }
    }
    if {![llength $scan_d_pins]} { error "flat timing: no scan flop D pins found" }
    set_false_path -hold -to $scan_d_pins
    puts "flat timing: hold at [llength $scan_d_pins] scan flop D pins left out in shift"
}

# SLACK
# Any negative slack fails, setup and hold alike, at each corner and in each mode.
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]

# MISSES BY CLASS
# Each failing endpoint counts once, under its register's name without the engine instance,
# bit indices and cell suffix, so that the same register of the four engines forms one class.
foreach {path_delay kind} {max setup min hold} {
    if {[sta::worst_slack -$path_delay] >= 0} continue
    with_output_to_variable text [list report_checks -path_delay $path_delay -slack_max 0 -group_path_count 100000 -format end]
    set classes {}
    set endpoints 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} continue
        incr endpoints
        regsub {^u_engine[0-9]+/} $endpoint {engine/} class
        regsub -all {\[[0-9]+\]} $class {} class
        regsub {\$[^/]*} $class {} class
        if {[dict exists $classes $class]} {
            lassign [dict get $classes $class] count worst
            dict set classes $class [list [incr count] [expr {min($worst, $slack)}]]
        } else {
            dict set classes $class [list 1 $slack]
        }
    }
    puts "flat $kind misses $mode $corner: $endpoints endpoints in [dict size $classes] classes"
    foreach {class entry} [lsort -real -stride 2 -index {1 1} $classes] {
        puts [format "flat %s miss %s %s: %-70s %5d endpoints, worst %.1f ps" $kind $mode $corner $class {*}$entry]
    }
}
puts [format "flat %s %s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $::env(LEVEL) $mode $corner \
    $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
check setup_slack_$mode $corner $setup >= 0.0
check hold_slack_$mode $corner $hold >= 0.0

finish_checks "flat timing $mode $corner"
