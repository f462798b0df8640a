source flow/read_corners.tcl
set block [ord::get_db_block]

source flow/finish_checks.tcl

# OUTPUTS
# Written ahead of extraction, which drops the router's patches.
write_db $::env(OUT)
write_def $::env(DEF)
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(NETLIST)

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUT)].spef
read_spef [file rootname $::env(OUT)].spef
report_stage "routed"

# ENGINE INSERTION
# The mean clock arrival of the registers from the core_clk pin, at each corner, to which the
# top balances its own registers.
set channel [open [file rootname $::env(OUT)]_clock.tcl w]
foreach corner {ss ff} {
    set insertion [mean_clock_arrival core_clk $corner]
    puts $channel [format "set engine_insertion(%s) %.1f" $corner $insertion]
    puts [format "engine insertion at %s: %.1f ps" $corner $insertion]
}
close $channel

foreach corner {ss ff} {
    puts "clock latency at $corner"
    report_clock_latency -corner $corner
    report_clock_skew -corner $corner
}
report_checks -path_delay max -group_path_count 5 -format end -corner ss
report_checks -path_delay min -group_path_count 5 -format end -corner ff
report_checks -path_delay max -corner ss -fields {slew cap fanout}
report_checks -path_delay min -corner ff -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

set_mode shift
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
report_stage "routed shift"
report_checks -path_delay min -group_path_count 5 -format end -corner ff

set finish_label finish
source flow/finish_report.tcl
