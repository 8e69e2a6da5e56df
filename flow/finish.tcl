# Tarifa-SM final database

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
# The final database comes from the hold cell trim, or from an earlier stage named by FINAL_FROM
set from [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "trim"}]
puts "Final database from the $from stage"
load_stage $from
set out [file dirname [stage_path final]]

# Write the database, DEF and netlist
# Both go out ahead of extraction, which drops the router's patches.
global_connect
save_stage final
write_def [stage_path final def]
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^sg13g2_(fill|decap)_\d+$} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical [stage_path final v]

# Extract and time both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef [stage_path final spef]
foreach corner {slow fast} { read_spef -corner $corner [stage_path final spef] }
step_done "extraction"
report_slack "Final"

# Report timing and wiring
report_to final timing.rpt {
    report_tns -digits 3
    report_wns -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_clock_latency -clocks {clk ctrl_clk} -digits 3
    report_checks -path_delay max -corner slow -group_path_count 10 -format summary -digits 3
    report_checks -path_delay min -corner slow -group_path_count 10 -format summary -digits 3
    report_checks -path_delay min -corner fast -group_path_count 10 -format summary -digits 3
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
}
report_to final design.rpt {
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
