# Tarifa-SM clock tree walks and trims

# Walk the trees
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

# Speed up the late leaves
# On extracted wires the tree's long nets come out later than their placement estimates. Each leaf whose
# latest sink arrives more than cts(trim_late) after the median at the slow corner gets stronger buffers on its
# whole path from the root, but for the buf_2 balance stages, whose delay is their purpose. The parasitics
# argument is the command that times the wires.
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

proc leaf_arrivals {} {
    set leaves {}
    set arrivals {}
    foreach net [tree_nets clk 1] {
        if {![is_leaf $net]} continue
        set times {}
        foreach iterm [sinks_of $net] {
            if {[is_tree_buffer [$iterm getInst]]} continue
            lappend times [get_property [pin_of $iterm] arrival_max_rise]
        }
        lappend leaves [list $net [tcl::mathfunc::max {*}$times]]
        lappend arrivals {*}$times
    }
    return [list $leaves [lsort -real $arrivals]]
}

proc speed_up_late_leaves {round parasitics} {
    global cts
    set_propagated_clock [all_clocks]
    eval $parasitics
    lassign [leaf_arrivals] leaves arrivals
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set strong [[ord::get_db] findMaster $cts(trim_strong)]
    set upsized 0
    foreach leaf $leaves {
        lassign $leaf net latest
        if {$latest <= $median + $cts(trim_late)} continue
        set inst [driver_inst $net]
        while {$inst ne "NULL" && [is_tree_buffer $inst]} {
            if {[[$inst getMaster] getName] ne $cts(trim_buffer) && [[$inst getMaster] getWidth] < [$strong getWidth]} {
                $inst swapMaster $strong
                incr upsized
            }
            set inst [driver_inst [[clock_input $inst] getNet]]
        }
    }
    puts [format "Late leaves %s: %.3f to %.3f ns around a median of %.3f ns, %d buffers upsized" \
        $round [lindex $arrivals 0] [lindex $arrivals end] $median $upsized]
}


# Bring leaf drivers to their sinks
# The tree builder keeps buffers off the macros, and some leaf drivers ended up across a bank from their
# registers, with a long leaf wire whose edge broke the clock slew limit. Each driver farther than the reach
# from its sinks' centre moves there, and legalization finds the nearest free site. Members of the centre
# gap's group stay, since the gap is a fence to them.
proc centre_leaf_drivers {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    foreach net [concat [tree_nets clk 1] [tree_nets ctrl_clk 1]] {
        if {![is_leaf $net]} continue
        set driver [driver_inst $net]
        if {![is_tree_buffer $driver] || [$driver getGroup] ne "NULL"} continue
        set sinks {}
        foreach iterm [sinks_of $net] {
            if {![is_tree_buffer [$iterm getInst]]} { lappend sinks $iterm }
        }
        set x 0.0
        set y 0.0
        foreach iterm $sinks {
            lassign [centre_of [$iterm getBBox]] px py
            set x [expr {$x + $px / double([llength $sinks])}]
            set y [expr {$y + $py / double([llength $sinks])}]
        }
        lassign [centre_of [$driver getBBox]] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach * $dbu} continue
        set master [$driver getMaster]
        $driver setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
        $driver setPlacementStatus PLACED
        incr moved
    }
    puts "Moved $moved leaf drivers to their sinks"
}

