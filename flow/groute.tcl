# Tarifa-SM global route

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] diodes.tcl]
set ::clock_tree_built 1
load_stage cts
set_dont_use $place(dont_use)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [file dirname [stage_path groute]]
set max_utilization [expr {100 * $cts(max_utilization)}]
set congestion [file join $out congestion.rpt]

# Take the trunk rule off when it is turned off
# With the rule, the router's congestion fallback repeated its whole round of iterations each time it lifted
# the rule from one net in the crowded centre gap.
if {!$route(trunk_ndr)} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }
}

# Buffer the ports
# Each port that switches gets a buffer of its own between it and the logic, so that the block's edge sees one
# known cell. The clock ports, and the test inputs that the modes fix, are left alone.
buffer_ports -inputs -outputs -max_utilization $max_utilization -buffer_cell sg13g2_buf_2
join_groups
detailed_placement
step_done "port buffers"

# Route globally
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations $route(congestion_iterations) \
    -allow_congestion -verbose
step_done "global route"
estimate_parasitics -global_routing
report_slack "Global route"

report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3

# Count overflow in the south band
# The band between the template row and the spine carries the scheduler, control and the lower bank collars,
# and is also the channel between them. The router's congestion report lists each overflowing tile.
proc band_overflow {path low high} {
    if {![file exists $path]} { return [list 0 0] }
    set channel [open $path]
    set text [read $channel]
    close $channel
    set total 0
    set band 0
    foreach {match y0 y1} [regexp -all -inline {\( *[-\d.]+ *, *([-\d.]+) *\) *- *\( *[-\d.]+ *, *([-\d.]+) *\)} $text] {
        incr total
        if {$y1 > $low && $y0 < $high} { incr band }
    }
    if {!$total && [string length [string trim $text]]} { return [list unread unread] }
    return [list $total $band]
}
set spine_bottom 1e9
set template_top 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq [lindex $macros 0]} {
        set spine_bottom [expr {min($spine_bottom, [$box yMin] / double($dbu))}]
    } else {
        set template_top [expr {max($template_top, [$box yMax] / double($dbu))}]
    }
}
lassign [band_overflow $congestion $template_top $spine_bottom] total band
puts [format "Overflowing tiles: %s in all, %s in the south band (%.1f to %.1f um)" $total $band $template_top $spine_bottom]

# Repair slew and capacitance on routed wires
# Placement estimates miss the detours and layer choice of the long transport nets, so the design is
# repaired again on global-route parasitics and the changed nets are routed again.
repair_nets $max_utilization
global_route -start_incremental
join_groups
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_slack "Routed design repair"

# Repair setup and hold on routed wires
# Every hold delay cell goes in here. On the same scan database, one repair here left 1,550 delay cells, against
# 2,162 from a repair at the clock tree followed by this one. The margin is smaller than the clock tree's setup margin: at
# 0.05 ns a delay cell that left an SRAM input 0.01 to 0.04 ns short of it got a second one, and the timing ECO
# holds 0.03 ns on extracted wires in any case. At 3 threads on the scan database of commit 25f6208, setup and
# hold repair here took 369 s for 1,220 hold endpoints (run record "Hold repair on global-route wires").
repair_timing -setup -setup_margin $cts(setup_margin) -max_utilization $max_utilization
repair_timing -hold -hold_margin $route(hold_margin) -max_utilization $max_utilization -max_buffer_percent 10

# Repair the edges of new delay cells
# A delay cell that drives an SRAM input over a long wire gave edges over the macro's 0.595 ns limit.
repair_nets $max_utilization
global_route -start_incremental
join_groups
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
step_done "timing repair"
estimate_parasitics -global_routing
report_slack "Routed timing repair"
lassign [band_overflow $congestion $template_top $spine_bottom] total band
puts [format "Overflowing tiles after repair: %s in all, %s in the south band" $total $band]

# Put diodes at the SRAM pins
global_route -start_incremental
protect_macro_pins groute
join_groups
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
step_done "pin diodes"
lassign [band_overflow $congestion $template_top $spine_bottom] total band
puts [format "Overflowing tiles after the pin diodes: %s in all, %s in the south band" $total $band]

# Protect long nets from antenna damage
unset_dont_use $route(diode)
repair_antennas $route(diode) -iterations $route(antenna_iterations) -ratio_margin $route(antenna_margin) \
    -allow_congestion
check_antennas -report_file [file join $out antenna.rpt]
step_done "antenna repair"

# Fill the rows
# Only plain fill cells go in, because the kit's decap cells break a Metal1 spacing rule.
filler_placement $route(fill)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
save_stage groute

# Report timing
report_to groute timing.rpt {
    report_tns -digits 3
    report_wns -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_checks -path_delay max -corner slow -group_path_count 10 -format summary -digits 3
    report_checks -path_delay min -corner slow -group_path_count 10 -format summary -digits 3
    report_checks -path_delay min -corner fast -group_path_count 10 -format summary -digits 3
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
}
report_to groute design.rpt {
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
