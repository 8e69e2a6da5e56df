# Tarifa-SM timing repair on the routed design

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage route
set_dont_use $place(dont_use)
set block [ord::get_db_block]
set max_utilization [expr {100 * $cts(max_utilization)}]

# Time on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef [stage_path eco spef]
foreach corner {slow fast} { read_spef -corner $corner [stage_path eco spef] }
report_slack "Routed"
step_done "extraction"

# Repair slew, capacitance, setup and hold
# The long read-data transport nets and the hold paths that the routed clock tree opened are repaired here,
# on the extracted wires, with fill taken out to free the rows.
remove_fillers
repair_design -max_utilization $max_utilization
repair_timing -setup -setup_margin 0.0 -max_utilization $max_utilization
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $max_utilization -max_buffer_percent 20
join_groups
detailed_placement
step_done "timing repair"

# Route again from scratch
# Routing only the changed nets stopped on odd wires that the first route left at the template macros' edge
# (DRT-1010), so every signal wire is taken up and the design is routed anew.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
}
global_route -congestion_iterations $route(congestion_iterations) -allow_congestion
unset_dont_use $route(diode)
repair_antennas $route(diode) -iterations $route(antenna_iterations) -ratio_margin $route(antenna_margin)
filler_placement $route(fill)
global_connect
set arguments [list -droute_end_iter $route(detail_iterations) \
    -output_drc [file join [file dirname [stage_path eco]] drc.rpt] -verbose 1]
detailed_route {*}$arguments
step_done "detailed route"

# Repair antennas the new route left
# Each round puts diodes on the nets that break a rule and routes the design again, which reruns the router's
# first passes.
set round 0
while {[check_antennas] && $round < $route(antenna_rounds)} {
    remove_fillers
    repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
    filler_placement $route(fill)
    global_connect
    detailed_route {*}$arguments
    incr round
}
check_antennas -report_file [file join [file dirname [stage_path eco]] antenna.rpt]
step_done "antenna repair"
save_stage eco