# Rebuild the branches below the clock gates
# The tree builder gives each gated net a tree of its own, with the root buffer at its top and buffers of the
# tree's kind at every level, whatever the load. Each gate's sinks are cut instead by location into groups of
# at most eight within the leaf reach, each driven by a leaf buffer at its centre, with levels of at most eight
# above them, cut within the level reach where that still halves the level, until the gate drives four at most.
# A leaf buffer is a buf_4 unless its group spans far. A gate whose leaf buffers lie beyond the gate reach
# drives one buffer beside it, since the gate cell is weak and its delay follows its wire.
proc span_of {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc cut_groups {items size {reach 0}} {
    set count [llength $items]
    if {$count <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set items [lsort -real -index $index $items]
    if {$count <= $size} {
        if {$reach <= 0 || [span_of $items] <= $reach} { return [list $items] }

        # A group that spans beyond the reach splits at its widest gap along its longer side
        set split 1
        set widest -1
        for {set position 1} {$position < $count} {incr position} {
            set gap [expr {[lindex $items $position $index] - [lindex $items [expr {$position - 1}] $index]}]
            if {$gap > $widest} {
                set widest $gap
                set split $position
            }
        }
    } else {
        set groups [expr {int(ceil($count / double($size)))}]
        set split [expr {$size * int(ceil($groups / 2.0))}]
    }
    return [concat [cut_groups [lrange $items 0 [expr {$split - 1}]] $size $reach] \
        [cut_groups [lrange $items $split end] $size $reach]]
}

proc branch_below {gate} {
    set sinks {}
    set buffers {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [sinks_of $net] {
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                lappend buffers $inst
                if {[[$inst findITerm X] getNet] ne "NULL"} { lappend pending [[$inst findITerm X] getNet] }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $buffers]
}

proc new_tree_buffer {master name location} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lassign $location x y
    $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc rebuild_gated_branches {ports} {
    global cts
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaf_master [[ord::get_db] findMaster $cts(gated_leaf)]
    set wide_master [[ord::get_db] findMaster $cts(gated_wide)]
    set strong_master [[ord::get_db] findMaster $cts(gated_strong)]
    set gates {}
    foreach port $ports {
        foreach net [tree_nets $port 1] {
            foreach iterm [sinks_of $net] {
                set inst [$iterm getInst]
                if {[is_clock_gate $inst] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} { lappend gates $inst }
            }
        }
    }
    set by_name {}
    foreach gate $gates { dict set by_name [$gate getName] $gate }
    set gates [lmap name [lsort [dict keys $by_name]] { dict get $by_name $name }]
    set removed 0
    set added 0
    set count 0
    foreach gate $gates {
        incr count
        lassign [branch_below $gate] sinks buffers
        set gclk [[$gate findITerm GCLK] getNet]

        # Take the old branch off
        foreach buffer $buffers {
            set net [[$buffer findITerm X] getNet]
            odb::dbInst_destroy $buffer
            if {$net ne $gclk && $net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
        }
        foreach iterm $sinks { $iterm disconnect }

        # Leaf groups
        set items [lmap iterm $sinks { concat [centre_of [$iterm getBBox]] [list $iterm] }]
        set level {}
        set index 0
        foreach group [cut_groups $items $cts(cluster_size) [expr {$cts(gated_reach) * $dbu}]] {
            set xs [lmap item $group { lindex $item 0 }]
            set ys [lmap item $group { lindex $item 1 }]
            set span [span_of $group]
            set master [expr {$span > $cts(gated_span) * $dbu ? $wide_master : $leaf_master}]
            set centre [list [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs]}] \
                [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys]}]]
            set buffer [new_tree_buffer $master "clkgate_${count}_0_$index" $centre]
            foreach item $group { [lindex $item 2] connect [[$buffer findITerm X] getNet] }
            lappend level [concat $centre [list $buffer]]
            incr index
            incr added
        }

        # Upper levels of eight, and one driver beside the gate
        # A gate is a weak cell, so beyond a few leaf buffers, or far ones, it drives one buffer next to it
        # instead. A level that spans beyond the level reach is halved once more, so that no net of the branch
        # crosses the die: on extracted wires a buf_8 net of 1.9 mm took 0.50 ns against 0.08 estimated.
        set depth 1
        set gate_box [list {*}[centre_of [[$gate findITerm GCLK] getBBox]] $gate]
        if {[llength $level] > $cts(gate_fanout) || [span_of [concat [list $gate_box] $level]] > $cts(gate_reach) * $dbu} {
            set reach [expr {$cts(level_reach) * $dbu}]
            while {[llength $level] > $cts(cluster_size) || ([llength $level] > 1 && [span_of $level] > $reach)} {
                set upper {}
                set index 0
                if {[llength $level] > $cts(cluster_size)} {
                    set groups [cut_groups $level $cts(cluster_size) $reach]
                    if {2 * [llength $groups] > [llength $level]} { set groups [cut_groups $level $cts(cluster_size)] }
                } else {
                    set groups [cut_groups $level [expr {int(ceil([llength $level] / 2.0))}]]
                    if {[llength $groups] >= [llength $level]} break
                }
                foreach group $groups {
                    set xs [lmap item $group { lindex $item 0 }]
                    set ys [lmap item $group { lindex $item 1 }]
                    set centre [list [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs]}] \
                        [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys]}]]
                    set buffer [new_tree_buffer $wide_master "clkgate_${count}_${depth}_$index" $centre]
                    foreach item $group { [[lindex $item 2] findITerm A] connect [[$buffer findITerm X] getNet] }
                    lappend upper [concat $centre [list $buffer]]
                    incr index
                    incr added
                }
                set level $upper
                incr depth
            }
            set master [expr {[llength $level] > $cts(gate_fanout) ? $strong_master : $wide_master}]
            set buffer [new_tree_buffer $master "clkgate_${count}_driver" [centre_of [[$gate findITerm GCLK] getBBox]]]
            foreach item $level { [[lindex $item 2] findITerm A] connect [[$buffer findITerm X] getNet] }
            set level [list [list 0 0 $buffer]]
            incr added
        }
        foreach item $level { [[lindex $item 2] findITerm A] connect $gclk }
    }
    puts "Gated branches rebuilt below [llength $gates] gates: $removed buffers removed, $added added"
}

