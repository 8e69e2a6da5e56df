# Tarifa-SM timing repair on the routed design

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] guides.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] tree.tcl]
set ::clock_tree_built 1
load_stage route
set_dont_use $place(dont_use)
unset_dont_use $route(diode)
set block [ord::get_db_block]
set out [file dirname [stage_path eco]]
set max_utilization [expr {100 * $cts(max_utilization)}]
# A second round runs only when the first leaves a setup, hold, slew or capacitance miss on its new wires.
set eco(rounds) [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]
set eco(setup_margin) 0.03
set eco(hold_margin) 0.03
set eco(hold_spare) 0.06

set arguments [list -droute_end_iter $route(detail_iterations) -output_drc [file join $out drc.rpt] -verbose 1]

# Time on extracted parasitics
# The wires are extracted in a child session from a copy of the database (see flow/extract.tcl).
proc extract_wires {label} {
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

# Route in detail, taking up the wires of nets that the router stops on
# When the router reads a wire of its own as non-orthogonal (DRT-1010), that net loses its wire and the router
# runs again, up to twice. A pin without an access point (DRT-0073) stops the stage.
proc route_details {label} {
    global arguments out
    set log [file join $out $label.log]
    for {set attempt 1} {1} {incr attempt} {
        file delete $log
        if {![catch {tee -file $log [list uplevel #0 [concat detailed_route $arguments]]} message]} return
        set channel [open $log]
        set text [read $channel]
        close $channel
        set names [lsort -unique [lmap {match name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $text] { set name }]]
        if {$attempt > 2 || ![llength $names]} { error "Detailed route stopped: $message" }
        foreach name $names {
            set net [[ord::get_db_block] findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "Detailed route stopped on [llength $names] unreadable nets; their wires are taken up"
    }
}

# Count what repair has left
proc electrical_misses {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Record each cell's place and master and each net's pins
proc snapshot {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets $net [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    }
    return [list $cells $nets]
}

# Each routed net's guides, as text
proc guide_map {} {
    set guides [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] eq "NULL"} continue
        set text {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend text [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set guides $net [lsort $text]
    }
    return $guides
}

# Nets whose pins changed, or whose cells moved or changed size
proc touched_nets {before} {
    lassign $before cells nets
    set touched {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set pins [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
        if {![dict exists $nets $net] || [dict get $nets $net] ne $pins} {
            lappend touched $net
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
            if {![dict exists $cells $inst] || [dict get $cells $inst] ne $now} {
                lappend touched $net
                break
            }
        }
    }
    return $touched
}

# Take out hold delay cells that extracted wires leave spare
# Hold repair at the clock tree and at global route worked on estimates. A delay cell off the clock trees
# (ctrl_clk's insertion match uses one) goes when the worst hold
# slack through it, less its own delay, stays above the margin at both corners: the fast corner from the worst
# slack over both and the fast delay, the slow corner from its own worst path and the slow delay. Each cell is
# judged on the timing left by the ones taken out before it, in name order.
proc remove_spare_hold_cells {margin} {
    global floorplan
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $floorplan(hold_cell)} { lappend names [$inst getName] }
    }
    set removed 0
    foreach name [lsort $names] {
        set output [get_pins $name/X]
        set input [get_pins $name/A]
        set slack [get_property $output slack_min]
        if {![string is double -strict $slack] || $slack > 1e6} continue
        set fast 0.0
        set slow 0.0
        foreach edge {rise fall} {
            set fast [expr {max($fast, [get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge])}]
            set slow [expr {max($slow, [get_property $output arrival_max_$edge] - [get_property $input arrival_max_$edge])}]
        }
        if {$slack - $fast < $margin} continue
        set paths [find_timing_paths -through $output -path_delay min -corner slow -group_path_count 1]
        if {![llength $paths]} continue
        if {[get_property [lindex $paths 0] slack] - $slow < $margin} continue
        # The resizer's remove_buffers refuses delay cells (RSZ-0097), so the sinks move to the input net here
        set inst [[ord::get_db_block] findInst $name]
        set feed [[$inst findITerm A] getNet]
        set net [[$inst findITerm X] getNet]
        if {$feed eq "NULL" || $net eq "NULL" || [llength [$net getBTerms]]} continue
        if {[$feed getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK"} continue
        set sinks [sinks_of $net]
        odb::dbInst_destroy $inst
        foreach iterm $sinks { $iterm connect $feed }
        odb::dbNet_destroy $net
        incr removed
    }
    puts "Removed $removed of [llength $names] hold delay cells with spare hold slack"
}

# Earliest and latest register clock arrival on clk, SRAMs left out, as the wires are timed
proc register_window {} {
    set first 1e9
    set last 0.0
    foreach net [tree_nets clk 1] {
        foreach iterm [sinks_of $net] {
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} continue
            # Antenna diodes on the tree nets are no registers, and the early ones sit on the trunk
            if {[[$inst getMaster] getName] eq $::route(diode)} continue
            set time [register_arrival $iterm]
            if {![string is double -strict $time]} { error "No clock arrival at [$inst getName]" }
            set first [expr {min($first, $time)}]
            set last [expr {max($last, $time)}]
        }
    }
    puts [format "Registers on clk: %.3f to %.3f ns at slow" $first $last]
    return [list $first $last]
}

extract_wires "Routed"
step_done "extraction"

for {set round 1} {$round <= $eco(rounds)} {incr round} {
    set setup [worst_slack -corner slow -max]
    set hold [tcl::mathfunc::min [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
    set electrical [electrical_misses]
    puts [format "ECO round %d: setup %.3f ns, hold %.3f ns, %d slew and capacitance misses" \
        $round $setup $hold $electrical]
    if {$setup >= $eco(setup_margin) && $hold >= $eco(hold_margin) && !$electrical} break
    set before [snapshot]

    # Free the rows and lock the routed cells
    # Only new and resized cells move in legalization, so that their neighbours' wires stay valid.
    remove_fillers
    set guides [guide_map]
    global_route -start_incremental

    # Leave the clock leaves as the tree stage built them
    # Neither the late leaves are sped up nor the early ones padded. Upsizing the late leaves' buffers moves
    # their pins, so their level nets are routed again: on the routed database of commit 94951b8 the level net
    # of u_sched.g_slot[14]'s branch went from 0.455 to 0.861 pF, and its registers from 2.80 to 3.31 ns at
    # slow. Padding the early leaves on the release 1.1 routed database found 687 and 752 hold misses in two
    # trials, and the detailed router found no access point on 34 of their delay cells.

    # Raise the SRAM leaves that lead the latest register by more than the skew allows
    # Only these few leaves get stages, so the hold repair below sees new misses at their SRAMs' inputs only.
    # Where the registers alone spread further than cts(macro_skew), the SRAM leaves are raised only to the
    # earliest register, since the registers then set the skew: in the release 1.1 run of commit 04a95f3 the
    # limit alone raised all twelve SRAM leaves with 32 stages, to 0.11 to 0.24 ns after the earliest register
    # at sign-off, and the ECO put in 576 delay cells in all.
    lassign [register_window] first last
    set limit $cts(macro_skew)
    set cts(macro_skew) [expr {max($limit, $last - $first)}]
    raise_early_macros eco$round
    set cts(macro_skew) $limit

    # The removal of spare hold delay cells (remove_spare_hold_cells) is not run: in each of three tries with it
    # (two trials on the release 1.1 routed database, and the release 1.1 second run, which took out 606 of
    # 2,162) the detailed router then found no access point on the input pins of new delay cells (34, 17 and
    # 17), and mirroring those cells gave 29; the ECO of the release 1.1 run, without the removal, put in 79
    # and met none. The cause is not found.

    # Repair slew, capacitance, setup and hold
    repair_nets $max_utilization
    repair_timing -setup -setup_margin $eco(setup_margin) -max_utilization $max_utilization
    repair_timing -hold -hold_margin $eco(hold_margin) -max_utilization $max_utilization -max_buffer_percent 5
    repair_nets $max_utilization
    step_done "repair, round $round"

    # Put diodes at the SRAM pins of split nets
    protect_macro_pins eco$round

    # Legalize new and resized cells only
    lassign $before cells nets
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $inst]} continue
        if {[lindex [dict get $cells $inst] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    join_groups
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Take up the wires of the nets the repair touched, and route them again
    set touched [touched_nets $before]
    foreach net $touched { odb::dbWire_destroy [$net getWire] }
    puts "Round $round reroutes [llength $touched] nets"
    global_route -end_incremental -allow_congestion

    # Take up the wires of kept nets whose guides the incremental route moved
    # The router should never find a kept wire off its own guides.
    set moved 0
    dict for {net text} [guide_map] {
        if {[dict exists $guides $net] && [dict get $guides $net] ne $text} {
            odb::dbWire_destroy [$net getWire]
            incr moved
        }
    }
    puts "Round $round also reroutes $moved nets whose guides moved"
    filler_placement $route(fill)
    global_connect
    route_details route_$round
    step_done "detailed route, round $round"

    # Repair antennas on the new wires
    set antenna 0
    while {[check_antennas] && $antenna < $route(antenna_rounds)} {
        remove_fillers
        repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
        clear_congested_guides
        filler_placement $route(fill)
        global_connect
        route_details antenna_${round}_$antenna
        incr antenna
    }
    step_done "antenna repair, round $round"
    extract_wires "ECO round $round"
}
check_antennas -report_file [file join $out antenna.rpt]
global_connect
save_stage eco

# Report timing
report_to eco timing.rpt {
    report_tns -digits 3
    report_wns -digits 3
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_checks -path_delay max -corner slow -group_path_count 10 -format summary -digits 3
    report_checks -path_delay min -corner fast -group_path_count 10 -format summary -digits 3
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3
}
report_to eco design.rpt {
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
