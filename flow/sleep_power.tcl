source flow/check_common.tcl
source flow/read_flat.tcl
require_files $::env(ACTIVITY)

# ACTIVITY
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
with_output_to_variable annotation { report_activity_annotation }
foreach line [split $annotation \n] {
    if {[regexp {^\s*([a-z_]+)\s+([0-9]+)\s*$} $line -> source count]} {
        puts "annotation $source $count"
    }
}

# POWER BY GROUP
report_power -digits 6

# MACROS
foreach master $::env(MACRO_MASTERS) {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
        puts "macro [get_full_name $cell] $master"
    }
}

# POWER BY CELL
# Leaf cells only, the top's and then each engine's, so that no cell is counted twice.
set leaves {}
foreach cell [get_cells *] {
    if {[get_name $cell] ni $::env(BLOCK_INSTANCES)} { lappend leaves $cell }
}
foreach instance $::env(BLOCK_INSTANCES) {
    lappend leaves {*}[get_cells $instance/*]
}
puts "leaf cells [llength $leaves]"
report_power -instances $leaves -digits 6 > $::env(INSTANCE_REPORT)
puts "sleep power: done"