# Hang each gate where its branch meets the free registers
# A gate and its leaf buffers take longer than a free leaf buffer, so each gate moves up its branch of the
# trunk, one level at a time, while that brings its registers' mean arrival nearer the median of the free
# registers at the slow corner. A level at the fanout limit stops the climb.
proc register_arrival {iterm} {
    return [get_property [pin_of $iterm] arrival_max_rise]
}

proc register_median {port} {
    set times {}
    foreach net [tree_nets $port 1] {
        foreach iterm [sinks_of $net] {
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} continue
            lappend times [register_arrival $iterm]
        }
    }
    set times [lsort -real $times]
    return [lindex $times [expr {[llength $times] / 2}]]
}

proc hoist_gates {port round} {
    global cts
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set target [register_median $port]
    set moves 0
    set gates {}
    foreach net [tree_nets $port 0] {
        foreach iterm [sinks_of $net] {
            set inst [$iterm getInst]
            if {[is_clock_gate $inst] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} { lappend gates $inst }
        }
    }
    set lates {}
    foreach gate $gates {
        set times {}
        foreach iterm [lindex [branch_below $gate] 0] {
            if {[is_clock_gate [$iterm getInst]]} continue
            lappend times [register_arrival $iterm]
        }
        if {![llength $times]} continue
        set late [expr {[::tcl::mathop::+ {*}$times] / [llength $times] - $target}]
        lappend lates $late
        set clock_pin [$gate findITerm CLK]
        set arrival [register_arrival $clock_pin]
        if {$late < $cts(hoist_late)} continue
        while {$late > 0} {
            set net [$clock_pin getNet]
            set driver [driver_inst $net]
            if {$driver eq "NULL" || ![is_tree_buffer $driver]} break
            set input [clock_input $driver]
            set parent [$input getNet]
            if {[llength [sinks_of $parent]] >= $cts(cluster_size)} break
            set saving [expr {$arrival - [register_arrival $input]}]
            if {$saving <= 0 || $late - $saving < -$late} break
            $clock_pin disconnect
            $clock_pin connect $parent
            set late [expr {$late - $saving}]
            set arrival [expr {$arrival - $saving}]
            incr moves
        }
    }
    set lates [lsort -real $lates]
    puts [format "Gate hoist %s on %s: register median %.3f ns, gated means %.3f to %.3f ns late, %d moves" \
        $round $port $target [lindex $lates 0] [lindex $lates end] $moves]
}

# Balance the leaves under the latest registers
# Each leaf whose registers arrive on average more than the balance window ahead of the latest registers (the
# 99th percentile at the slow corner) needs buf_2 stages ahead of its driver, and each SRAM leaf aims at
# cts(macro_advance) ahead of that window. Stages that every branch of a buffer or gate needs go ahead of
# that buffer or gate instead, once for the whole branch. A late SRAM leaf moves its buffer up one level.
proc pad_driver {driver count label} {
    global cts
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cts(trim_buffer)]
    set input [clock_input $driver]
    set location [$driver getLocation]
    set output [$driver findITerm [expr {[is_clock_gate $driver] ? "GCLK" : "X"}]]
    for {set index 0} {$index < $count} {incr index} {
        set parent [$input getNet]
        set name [[$output getNet] getName]_${label}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block ${name}_net]
        $branch setSigType CLOCK
        $input disconnect
        $input connect $branch
        [$buffer findITerm A] connect $parent
        [$buffer findITerm X] connect $branch
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
    }
}

