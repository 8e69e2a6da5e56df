# Tarifa-SM scan stitching

source [file join [file dirname [info script]] setup.tcl]
set threads 3
load_stage place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port
# Buffers and clock gates are crossed through their A or CLK input, so a register behind a gate belongs to
# the port that feeds the gate.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} { set input [[$driver getInst] findITerm A] }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "no clock port behind [[$iterm getInst] getName]"
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan(cells)} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set port [clock_port [$inst findITerm CLK]]
    lappend flops [list [$inst getName] $port $x $y]
    dict set domain [$inst getName] $port
}

# Split them by clock tree
set core_flops [lsearch -all -inline -exact -index 1 $flops clk]
set control_flops [lsearch -all -inline -exact -index 1 $flops ctrl_clk]
if {[llength $core_flops] + [llength $control_flops] != [llength $flops]} {
    error "scan flops clocked from a port other than clk and ctrl_clk"
}
puts "Scan flops: [llength $flops], [llength $core_flops] on clk and [llength $control_flops] on ctrl_clk"

# Size the chains
set total [llength $flops]
set chains $scan(chains)
set sizes {}
for {set i 0} {$i < $chains} {incr i} {
    lappend sizes [expr {$total / $chains + ($i < $total % $chains)}]
}

# Find the band that holds the control registers
# Bands are cut by height, chain 0 at the bottom. The control registers go to the band of their median
# height, whose chain then carries them as its tail.
set control_y [lindex [lsort -real -index 3 $control_flops] [expr {[llength $control_flops] / 2}] 3]
set below [llength [lmap flop $flops { if {[lindex $flop 3] < $control_y} { set flop } else continue }]]
set control_chain 0
set reached [lindex $sizes 0]
while {$below >= $reached} {
    incr control_chain
    incr reached [lindex $sizes $control_chain]
}
if {[llength $control_flops] >= [lindex $sizes $control_chain]} {
    error "the ctrl_clk registers do not fit in one chain"
}

# Cut the clk registers into bands
set core_flops [lsort -real -index 3 $core_flops]
set start 0
for {set i 0} {$i < $chains} {incr i} {
    set count [lindex $sizes $i]
    if {$i == $control_chain} { incr count -[llength $control_flops] }
    set band($i) [lrange $core_flops $start [expr {$start + $count - 1}]]
    incr start $count
}

# Order flops along a hook from a start x
# East of the start the walk runs out along the lower half and back along the upper half, and west of it
# the walk runs east over the whole height, so it ends where the start is. Each stretch zigzags up and down
# columns 20 um wide.
set column_width 20.0
proc walk {members start} {
    global column_width
    set east_heights [lmap member $members {
        if {[lindex $member 2] >= $start} { lindex $member 3 } else continue
    }]
    set middle 1e9
    if {[llength $east_heights] > 0} {
        set middle [lindex [lsort -real $east_heights] [expr {[llength $east_heights] / 2}]]
    }
    set far [tcl::mathfunc::max {*}[lmap member $members { lindex $member 2 }]]
    set keyed {}
    foreach member $members {
        lassign $member name port x y
        set along $x
        if {$x >= $start && $y >= $middle} { set along [expr {2 * $far - $x}] }
        set column [expr {int(floor($along / $column_width))}]
        set across [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $name [expr {$column * 10000.0 + $across}]]
    }
    return [lmap member [lsort -real -index 1 $keyed] { lindex $member 0 }]
}

# Order each chain
# The control chain walks its clk band to the ctrl_clk registers and ends with them, so it changes clock
# tree once.
for {set i 0} {$i < $chains} {incr i} {
    set order($i) [walk $band($i) 0.0]
}
set control_start [tcl::mathfunc::min {*}[lmap flop $control_flops { lindex $flop 2 }]]
set order($control_chain) [concat [walk $band($control_chain) $control_start] [walk $control_flops $control_start]]

# Keep synchronizer first stages off the chain ends
# A first stage that also drives test_so has a load outside its synchronizer, which the crossing check
# rejects. Swapping it with the flop before it moves it inside the chain.
set first_stage {*.meta$*}
for {set i 0} {$i < $chains} {incr i} {
    if {[string match $first_stage [lindex $order($i) end]]} {
        set order($i) [lreplace $order($i) end-1 end [lindex $order($i) end] [lindex $order($i) end-1]]
    }
    if {[string match $first_stage [lindex $order($i) end]]} {
        error "chain $i still ends on a synchronizer first stage"
    }
}

# Net helpers
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc add_cell {master name anchor} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set box [$anchor getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Stitch the chains
# A lockup latch sits wherever a chain changes clock tree. It is clocked from the launching flop's clock
# net and is open while that clock is low, so the capturing flop sees the launched bit half a shift period
# later, whatever the skew between the trees.
set lockups {}
set report {}
for {set i 0} {$i < $chains} {incr i} {
    set net [port_net "test_si\[$i\]"]
    set previous NULL
    foreach name $order($i) {
        set inst [$block findInst $name]
        if {$previous ne "NULL" && [dict get $domain [$previous getName]] ne [dict get $domain $name]} {
            set latch [add_cell sg13g2_dllrq_1 scan_lockup_$i $previous]
            set tie [add_cell sg13g2_tiehi scan_lockup_${i}_tie $previous]
            set high [odb::dbNet_create $block scan_lockup_${i}_high]
            set latched [odb::dbNet_create $block scan_lockup_${i}_q]
            connect $tie L_HI $high
            connect $latch RESET_B $high
            connect $latch GATE_N [[$previous findITerm CLK] getNet]
            connect $latch D $net
            connect $latch Q $latched
            set net $latched
            lappend lockups [list scan_lockup_$i [$previous getName] [dict get $domain [$previous getName]] $name [dict get $domain $name]]
        }
        connect $inst SCD $net
        set net [output_net $inst]
        set previous $inst
    }

    # Drive test_so from the last flop
    set port [port_net "test_so\[$i\]"]
    foreach iterm [$port getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[[$tie getMaster] getName] eq "sg13g2_tielo"} { odb::dbInst_destroy $tie }
    }
    set buffer [add_cell sg13g2_buf_4 scan_out_$i $previous]
    connect $buffer A $net
    connect $buffer X $port
    lappend report [format "chain %d: %d flops, test_si\[%d\] -> %s ... %s -> test_so\[%d\]" \
        $i [llength $order($i)] $i [lindex $order($i) 0] [lindex $order($i) end] $i]
}
step_done "stitching"

# Repair the fanout that scan adds
# A flop whose Q already drives eight loads breaks the kit's fanout limit of 8 with its scan successor, so
# repair splits those nets. It also buffers the long scan hops to the west-edge pins.
set_dont_use $place(dont_use)
estimate_parasitics -placement
repair_nets [expr {100 * $place(max_utilization)}]
step_done "design repair"

# Legalize the new cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
step_done "legalization"
save_stage scan

# Report the chains
set out [file dirname [stage_path scan]]
set file [open [file join $out chains.rpt] w]
foreach line $report {
    puts $line
    puts $file $line
}
foreach lockup $lockups {
    set line [format "lockup %s: %s (%s) -> %s (%s)" {*}$lockup]
    puts $line
    puts $file $line
}
close $file
set file [open [file join $out chains.txt] w]
for {set i 0} {$i < $chains} {incr i} {
    foreach name $order($i) { puts $file "$i $name" }
}
close $file
report_to scan design.rpt {
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_slack Stitched
