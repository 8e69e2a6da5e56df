# Tarifa-SM clock tree

source [file join [file dirname [info script]] setup.tcl]
set from [expr {[info exists ::env(CTS_FROM)] ? $::env(CTS_FROM) : "place"}]
puts "Clock tree on the $from database"
load_stage $from
set_dont_use $place(dont_use)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_utilization [expr {100 * $cts(max_utilization)}]
report_slack "Before the tree"

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, balanced apart from the registers. Their clock
# pins are disconnected here and join the leaf net of their own collar registers once the tree stands.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $name]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} {
            error "[$inst getName]/$name is not on clk"
        }
        $iterm disconnect
        lappend macro_pins $iterm
    }
}
puts "Took [llength $macro_pins] SRAM clock pins off clk"

# Build both trees
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) -distance_between_buffers $cts(buffer_distance) \
    -balance_levels -obstruction_aware -apply_ndr none
step_done "clock tree synthesis"

# Find the nets of each tree
# A tree runs through its buffers, and through the clock gates when asked. A leaf is a buffered net that
# reaches registers directly.
proc is_tree_buffer {inst} {
    return [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$inst getMaster] getName]]
}
proc is_clock_gate {inst} {
    return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}
proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}
proc tree_nets {port through_gates} {
    set nets {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {$through_gates && [is_clock_gate $inst] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return $nets
}
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_tree_buffer $inst] && ![is_clock_gate $inst]} { return 1 }
    }
    return 0
}
proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend sinks $iterm } }
    return $sinks
}

# Split tree nets over the fanout limit
# The tree builder can leave more than eight branches on the root of a gated tree. Their loads are shared out,
# in order along the row, over new buffers of the tree's own kind.
foreach net [concat [tree_nets clk 1] [tree_nets ctrl_clk 1]] {
    set sinks [sinks_of $net]
    if {[llength $sinks] <= $cts(cluster_size)} continue
    set sinks [lsort -integer -index 0 [lmap iterm $sinks { list [lindex [centre_of [$iterm getBBox]] 0] $iterm }]]
    set groups [expr {int(ceil([llength $sinks] / double($cts(cluster_size))))}]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
        set group [lmap item [lrange $sinks $first [expr {$first + $size - 1}]] { lindex $item 1 }]
        set x 0.0
        set y 0.0
        foreach iterm $group {
            lassign [centre_of [$iterm getBBox]] px py
            set x [expr {$x + $px / double($dbu) / [llength $group]}]
            set y [expr {$y + $py / double($dbu) / [llength $group]}]
        }
        set name [$net getName]_split_$first
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts(buffers) end]] $name]
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $branch
        }
        $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $buffer setPlacementStatus PLACED
    }
    puts "Split [$net getName] with [llength $sinks] loads over $groups buffers"
}

set ungated_leaves {}
foreach net [tree_nets clk 0] {
    if {[drives_registers $net] && [driver_inst $net] ne "NULL"} { lappend ungated_leaves $net }
}
puts "Ungated clk leaves: [llength $ungated_leaves]"

