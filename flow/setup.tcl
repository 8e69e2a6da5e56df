# Tarifa-SM flow setup

set root [file normalize [file join [file dirname [info script]] ..]]
set build [file join $root build flow]
set design tarifa_sm
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform /opt/orfs/flow/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set macro_lefs [lmap name $macros { format %s/sg13g2_sram/lef/%s.lef $kit $name }]
set corner_libs(slow) [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    [lmap name $macros { format %s/sg13g2_sram/lib/%s_slow_1p08V_125C.lib $kit $name }]]
set corner_libs(fast) [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    [lmap name $macros { format %s/sg13g2_sram/lib/%s_fast_1p32V_m55C.lib $kit $name }]]

# Functional constraints
set sdc(func) [file join $root constraints tarifa_sm_func.sdc]

# Synthesis
set synth(lanes) 2
set synth(delay_ps) 7143
set synth(driver) sg13g2_buf_4
set synth(load) 6.0
set synth(dont_use) {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp}

# Floorplan
set floorplan(utilization) 0.52
set floorplan(aspect) 4.0
set floorplan(hold_cells) 1500
set floorplan(hold_cell) sg13g2_dlygate4sd3_1
set floorplan(margin) {10.08 11.34}
set floorplan(spine_gap) 1100.0
set floorplan(pin_halo) 30.0
set floorplan(side_halo) 10.0
set floorplan(row_gap) 20.0
set floorplan(gap_density) 0.55
set floorplan(gap_buffer_share) 0.10
set floorplan(pin_layer_vertical) Metal2
set floorplan(pin_layer_horizontal) Metal3

# Scan
set scan(chains) 8
set scan(cells) {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# Power grid
set power(rail_width) 0.44
set power(top_width) 4.0
set power(top_share) 0.03
set power(metal5_share) 0.10
set power(tap_fractions) {0.1 0.3 0.5 0.7 0.9}
set power(tap_size) 20.0

# Placement
# Repair leaves the weakest buffer out, because strings of it on long nets set the first pass's worst paths.
set place(dont_use) {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_buf_1}
set place(density) 0.60
set place(timing_driven) 1
set place(setup_margin) 0.05
set place(max_utilization) 0.75

# Repair of slew, capacitance and wire length
# The margins leave room for the detours and diodes of detailed routing, which took SRAM output loads over
# their 64 fF limit in the first pass. The wire limit sits above the length at which the resizer finds
# buffers start to pay (1,447 um here): at 800 um its buffers cost 0.4 ns of setup at global route and
# crowded the south band to 14 overflowing tiles.
set repair(max_wire_length) 1500
set repair(slew_margin) 20
set repair(cap_margin) 20

proc repair_nets {max_utilization} {
    global repair
    repair_design -max_utilization $max_utilization -max_wire_length $repair(max_wire_length) \
        -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
}

# Clock tree
# Clusters of eight meet the kit's fanout limit of 8. The tree builder uses the root buffer for every gated
# net's root and, unless told otherwise, for every level of its trees, so the levels are named apart.
set cts(root_buffer) sg13g2_buf_16
set cts(tree_buffer) sg13g2_buf_8
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8}
set cts(cluster_size) 8
set cts(cluster_diameter) 60
set cts(buffer_distance) 400
set cts(match_cells) {sg13g2_dlygate4sd3_1 0.75 sg13g2_buf_2 0.1}
set cts(trim_buffer) sg13g2_buf_2
set cts(trim_strong) sg13g2_buf_8

# Gated branches
# Leaf buffers of a gate's registers are buf_4, or buf_8 where a group spans more than 80 um; no group spans
# more than 150 um (half perimeter), since a buf_8 over 61 x 166 um gave edges of 218 ps at typical on the
# release 1.1 run. Levels above them are cut within 400 um where that still halves the level, and halved again
# while a level spans more than that. A gate drives at most four leaf buffers within 100 um of it, and
# otherwise one buffer beside it, buf_16 for more than four. A gate whose registers arrive more than 0.25 ns
# after the median at the slow corner climbs its branch of the trunk.
set cts(gated_leaf) sg13g2_buf_4
set cts(gated_wide) sg13g2_buf_8
set cts(gated_span) 80
set cts(gated_reach) 150
set cts(level_reach) 400
set cts(gate_reach) 100
set cts(gate_fanout) 4
set cts(gated_strong) sg13g2_buf_16
set cts(hoist_late) 0.25

# Leaf balance
# Registers are brought within 0.30 ns of the latest (99th percentile) at the slow corner, to within 0.04 ns,
# by at most eight buf_2 stages a round, and SRAM clock pins to 0.15 ns ahead of that window.
set cts(balance_window) 0.30
set cts(macro_advance) 0.15
# After routing, an SRAM clock pin may lead the latest register by at most 0.55 ns at slow, 0.05 ns inside the
# skew limit, and is raised by up to three buf_2 stages to get there.
set cts(macro_skew) 0.55
set cts(macro_stages) 3
set cts(balance_tolerance) 0.04
set cts(balance_stages) 8
set cts(trim_step) 0.1
set cts(trim_late) 0.15
set cts(setup_margin) 0.05
set cts(hold_margin) 0.05
set cts(max_utilization) 0.80

