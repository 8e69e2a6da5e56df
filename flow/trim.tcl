# Tarifa-SM hold cell trim on the routed design

# Hold repair puts full-size delay cells (sg13g2_dlygate4sd3_1) in front of the SRAM inputs, some on shared BIST
# data nets that also carry long buffer chains to all twelve macros. Once the last diodes and buffers are in, a
# few such paths can miss setup at slow while their hold has room to spare. This stage times the antenna ECO's
# database on extracted wires, and on every path at slow whose setup slack is under trim(setup_margin) it swaps
# each delay cell for the next smaller one (sd3 to sd2, sd2 to sd1) while every hold path through the cell keeps
# trim(hold_margin) at both corners and the worst setup path through it gets better. A swap is tried and kept on
# the extracted wires; only the swapped cells' nets are routed again, and the result is extracted and reported.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] guides.tcl]
set ::clock_tree_built 1
load_stage antenna
set block [ord::get_db_block]
set out [file dirname [stage_path trim]]
set trim(setup_margin) 0.10
set trim(hold_margin) 0.05
set trim(paths) 200
set trim(smaller) {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}

# Extract both corners in a child session from a copy of the database (see flow/extract.tcl)
proc extract_both {label} {
    set copy [file join $::out extract.odb]
    write_db $copy
    set ::env(EXTRACT_DB) $copy
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set ::env(EXTRACT_CAP) $scale
        set ::env(EXTRACT_SPEF) [file join $::out $corner.spef]
        exec openroad -exit -no_splash [file join $::root flow extract.tcl] >@ stdout 2>@ stderr
        read_spef -corner $corner $::env(EXTRACT_SPEF)
    }
    file delete $copy
    report_slack $label
}

# Worst slack through a pin, or a large number when no path runs through it
proc slack_through {pin side corner} {
    set paths [find_timing_paths -through $pin -path_delay $side -corner $corner -group_path_count 1]
    if {![llength $paths]} { return 1e9 }
    return [get_property [lindex $paths 0] slack]
}

extract_both "Antenna ECO"
step_done "extraction"

# Delay cells on the paths under the setup margin
set cells [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $trim(setup_margin) \
        -group_path_count $trim(paths) -endpoint_path_count 1] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[lsearch -exact [lrange $trim(smaller) 0 end-1] $master] < 0} continue
        dict set cells [$inst getName] $inst
    }
}
puts "[dict size $cells] delay cells on setup paths under $trim(setup_margin) ns at slow"

# Swap each for a smaller one while hold keeps its margin
set swapped {}
foreach name [lsort [dict keys $cells]] {
    set inst [dict get $cells $name]
    set output [get_pins $name/X]
    set setup [slack_through $output max slow]
    while 1 {
        set master [[$inst getMaster] getName]
        set next [lindex $trim(smaller) [expr {[lsearch -exact $trim(smaller) $master] + 1}]]
        if {$next eq "" || $setup >= $trim(setup_margin)} break
        replace_cell [get_cells $name] $next
        set new_setup [slack_through $output max slow]
        set hold [tcl::mathfunc::min [slack_through $output min fast] [slack_through $output min slow]]
        if {$hold < $trim(hold_margin) || $new_setup <= $setup} {
            replace_cell [get_cells $name] $master
            puts [format "%s: %s kept, %s would leave hold %.3f ns and setup %.3f ns" $name $master $next $hold $new_setup]
            break
        }
        puts [format "%s: %s for %s, setup %.3f to %.3f ns, hold %.3f ns" $name $next $master $setup $new_setup $hold]
        set setup $new_setup
        if {$inst ni $swapped} { lappend swapped $inst }
    }
}
puts "[llength $swapped] delay cells swapped for smaller ones"
step_done "trim"

if {[llength $swapped]} {
    # Place the smaller cells, whose pins moved, and route their nets again
    remove_fillers
    global_route -start_incremental
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $swapped} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    join_groups
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set nets [dict create]
    foreach inst $swapped {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $net 1 }
        }
    }
    foreach net [dict keys $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "[dict size $nets] nets routed again"
    global_route -end_incremental -allow_congestion
    clear_congested_guides
    filler_placement $route(fill)
    global_connect
    set drc [file join $out drc.rpt]
    file delete $drc
    detailed_route -droute_end_iter $route(detail_iterations) -output_drc $drc -verbose 1
    set violations 0
    if {[file exists $drc]} {
        set report [open $drc]
        while {[gets $report line] >= 0} {
            if {[string match "violation type*" $line]} { incr violations }
        }
        close $report
    }
    if {$violations} { error "The router left $violations violations, see $drc" }
    step_done "detailed route"
    set round 0
    while {[check_antennas] && $round < $route(antenna_rounds)} {
        remove_fillers
        repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
        clear_congested_guides
        filler_placement $route(fill)
        global_connect
        detailed_route -droute_end_iter $route(detail_iterations) -output_drc $drc -verbose 1
        incr round
    }
    step_done "antenna repair"
}
check_antennas -report_file [file join $out antenna.rpt]
save_stage trim