# Hang each macro on the leaf of its collar registers
# The collar is the wrapper's own registers, named under the macro's parent. The macro joins the leaf that
# clocks them nearest its clock pins. When that leaf has no room for two more sinks, its sinks farthest from the macro move
# to the nearest other ungated leaf with room, which sits at the same depth after balancing.
proc distance {iterm x y} {
    lassign [centre_of [$iterm getBBox]] px py
    return [expr {abs($px - $x) + abs($py - $y)}]
}
set macro_insts [lsort -unique [lmap iterm $macro_pins { $iterm getInst }]]
set macro_leaves {}
foreach inst $macro_insts {
    set name [$inst getName]
    regsub {\.u_sram\.u_macro$} $name {.} collar
    lassign [centre_of [[$inst findITerm A_CLK] getBBox]] pin_x pin_y

    # Pick the collar leaf nearest the clock pins
    set best NULL
    set best_distance 1e18
    foreach net $ungated_leaves {
        if {$net in $macro_leaves} continue
        set count 0
        foreach iterm [sinks_of $net] {
            if {[string first $collar [[$iterm getInst] getName]] == 0} { incr count }
        }
        set gap [distance [[driver_inst $net] findITerm X] $pin_x $pin_y]
        if {$count && $gap < $best_distance} {
            set best $net
            set best_count $count
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} { error "No ungated leaf clocks the collar of $name" }
    lappend macro_leaves $best

    # Make room for the two clock pins
    set order [lsort -real -decreasing -index 0 [lmap iterm [sinks_of $best] {
        set collar_pin [expr {[string first $collar [[$iterm getInst] getName]] == 0}]
        list [expr {[distance $iterm $pin_x $pin_y] + ($collar_pin ? 0 : 1e9)}] $iterm
    }]]
    set moved 0
    while {[llength [sinks_of $best]] > $cts(macro_leaf_fanout)} {
        set iterm [lindex $order $moved 1]
        lassign [centre_of [$iterm getBBox]] x y
        set target NULL
        set target_distance 1e18
        foreach net $ungated_leaves {
            if {$net in $macro_leaves || [llength [sinks_of $net]] >= $cts(cluster_size)} continue
            set gap [distance [[driver_inst $net] findITerm X] $x $y]
            if {$gap < $target_distance} {
                set target $net
                set target_distance $gap
            }
        }
        if {$target eq "NULL"} { error "No ungated leaf has room for a sink of [$best getName]" }
        $iterm disconnect
        $iterm connect $target
        incr moved
    }
    foreach pin {A_CLK A_BIST_CLK} { [$inst findITerm $pin] connect $best }

    # Drive the macro leaf hard
    # The two macro clock pins load the leaf more than registers do, and its edge at the collar registers came
    # out over the clock slew limit at the typical corner in the first routed probe.
    set driver [driver_inst $best]
    if {[is_tree_buffer $driver]} { $driver swapMaster [[ord::get_db] findMaster $cts(trim_strong)] }
    puts [format "%s on %s with %d collar registers, %d sinks moved, driver %.0f um from A_CLK" $name [$best getName] \
        $best_count $moved [expr {[distance [[driver_inst $best] findITerm X] $pin_x $pin_y] / double($dbu)}]]
}

# Give registers on mixed nets a leaf of their own
# A net that feeds both registers and deeper tree cells cannot be trimmed for its registers alone, so they
# move behind a new leaf buffer.
set separated 0
foreach net [tree_nets clk 1] {
    set registers {}
    set branches 0
    foreach iterm [sinks_of $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] || ([is_tree_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL")} {
            incr branches
        } elseif {![is_tree_buffer $inst]} {
            lappend registers $iterm
        }
    }
    if {!$branches || ![llength $registers]} continue
    set x 0
    set y 0
    foreach iterm $registers {
        lassign [centre_of [$iterm getBBox]] px py
        set x [expr {$x + $px / [llength $registers]}]
        set y [expr {$y + $py / [llength $registers]}]
    }
    set name [$net getName]_registers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts(buffers) 0]] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $branch
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    incr separated
}
puts "Registers of $separated mixed nets moved behind leaf buffers of their own"

