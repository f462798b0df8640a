# ENGINE CLOCK
source $::env(ENGINE_CLOCK)
foreach corner {ss ff} {
    if {![info exists ::engine_insertion($corner)]} { error "$::env(ENGINE_CLOCK) gives no engine insertion at $corner" }
}

proc dbu {microns} { ord::microns_to_dbu $microns }
proc um {dbu} { ord::dbu_to_microns $dbu }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] drives nothing"
}

proc placed_buffer {cell args} {
    set buffer [insert_buffer -buffer_cell $cell {*}$args]
    return [[ord::get_db_block] findInst [get_full_name $buffer]]
}

# Midpoint of the early and late arrival of a rising edge at a pin, in one corner.
proc pin_arrival {pin corner {clock core_clk}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at $pin in $corner"
    }
    expr {($early + $late) / 2.0}
}

# Mean arrival at the registers of each engine: the arrival at its pin plus the mean insertion
# from its pin to its registers, which the engine's own flow measures on its extracted wires.
# The view's tables give only the shortest and longest clock paths, whose midpoint came out 10 to
# 14 ps under the mean.
proc engine_arrivals {corner} {
    set arrivals {}
    for {set lane 0} {$lane < 4} {incr lane} {
        set pin u_engine$lane/core_clk
        set at_pin [pin_arrival $pin $corner]
        lappend arrivals [list $at_pin [expr {$at_pin + $::engine_insertion($corner)}]]
    }
    return $arrivals
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc register_arrival {clock corner} {
    set ::clock_tree_built 1
    mean_clock_arrival $clock $corner
}

proc report_clock_figures {stage} {
    foreach corner {ss ff} {
        set engines [engine_arrivals $corner]
        set core [register_arrival core_clk $corner]
        set config [register_arrival cfg_clk $corner]
        puts [format "%s %s core_clk: engine pins %s ps, engine registers %s ps, top registers %.1f ps" $stage $corner \
            [join [lmap entry $engines {format %.1f [lindex $entry 0]}] /] \
            [join [lmap entry $engines {format %.1f [lindex $entry 1]}] /] $core]
        puts [format "%s %s cfg_clk registers %.1f ps, %+.1f ps from core_clk" $stage $corner $config [expr {$config - $core}]]
    }
}