# Routing
set route(min_layer) Metal2
set route(max_layer) Metal5
set route(adjustment) {Metal2 0.5 Metal3 0.35 Metal4 0.1 Metal5 0.1}
set route(congestion_iterations) 15
set route(hold_margin) 0.02
set route(trunk_layers) {Metal2 Metal3 Metal4 Metal5}
set route(trunk_length) 100
set route(trunk_ndr) 0
set route(clock_layers) {Metal3 Metal4 Metal5}
set route(diode) sg13g2_antennanp
set route(antenna_margin) 30
set route(antenna_iterations) 5
set route(antenna_rounds) 3
set route(detail_iterations) 30
set route(fill) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Pictures
set picture(width) 1600

# Libraries and corners
proc read_libraries {} {
    global tech_lef cell_lef macro_lefs corner_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
    }
}

# Routing tracks on the cell grid
proc make_routing_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Wire parasitics and routing layers
proc set_wire_model {} {
    global platform route
    source $platform/setRC.tcl
    set_wire_rc -clock -layers $route(clock_layers)
    set_routing_layers -signal $route(min_layer)-$route(max_layer) \
        -clock [lindex $route(clock_layers) 0]-[lindex $route(clock_layers) end]
    foreach {layer value} $route(adjustment) { set_global_routing_layer_adjustment $layer $value }
}

# Let cells join their group
# The detailed placer treats a group's region as a fence: a cell outside the group cannot stay in it. Cells
# that global placement, the tree builder or repair put inside the centre gap (the scoring array's gates, clock
# and repair buffers) would be pushed to the gap's edges, so each one that lies wholly in a region joins that
# region's group. Buffers and delay cells elsewhere join a group when every other pin is on a member, or on a
# buffer that joined already; a clock tree cell joins when all its loads do.
proc join_groups {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set inside 0
    set loose {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set bbox [$inst getBBox]
        set placed [expr {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"}]
        set member 0
        foreach box $boxes {
            lassign $box group x0 y0 x1 y1
            if {$placed && [$bbox xMin] >= $x0 && [$bbox xMax] <= $x1 && [$bbox yMin] >= $y0 && [$bbox yMax] <= $y1} {
                $group addInst $inst
                incr inside
                set member 1
                break
            }
        }
        if {!$member && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            lappend loose $inst
        }
    }
    puts "$inside cells inside a region joined its group"
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        set still {}
        foreach inst $loose {
            set groups {}
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set output $iterm }
            }
            set clock [expr {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {$clock && $iterm ne $output} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    set group [[$other getInst] getGroup]
                    lappend groups [expr {$group eq "NULL" ? "NULL" : [$group getName]}]
                }
                if {[llength [$net getBTerms]]} { lappend groups NULL }
            }
            set groups [lsort -unique $groups]
            if {[llength $groups] == 1 && $groups ne "NULL"} {
                [$block findGroup $groups] addInst $inst
                incr joined
                set changed 1
            } else {
                lappend still $inst
            }
        }
        set loose $still
    }
    puts "$joined repair cells joined their group"
}

# Stage databases
proc stage_path {stage {suffix odb}} {
    global build design
    file mkdir [file join $build $stage]
    return [file join $build $stage $design.$suffix]
}

proc load_stage {stage} {
    global threads
    set_thread_count $threads
    read_libraries
    read_db [stage_path $stage]
    read_constraints
    set_wire_model
}

# Functional constraints with the test inputs live
# The flow frees test_se and test_mode, so that repair buffers their nets and sees the scan and reset bypass
# paths. Sign-off holds them in each mode by case analysis, and times them only in shift, so the flow gives
# paths from them five core periods, about the 40 ns shift period.
proc read_constraints {} {
    global sdc
    read_sdc $sdc(func)
    set test_inputs [get_ports {test_se test_mode}]
    unset_case_analysis $test_inputs
    set_multicycle_path -setup -end 5 -from $test_inputs
    set_multicycle_path -hold -end 4 -from $test_inputs

    # Budget the scheduler's select-and-refill loop
    # The specification gives the loop 70% of the core period after placement. Bounding every register path
    # inside the scheduler there makes placement and repair keep it short. Sign-off times these paths at the
    # full period.
    set scheduler {}
    foreach cell [all_registers -cells] {
        if {[string match u_sched.* [get_full_name $cell]]} { lappend scheduler $cell }
    }
    if {[llength $scheduler] > 0} {
        set_max_delay [expr {0.7 * [get_property [get_clocks clk] period]}] -from $scheduler -to $scheduler
    }
}

proc save_stage {stage} {
    # Tie supply pins of cells added since the last stage
    global_connect
    write_db [stage_path $stage]
    write_verilog [stage_path $stage v]
}

# Reports
proc report_to {stage name commands} {
    set path [file join [file dirname [stage_path $stage]] $name]
    file delete $path
    foreach command [split [string trim $commands] "\n"] {
        set command [string trim $command]
        if {$command eq ""} continue
        tee -file $path -append -quiet [list uplevel #0 $command]
    }
    puts "Wrote $path"
}

set ::step_clock [clock milliseconds]
proc step_done {label} {
    set now [clock milliseconds]
    puts [format "Step %s took %.0f s" $label [expr {($now - $::step_clock) / 1000.0}]]
    set ::step_clock $now
}

# Log slack to the stage log and the run's slack record
proc report_slack {label} {
    global build
    set channel [open [file join $build slack.txt] a]
    foreach corner {slow fast} {
        set line [format "%s at %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
        puts $line
        puts $channel "[clock format [clock seconds] -format %H:%M] $line"
    }
    close $channel
}
