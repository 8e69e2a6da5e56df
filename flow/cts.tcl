# Tarifa-SM clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] tree.tcl]
set from [expr {[info exists ::env(CTS_FROM)] ? $::env(CTS_FROM) : "place"}]
puts "Clock tree on the $from database"
load_stage $from
set_dont_use $place(dont_use)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_utilization [expr {100 * $cts(max_utilization)}]
set cts(leaf_reach) 60
set cts(macro_levels) 1
set cts(macro_buffer) sg13g2_buf_8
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
# Without -no_insertion_delay the tree builder puts the clock gates on one tree and the free registers on
# another, joined only at the port and matched by a chain of delay buffers, so that no path between them
# shares any of its clock path. With it, gates and registers are clustered together under one trunk.
clock_tree_synthesis -root_buf $cts(root_buffer) -tree_buf $cts(tree_buffer) -buf_list $cts(buffers) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) -distance_between_buffers $cts(buffer_distance) \
    -apply_ndr none -no_insertion_delay
step_done "clock tree synthesis"

# Size the gated branches and hang the late ones higher
rebuild_gated_branches {clk ctrl_clk}
foreach round {1 2} { hoist_gates clk $round }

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

# Give each macro a buffer beside its collar
# The collar is the wrapper's own registers, named under the macro's parent. The SRAM's hold time on its
# inputs is 0.85 to 1.08 ns at the slow corner. The macro gets a buffer of its own near its clock pins, fed
# from the net cts(macro_levels) levels above the leaf that clocks the collar nearest those pins. The leaf
# balance below then sets its arrival cts(macro_advance) ahead of the registers' window, which the skew
# limit over all sinks allows. A net at the fanout limit passes the buffer to the level below, and where even
# the leaf is full, its sink farthest from the macro moves to the nearest ungated leaf with room.
proc distance {iterm x y} {
    lassign [centre_of [$iterm getBBox]] px py
    return [expr {abs($px - $x) + abs($py - $y)}]
}
set macro_master [[ord::get_db] findMaster $cts(macro_buffer)]
# Order the macros by name, since handles sort by memory address and change the buffer names between runs
set macro_insts {}
foreach iterm $macro_pins { dict set macro_insts [[$iterm getInst] getName] [$iterm getInst] }
set macro_insts [lmap name [lsort [dict keys $macro_insts]] { dict get $macro_insts $name }]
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
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} { error "No ungated leaf clocks the collar of $name" }
    lappend macro_leaves $best

    # Climb the collar's branch
    set chain [list $best]
    set net $best
    while {[llength $chain] <= $cts(macro_levels)} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![is_tree_buffer $driver]} break
        set net [[clock_input $driver] getNet]
        lappend chain $net
    }
    set feed NULL
    for {set level [expr {[llength $chain] - 1}]} {$level >= 0} {incr level -1} {
        if {[llength [sinks_of [lindex $chain $level]]] < $cts(cluster_size)} {
            set feed [lindex $chain $level]
            break
        }
    }

    # Make room on the leaf when every level is full
    set moved 0
    if {$feed eq "NULL"} {
        set level 0
        set feed $best
        set farthest [lindex [lsort -real -decreasing -index 0 [lmap iterm [sinks_of $best] {
            list [distance $iterm $pin_x $pin_y] $iterm
        }]] 0 1]
        lassign [centre_of [$farthest getBBox]] x y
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
        $farthest disconnect
        $farthest connect $target
        set moved 1
    }

    # Hang the macro on a buffer of its own
    set buffer_name clkbuf_macro_[llength $macro_leaves]
    set buffer [odb::dbInst_create $block $macro_master $buffer_name]
    set branch [odb::dbNet_create $block ${buffer_name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $branch
    foreach pin {A_CLK A_BIST_CLK} { [$inst findITerm $pin] connect $branch }
    $buffer setLocation [expr {int($pin_x - [$macro_master getWidth] / 2)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    lappend macro_leaves $branch
    puts [format "%s on its own buffer, %d levels above the collar leaf %s, %d sinks moved" $name $level \
        [$best getName] $moved]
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

# Bring leaf drivers to their sinks, then balance the leaves
centre_leaf_drivers $cts(leaf_reach)
foreach round {1 2 3} { balance_leaves clk $round }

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

# Repair setup
# Hold is repaired once, on global-route wires (flow/groute.tcl). Repaired here on placement estimates, it put
# in 1,458 delay cells, and the global-route repair then found 632 endpoints that the estimates had misjudged
# and put in 704 more (run record "Hold repair on global-route wires").
repair_timing -setup -setup_margin $cts(setup_margin) -max_utilization $max_utilization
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
