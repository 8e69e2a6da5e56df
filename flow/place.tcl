# Tarifa-SM placement

source [file join [file dirname [info script]] setup.tcl]
load_stage power
set_dont_use $place(dont_use)

# Place globally
set timing_driven [expr {$place(timing_driven) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $place(density) -pad_left 1 -pad_right 1
estimate_parasitics -placement
step_done "global placement"
report_slack "Global placement"

# Repair slew, capacitance and fanout
repair_nets [expr {100 * $place(max_utilization)}]
step_done "design repair"

# Legalize
join_groups
detailed_placement
estimate_parasitics -placement
report_slack "Repaired design"

# Repair setup at both corners
repair_timing -setup -setup_margin $place(setup_margin) -max_utilization [expr {100 * $place(max_utilization)}]
step_done "timing repair"

# Repair what timing repair moved
repair_nets [expr {100 * $place(max_utilization)}]

# Legalize again
join_groups
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
step_done "detailed placement"
save_stage place

# Report timing
report_to place timing.rpt {
    report_tns -digits 3
    report_wns -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_checks -path_delay max -corner slow -group_path_count 10 -format summary -digits 3
    report_checks -path_delay min -corner fast -group_path_count 10 -format summary -digits 3
    report_checks -path_delay min -corner slow -group_path_count 10 -format summary -digits 3
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
}
report_to place design.rpt {
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_slack Placed
