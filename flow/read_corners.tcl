source flow/settings.tcl

# CORNERS
# Setup is repaired at SS and hold at both corners. The macros have a typical view only, which
# serves both corners under the derates of the SDC.
define_corners ss ff
foreach lib [concat $::env(LAYOUT_LIBS) $::env(REPAIR_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner ff $lib
}

read_db $::env(IN)
foreach lef $::env(REPAIR_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} { read_lef $lef }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL}
set repair_only_cells {*_ASAP7_75t_SL}
set_dont_use $repair_only_cells

set clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(SDC)
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    return [list $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

proc report_stage {stage} {
    foreach corner {ss ff} {
        puts "$stage $corner setup: wns [format %.1f [sta::worst_slack -corner $corner -max]] tns [format %.1f [sta::total_negative_slack -corner $corner -max]]"
        puts "$stage $corner hold: wns [format %.1f [sta::worst_slack -corner $corner -min]] tns [format %.1f [sta::total_negative_slack -corner $corner -min]]"
    }
    lassign [slvt_share] slvt cells share
    puts [format "$stage SLVT: %d of %d cells (%.1f%%)" $slvt $cells $share]
}
