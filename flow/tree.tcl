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

# Trim the leaf arrivals
# The tree builder balances gated against free branches only roughly, and a macro's pins load its leaf. At the
# slow corner each late leaf gets stronger buffers on its whole path from the root, and each leaf whose sinks
# arrive more than the trim window ahead of the latest sink gets buffers ahead of its driver, but for the
# macros' leaves, which are clocked early on purpose. The parasitics
# argument is the command that times the wires: placement estimates at the tree, global routes later.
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
        set macro 0
        foreach iterm [sinks_of $net] {
            if {[is_tree_buffer [$iterm getInst]]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
            lappend times [get_property [pin_of $iterm] arrival_max_rise]
        }
        lappend leaves [list $net [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $macro]
        lappend arrivals {*}$times
    }
    return [list $leaves [lsort -real $arrivals]]
}

proc trim_leaves {round parasitics} {
    global cts block
    set_propagated_clock [all_clocks]
    eval $parasitics
    lassign [leaf_arrivals] leaves arrivals
    set first [lindex $arrivals 0]
    set last [lindex $arrivals end]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set strong [[ord::get_db] findMaster $cts(trim_strong)]
    set trim [[ord::get_db] findMaster $cts(trim_buffer)]

    # Speed up late leaves first, so that the early ones are trimmed against what is left
    set upsized 0
    foreach leaf $leaves {
        lassign $leaf net earliest latest macro
        if {$latest <= $median + $cts(trim_late)} continue
        set inst [driver_inst $net]
        while {$inst ne "NULL" && [is_tree_buffer $inst]} {
            if {[$inst getMaster] ne $strong} {
                $inst swapMaster $strong
                incr upsized
            }
            set inst [driver_inst [[clock_input $inst] getNet]]
        }
    }
    if {$upsized} {
        eval $parasitics
        lassign [leaf_arrivals] leaves arrivals
    }

    # Delay early leaves
    set delayed 0
    set floor [expr {[lindex $arrivals end] - $cts(trim_window)}]
    foreach leaf $leaves {
        lassign $leaf net earliest latest macro
        if {$macro || $earliest > $floor} continue
        set driver [driver_inst $net]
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
    puts [format "Leaf trim %s: %.3f to %.3f ns around a median of %.3f ns, %d drivers upsized, then %.3f to %.3f ns, %d buffers added" \
        $round $first $last $median $upsized [lindex $arrivals 0] [lindex $arrivals end] $delayed]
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