proc balance_leaves {port round {parasitics {estimate_parasitics -placement}}} {
    global cts
    set_propagated_clock [all_clocks]
    eval $parasitics
    set order [tree_nets $port 1]
    set leaves {}
    set times {}
    foreach net $order {
        if {![is_leaf $net]} continue
        set arrivals {}
        set macro 0
        foreach iterm [sinks_of $net] {
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} continue
            if {[[$inst getMaster] isBlock]} { set macro 1 }
            lappend arrivals [register_arrival $iterm]
        }
        lappend leaves [list $net [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $macro]
        if {!$macro} { lappend times {*}$arrivals }
    }
    set times [lsort -real $times]
    set latest [lindex $times [expr {int(0.99 * [llength $times])}]]
    set floor [expr {$latest - $cts(balance_window)}]
    set strong [[ord::get_db] findMaster $cts(trim_strong)]

    # Stages each leaf needs
    set need {}
    set upsized 0
    set raised 0
    foreach leaf $leaves {
        lassign $leaf net mean macro
        set driver [driver_inst $net]
        set target [expr {$macro ? $floor - $cts(macro_advance) : $floor}]
        set gap [expr {$target - $mean}]
        if {$gap > $cts(balance_tolerance)} {
            dict set need $net [expr {min($cts(balance_stages), int(ceil($gap / $cts(trim_step))))}]
        } elseif {$macro && $gap < -$cts(balance_tolerance)} {
            set feed [[clock_input $driver] getNet]
            set above [driver_inst $feed]
            if {$above eq "NULL" || ![is_tree_buffer $above]} continue
            set parent [[clock_input $above] getNet]
            if {[llength [sinks_of $parent]] >= $cts(cluster_size)} continue
            [clock_input $driver] disconnect
            [clock_input $driver] connect $parent
            incr raised
        } elseif {$round in {1 eco1} && $mean > $latest - $cts(balance_tolerance) && [is_tree_buffer $driver] \
                && [[$driver getMaster] getWidth] < [$strong getWidth]} {
            $driver swapMaster $strong
            incr upsized
        }
    }

    # Share stages up the branches
    set children {}
    foreach net $order {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || (![is_tree_buffer $driver] && ![is_clock_gate $driver])} continue
        dict lappend children [[clock_input $driver] getNet] $net
    }
    foreach net [lreverse $order] {
        if {![dict exists $children $net]} continue
        set driver [driver_inst $net]
        if {$driver eq "NULL" || (![is_tree_buffer $driver] && ![is_clock_gate $driver])} continue
        set direct 0
        foreach iterm [sinks_of $net] {
            set inst [$iterm getInst]
            if {![is_tree_buffer $inst] && ![is_clock_gate $inst]} { set direct 1 }
        }
        if {$direct} continue
        set shared $cts(balance_stages)
        foreach child [dict get $children $net] {
            set shared [expr {min($shared, [dict exists $need $child] ? [dict get $need $child] : 0)}]
        }
        if {$shared < 1} continue
        foreach child [dict get $children $net] { dict incr need $child -$shared }
        dict set need $net $shared
    }

    # Put the stages in
    set padded 0
    set stages 0
    dict for {net count} $need {
        if {$count < 1} continue
        pad_driver [driver_inst $net] $count balance${round}
        incr padded
        incr stages $count
    }
    puts [format "Leaf balance %s on %s: registers %.3f to %.3f ns, latest %.3f ns, %d drivers padded with %d stages, %d upsized, %d SRAM buffers raised" \
        $round $port [lindex $times 0] [lindex $times end] $latest $padded $stages $upsized $raised]
}

# Raise the SRAM clock pins that lead the latest register by more than the skew limit
# make check-clock holds clk's skew over all sinks, the SRAM clock pins included, to 0.6 ns at every corner.
# The balance aims each SRAM leaf ahead of the registers' window on placement estimates, and on extracted wires
# some SRAM leaves came out further ahead than the registers' spread allows: on the detailed-route database of
# commit 25f6208 the SRAM clock pins lay from 1.886 ns and the registers up to 2.571 ns at the slow corner.
# Each SRAM leaf that leads the latest register by more than cts(macro_skew) gets one buf_2 stage at a time
# ahead of its buffer, timed again after each, up to cts(macro_stages). An SRAM that is clocked later needs more
# hold delay on its inputs, which the repair that follows puts in. It takes the wires as they are timed.
proc raise_early_macros {label} {
    global cts
    set_propagated_clock [all_clocks]
    set raised 0
    set stages 0
    for {set pass 0} {$pass < $cts(macro_stages)} {incr pass} {
        set latest 0.0
        set early {}
        set first 1e9
        foreach net [tree_nets clk 1] {
            foreach iterm [sinks_of $net] {
                set inst [$iterm getInst]
                if {[is_tree_buffer $inst] || [is_clock_gate $inst]} continue
                set time [register_arrival $iterm]
                if {![string is double -strict $time]} { error "No clock arrival at [$inst getName]" }
                if {[[$inst getMaster] isBlock]} {
                    if {![dict exists $early $net] || $time < [dict get $early $net]} { dict set early $net $time }
                    set first [expr {min($first, $time)}]
                } else {
                    set latest [expr {max($latest, $time)}]
                }
            }
        }
        if {$pass == 0} {
            puts [format "SRAM clock pins %s: from %.3f ns, latest register %.3f ns at slow" $label $first $latest]
        }
        set padded 0
        dict for {net time} $early {
            if {$time >= $latest - $cts(macro_skew)} continue
            pad_driver [driver_inst $net] 1 raise_${label}_$pass
            incr padded
            if {!$pass} { incr raised }
        }
        incr stages $padded
        if {!$padded} break
    }
    puts [format "SRAM clock pins %s: %d SRAM leaves raised with %d stages, limit %.2f ns" $label $raised $stages \
        $cts(macro_skew)]
}