# Trim the leaf arrivals
# The tree builder balances gated against free branches only roughly, and a macro's pins load its leaf. At the
# slow corner each late leaf gets stronger drivers on itself and its parent net, and each leaf whose sinks
# arrive more than the trim window ahead of the latest sink gets buffers ahead of its driver. Three rounds
# settle what the first one moves.
proc pin_of {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc clock_input {inst} {
    return [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
}
proc is_leaf {net} {
    set sinks 0
    foreach iterm [sinks_of $net] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} { return 0 }
        if {[is_tree_buffer $inst]} {
            if {[[$inst findITerm X] getNet] ne "NULL"} { return 0 }
            continue
        }
        incr sinks
    }
    return [expr {$sinks > 0 && [driver_inst $net] ne "NULL"}]
}
proc trim_leaves {round} {
    global cts block
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set leaves {}
    set arrivals {}
    foreach net [tree_nets clk 1] {
        if {![is_leaf $net]} continue
        set times {}
        foreach iterm [sinks_of $net] {
            if {[is_tree_buffer [$iterm getInst]]} continue
            lappend times [get_property [pin_of $iterm] arrival_max_rise]
        }
        lappend leaves [list $net [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        lappend arrivals {*}$times
    }
    set arrivals [lsort -real $arrivals]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set strong [[ord::get_db] findMaster $cts(trim_strong)]
    set trim [[ord::get_db] findMaster $cts(trim_buffer)]
    set upsized 0
    set delayed 0
    foreach leaf $leaves {
        lassign $leaf net earliest latest
        set driver [driver_inst $net]
        if {$latest > $median + $cts(trim_late)} {
            set parent [driver_inst [[clock_input $driver] getNet]]
            foreach inst [list $driver $parent] {
                if {$inst ne "NULL" && [is_tree_buffer $inst] && [$inst getMaster] ne $strong} {
                    $inst swapMaster $strong
                    incr upsized
                }
            }
            continue
        }
        set floor [expr {[lindex $arrivals end] - $cts(trim_window)}]
        if {$earliest > $floor} continue
        set count [expr {min(6, int(ceil(($floor - $earliest) / $cts(trim_step))))}]
        set input [clock_input $driver]
        set location [$driver getLocation]
        for {set index 0} {$index < $count} {incr index} {
            set parent [$input getNet]
            set name [$net getName]_trim_${round}_$index
            set buffer [odb::dbInst_create $block $trim $name]
            set branch [odb::dbNet_create $block ${name}_net]
            $branch setSigType CLOCK
            $input disconnect
            $input connect $branch
            [$buffer findITerm A] connect $parent
            [$buffer findITerm X] connect $branch
            $buffer setLocation {*}$location
            $buffer setPlacementStatus PLACED
            incr delayed
        }
    }
    puts [format "Leaf trim %d: %.3f to %.3f ns around a median of %.3f ns, %d drivers upsized, %d buffers added" \
        $round [lindex $arrivals 0] [lindex $arrivals end] $median $upsized $delayed]
}
foreach round {1 2 3} { trim_leaves $round }

# Match the ctrl_clk insertion to clk
# The crossings are timed as synchronous, so ctrl_clk gets delay cells at its root while they fit under clk's
# mean insertion at the slow corner, then buffers until it is within half a buffer of it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_insertion {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    return [expr {$count ? $total / $count : 0.0}]
}
set_clock_latency -source 0.0 [get_clocks ctrl_clk]
set clk_insertion [mean_insertion clk]
set ctrl_insertion [mean_insertion ctrl_clk]
puts [format "Mean insertion at slow: clk %.3f ns, ctrl_clk %.3f ns" $clk_insertion $ctrl_insertion]
set ctrl_port [$block findBTerm ctrl_clk]
lassign [centre_of [$ctrl_port getBBox]] port_x port_y
set added 0
foreach {cell step} $cts(match_cells) share {1.0 0.5} {
    while {$clk_insertion - $ctrl_insertion > $share * $step && $added < 16} {
        set root [$ctrl_port getNet]
        insert_buffer -buffer_cell $cell -net [$root getName] \
            -location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu + 10 + 4 * $added}]] \
            -buffer_name ctrl_clk_match_$added -net_name ctrl_clk_match_net_$added
        incr added
        estimate_parasitics -placement
        set before $ctrl_insertion
        set ctrl_insertion [mean_insertion ctrl_clk]
        set step [expr {$ctrl_insertion - $before}]
        puts [format "Match cell %s adds %.3f ns" $cell $step]
    }
}
puts [format "Added %d match cells, ctrl_clk mean insertion %.3f ns" $added $ctrl_insertion]
join_groups
detailed_placement
step_done "tree balance"

# Time the tree with the port budgets
# The constraints are read again so that the port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_slack "Clock tree"
report_clock_latency -clocks {clk ctrl_clk} -digits 3

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $cts(setup_margin) -max_utilization $max_utilization
repair_timing -hold -hold_margin $cts(hold_margin) -max_utilization $max_utilization -max_buffer_percent 10
step_done "timing repair"

# Legalize
join_groups
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "Repaired tree"

# Widen the trunk
# Every long net of either root tree that feeds only tree buffers and clock gates gets double width and
# spacing. Gated trees and short nets keep the default rule, to spare the crowded centre gap.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name $route(trunk_layers) {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_nets 0
foreach net [concat [tree_nets clk 0] [tree_nets ctrl_clk 0]] {
    if {[drives_registers $net]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < $route(trunk_length) * $dbu} continue
    if {$route(trunk_ndr)} { assign_ndr -ndr clock_trunk -net [$net getName] }
    incr trunk_nets
}
puts "Clock trunk: $trunk_nets nets, rule [expr {$route(trunk_ndr) ? "applied" : "not applied"}]"
global_connect
save_stage cts

# Report timing and the tree
report_to cts timing.rpt {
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
report_to cts design.rpt {
    report_cts
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_slack "Clock tree stage"
