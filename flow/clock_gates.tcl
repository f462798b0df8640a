# CLOCK GATES
# Each gate is found by its master. A gate that drives a macro's clock pin is placed beside that
# pin. Any other gate is placed at the centre of its registers, and one with more than
# gate_sink_limit registers is first split by region into copies with the same clock, enable and
# test enable, so that the tree below each copy stays short. gated_clock_nets returns every net
# that a gate drives, for the tree builder's list.
set gate_sink_limit 600
set gate_split_target 500

proc gate_output {inst} {
    [$inst findITerm GCLK] getNet
}

proc gate_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} { set box [$iterm getBBox] }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_of_sinks {sinks} {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [iterm_centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

# Halves along the longer side of the group's box until each part is small enough.
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set points {}
    foreach iterm $sinks {
        lappend points [list $iterm {*}[iterm_centre $iterm]]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_sinks [lrange $sorted $half end] $limit]
}

proc place_gate {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc place_clock_gates {block} {
    global gate_sink_limit gate_split_target
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    set macro_gates 0
    set split 0
    foreach gate $gates {
        set net [gate_output $gate]
        set sinks [gate_sinks $net]
        if {[llength $sinks] == 0} { error "clock gates: [$gate getName] drives nothing" }
        set macro_pins {}
        foreach iterm $sinks {
            if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
        }
        if {[llength $macro_pins] > 0} {
            # Beside the pin, on the side of the macro's edge that faces the logic.
            set pin [lindex $macro_pins 0]
            lassign [iterm_centre $pin] x y
            set box [[$pin getInst] getBBox]
            set clearance [ord::microns_to_dbu 1.5]
            if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
                set x [expr {[$box xMin] - $clearance}]
            } else {
                set x [expr {[$box xMax] + $clearance}]
            }
            place_gate $gate $x $y
            incr macro_gates
            continue
        }
        set parts [split_sinks $sinks [expr {[llength $sinks] > $gate_sink_limit ? $gate_split_target : $gate_sink_limit}]]
        set copy 0
        foreach part $parts {
            set inst $gate
            if {$copy > 0} {
                set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$copy"]
                foreach pin {CLK ENA SE} {
                    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set part_net [odb::dbNet_create $block "[$net getName]_region$copy"]
                $part_net setSigType CLOCK
                [$inst findITerm GCLK] connect $part_net
                foreach iterm $part {
                    $iterm disconnect
                    $iterm connect $part_net
                }
                incr split
            }
            place_gate $inst {*}[centre_of_sinks $part]
            incr copy
        }
        if {$copy > 1} {
            puts "clock gates: [$gate getName] split into $copy copies of at most [tcl::mathfunc::max {*}[lmap part $parts { llength $part }]] registers"
        }
    }
    puts "clock gates: [llength $gates] gates, $macro_gates beside macro pins, $split copies added"
}

proc gated_clock_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} { lappend nets [[gate_output $inst] getName] }
    }
    return $nets
}

# BRANCH BALANCE
# Where the tree builder is given the nets behind the gates, it does not balance them against
# each other. Each branch (a gate, or a buffer that stands for the ungated registers) is then
# brought to the latest branch's mean arrival at SS by delay buffers ahead of its clock input.
proc branch_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

# A gate behind another gate's tree belongs to that gate's branch.
proc gate_is_nested {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![string match BUF* $master] && ![string match INV* $master]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc branch_arrival {net corner} {
    set arrivals [lmap pin [branch_pins $net] { pin_arrival [get_pins $pin] $corner }]
    expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

proc balance_branches {drivers {tolerance 10.0} {cell BUFx2_ASAP7_75t_L} {step 20.0}} {
    set added 0
    set target ""
    for {set round 0} {$round < 10} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        foreach driver $drivers {
            set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
            dict set arrivals $driver [branch_arrival $net ss]
        }
        # The target is the latest branch before any delay goes in, so that an overshoot does not
        # move it.
        if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $arrivals]] }
        set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
        set moved 0
        dict for {driver arrival} $arrivals {
            set gap [expr {$target - $arrival}]
            if {$gap <= $tolerance} continue
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            lassign [$driver getLocation] x y
            set count [expr {max(1, int($gap / $step))}]
            for {set index 0} {$index < $count} {incr index} {
                insert_buffer -buffer_cell $cell -load_pins [get_pins "[$driver getName]/$input"] \
                    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                    -buffer_name clock_branch_balance -net_name clock_branch_balance
                incr added
            }
            incr moved
        }
        puts [format "clock gates: balance round %d, target %.1f ps at SS, earliest branch %.1f ps, latest %.1f ps, %d branches delayed" \
            $round $target $earliest [tcl::mathfunc::max {*}[dict values $arrivals]] $moved]
        if {$moved == 0} break
        detailed_placement
    }
    return $added
}
