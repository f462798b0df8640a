# CORNERS
# The corners that the SDC serves, each with the libraries that its Liberty view was written from.
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
# The routed database, or the netlist as chip integration reads it.
if {[info exists ::env(NETLIST)]} {
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(LEVEL)
} else {
    read_db $::env(IN)
}

# PARASITICS
# The one extraction serves every corner. It is read ahead of the constraints, so that the port
# budgets' reference pins are chosen on extracted wires, as at sign-off.
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF)
}

# CONSTRAINTS
# Behind the tree the reference pins are resolved at every corner while the SDC is read, and
# write_sdc gives them as plain -reference_pin options.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The driving cell is written with the name of the slow library, which a reader that loads
# another corner's libraries does not have, so the name is taken out and the cell is found by
# its own name, as in the project's SDC.
if {[info exists ::env(OUT)]} {
    write_sdc -digits 4 $::env(OUT)
    set file [open $::env(OUT)]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    if {[regexp -line {^set_driving_cell .*-library } $text]} {
        error "handoff sdc: a set_driving_cell line still names a library"
    }
    set file [open $::env(OUT) w]
    puts -nonewline $file $text
    close $file
}

# TIMING
# The same lines from the project's SDC and from the written one must agree exactly.
proc figure {value} {
    if {[string is double -strict $value]} { return [format %.3f $value] }
    return $value
}
foreach corner $corners {
    foreach side {max min} {
        puts "timing $corner $side wns [figure [sta::worst_slack -corner $corner -$side]]\
            tns [figure [sta::total_negative_slack -corner $corner -$side]]"
    }
}
# Supply ports are left out, since the netlist has none.
set block [ord::get_db_block]
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {[[$block findBTerm $port] getSigType] in {POWER GROUND}} continue
    set object [get_ports $port]
    puts "timing port $port max [figure [get_property $object slack_max]] min [figure [get_property $object slack_min]]"
}

# Every endpoint inside the level as well, so that an exception on an inner path is compared too.
foreach entry [lsort -index 0 [lmap pin [sta::endpoints] { list [get_full_name $pin] $pin }]] {
    lassign $entry name pin
    if {[string first / $name] < 0} continue
    puts "timing endpoint $name max [figure [get_property $pin slack_max]] min [figure [get_property $pin slack_min]]"
}
