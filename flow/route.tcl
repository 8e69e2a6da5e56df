# Tarifa-SM detailed route

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage groute
set out [file dirname [stage_path route]]
if {![grt::have_routes]} { error "The global-route database holds no routes" }

# Route signals up to Metal5
# The routing layers set with the wire model stop at Metal5, because TopMetal1 carries only the supply straps
# and tap pads. Pins on Metal1 are reached from above.
set arguments [list -droute_end_iter $route(detail_iterations) -output_drc [file join $out drc.rpt] \
    -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$arguments
step_done "detailed route"

# Repair antennas the router left
set round 0
while {[check_antennas] && $round < $route(antenna_rounds)} {
    repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
    detailed_route {*}$arguments
    incr round
}
check_antennas -report_file [file join $out antenna.rpt]
step_done "antenna check"

# Save
global_connect
save_stage route
report_design_area
