# Tarifa-SM detailed route

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage groute
set out [file dirname [stage_path route]]
# The global routes travel in the database as route guides
set guided 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} { incr guided }
}
if {!$guided} { error "The global-route database holds no route guides" }
puts "$guided nets have route guides"

# Route globally again
# After the repairs of the global-route stage, its incremental routes left two tiles over capacity at the
# corner of the centre gap, so the whole design is routed globally once more, with more rounds against
# congestion. Where overflow is still left, detailed routing takes the routes with it, and the log says so.
if {[catch {global_route -congestion_iterations [expr {3 * $route(congestion_iterations)}] -verbose} message]} {
    puts "Global route left overflow ($message); routing on with it"
    global_route -congestion_iterations [expr {3 * $route(congestion_iterations)}] -allow_congestion -verbose
}
step_done "global route"

# Route signals up to Metal5
# The routing layers set with the wire model stop at Metal5, because TopMetal1 carries only the supply straps
# and tap pads. Pins on Metal1 are reached from above.
set arguments [list -droute_end_iter $route(detail_iterations) -output_drc [file join $out drc.rpt] \
    -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$arguments
step_done "detailed route"

# Repair antennas the router left
set round 0
unset_dont_use $route(diode)
while {[check_antennas] && $round < $route(antenna_rounds)} {
    # Diodes need free sites, so the fill comes out first and goes back after
    remove_fillers
    repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
    filler_placement $route(fill)
    global_connect
    detailed_route {*}$arguments
    incr round
}
check_antennas -report_file [file join $out antenna.rpt]
step_done "antenna check"

# Save
global_connect
save_stage route
report_design_area
