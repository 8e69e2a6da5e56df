# Tarifa-SM IR drop ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] guides.tcl]
source [file join [file dirname [info script]] diodes.tcl]
set ::clock_tree_built 1
set out $::env(IR_OUT)
file mkdir $out
set_thread_count $threads
read_libraries
read_db $::env(IR_START_DB)

# Time the functional mode as sign-off does
# The flow's own constraints also bound the scheduler loop at 70% of the period. That budget holds at placement,
# and the routed design is held to the full period, so the ECO reads the functional constraints alone.
read_sdc $sdc(func)
set_wire_model
set_dont_use $place(dont_use)
unset_dont_use $route(diode)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set max_utilization [expr {100 * $cts(max_utilization)}]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {int(round($value * $::dbu))}] }

# ECO settings
# A new via stack may push at most two signal nets aside, and only nets with slack to spare, because each such
# net is routed again. Stacks and Metal5 segments go within a margin of each hot box. Straps run from the box to
# the taps' row at mid-height, where the current comes from.
set ir(straps_per_gap) 2
set ir(box_margin) 10.0
set ir(halo) 0.3
set ir(max_blockers) 2
set ir(reroute_limit) 400
set ir(reroute_setup) 0.15
set ir(reroute_hold) 0.05
set ir(clock_spacing) 6.0
set ir(clock_reach) 24.0
set ir(tolerance) 0.005
set ir(bucket) 10000
# Every new shape's edges lie on this grid (dbu): TopMetal1's rule grid is 5 nm.
set ir(grid) 10
set arguments [list -droute_end_iter $route(detail_iterations) -output_drc [file join $out drc.rpt] -verbose 1]

# Log slack to the log and the ECO's slack record
proc log_slack {label} {
    set channel [open [file join $::out slack.txt] a]
    foreach corner {slow fast} {
        set line [format "%s at %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
        puts $line
        puts $channel $line
    }
    close $channel
}

# List endpoints near or past their limit, with their worst slack
proc endpoint_slacks {} {
    set slacks [dict create]
    foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0.1] {
            dict set slacks $delay,[get_full_name [get_property $path endpoint]] [get_property $path slack]
        }
    }
    return $slacks
}

# Record the worst and total slack of each check at each corner
proc slack_totals {} {
    set totals {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            lappend totals [worst_slack -corner $corner -$delay] [total_negative_slack -corner $corner -$delay]
        }
    }
    return $totals
}

# Time the start on its own extracted parasitics
foreach corner {slow fast} { read_spef -corner $corner $::env(IR_START_SPEF) }
file delete [file join $out slack.txt]
log_slack "IR ECO start"
set start_slacks [endpoint_slacks]
set start_totals [slack_totals]
set start_antennas [check_antennas]
puts "Start: [dict size $start_slacks] endpoints within 0.1 ns of a limit, $start_antennas antenna nets"
step_done "start timing"

# Read the hot boxes
set hot {}
set channel [open $::env(IR_HOTSPOTS)]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string match net\t* $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] name x0 y0 x1 y1 nodes worst
    if {$name ni {VDD VSS} || ![string is double -strict $worst]} { error "Cannot read hot box: $line" }
    lappend hot [list $name [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    puts [format "Hot box %s (%.1f, %.1f) to (%.1f, %.1f) um, %d nodes, worst %.2f mV" \
        $name $x0 $y0 $x1 $y1 $nodes $worst]
}
close $channel
if {![llength $hot]} { error "No hot box in $::env(IR_HOTSPOTS)" }

# Find the grid of each rail
# Straps and rails are told apart by size. The via stack is read from the first Metal1 via of the rail, and the
# strap-crossing via from the TopVia1 arrays over Metal5 straps.
set core [$block getCoreArea]
set tap_row [expr {[[$block getDieArea] yMax] / 2}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    set metal5 {}
    set rails {}
    set stack_at {}
    set crossing_vias [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                set bottom [[$via getBottomLayer] getName]
                if {$bottom eq "Metal1" && $stack_at eq ""} { set stack_at [$box getViaXY] }
                if {$bottom eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1"} {
                    foreach part [$via getBoxes] {
                        if {[[$part getTechLayer] getName] eq "Metal5"} {
                            dict incr crossing_vias [list $via [$part getDY]]
                        }
                    }
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$layer eq "TopMetal1" && [$box getDY] > [$core dy] / 2} { lappend straps $rect }
            if {$layer eq "Metal5" && [$box getDX] > 10 * [$box getDY]} { lappend metal5 $rect }
            if {$layer eq "Metal1" && [$box getDX] > 10 * [$box getDY]} { lappend rails $rect }
        }
    }
    set stack {}
    set stacks [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            if {[[[$box getBlockVia] getBottomLayer] getName] eq "Metal1"} { dict set stacks [$box getViaXY] 1 }
            if {[$box getViaXY] eq $stack_at} {
                lappend stack [list [[[$box getBlockVia] getBottomLayer] getRoutingLevel] [$box getBlockVia]]
            }
        }
    }
    set stack [lmap level [lsort -integer -index 0 $stack] { lindex $level 1 }]
    set strap_height [expr {[lindex $metal5 0 3] - [lindex $metal5 0 1]}]
    set crossing ""
    set best 0
    dict for {key uses} $crossing_vias {
        lassign $key via height
        if {$height == $strap_height && $uses > $best} {
            set crossing $via
            set best $uses
        }
    }
    if {[llength $straps] < 2 || ![llength $metal5] || ![llength $rails] || [llength $stack] != 5 || \
        $crossing eq ""} {
        error "The $name grid is not the one the power stage builds"
    }
    set strap_width [expr {[lindex $straps 0 2] - [lindex $straps 0 0]}]
    set grid($name,straps) [lsort -integer [lmap rect $straps { expr {([lindex $rect 0] + [lindex $rect 2]) / 2} }]]
    set grid($name,metal5) $metal5
    set grid($name,rails) $rails
    set grid($name,stack) $stack
    set grid($name,stacks) $stacks
    set grid($name,crossing) $crossing
    puts [format "%s grid: %d TopMetal1 straps %.2f um wide, %d Metal5 straps, %d rails, stack %s, crossing via %s" \
        $name [llength $straps] [um $strap_width] [llength $metal5] [llength $rails] \
        [join [lmap via $stack { $via getName }] +] [$crossing getName]]
}

# Index what a new shape could touch
# Signal wires and vias inside the grown hot boxes, the other rail's shapes, and the macros go into buckets by
# layer. A via counts with its outline on both of its metal layers.
set margin [dbu $ir(box_margin)]
set regions [lmap box $hot {
    lassign $box name x0 y0 x1 y1
    list [expr {$x0 - 2 * $margin}] [expr {$y0 - 2 * $margin}] [expr {$x1 + 2 * $margin}] [expr {$y1 + 2 * $margin}]
}]
proc index_shape {layer x0 y0 x1 y1 owner} {
    global index ir
    for {set column [expr {$x0 / $ir(bucket)}]} {$column <= $x1 / $ir(bucket)} {incr column} {
        for {set row [expr {$y0 / $ir(bucket)}]} {$row <= $y1 / $ir(bucket)} {incr row} {
            lappend index($layer,$column,$row) [list $x0 $y0 $x1 $y1 $owner]
        }
    }
}
proc in_regions {x0 y0 x1 y1} {
    foreach region $::regions {
        lassign $region rx0 ry0 rx1 ry1
        if {$x1 >= $rx0 && $x0 <= $rx1 && $y1 >= $ry0 && $y0 <= $ry1} { return 1 }
    }
    return 0
}
set checked {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set indexed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {![in_regions {*}$rect]} continue
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer in $checked} { index_shape $layer {*}$rect $net; incr indexed }
            }
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [[$box getTechLayer] getName]
                if {$layer in $checked} { index_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name }
                continue
            }
            lassign [$box getViaXY] x y
            foreach part [[$box getBlockVia] getBoxes] {
                set layer [[$part getTechLayer] getName]
                if {$layer in $checked} {
                    index_shape $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] $name
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                index_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name
            }
        }
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach layer {Metal2 Metal3 Metal4} {
            index_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] macro
        }
    }
}
puts "Indexed $indexed signal shapes in the hot regions"
step_done "shape index"

# List the owners of shapes near a rectangle, other than the rail itself
proc blockers {layer x0 y0 x1 y1 rail halo} {
    global index ir
    set x0 [expr {$x0 - $halo}]
    set y0 [expr {$y0 - $halo}]
    set x1 [expr {$x1 + $halo}]
    set y1 [expr {$y1 + $halo}]
    set owners {}
    for {set column [expr {$x0 / $ir(bucket)}]} {$column <= $x1 / $ir(bucket)} {incr column} {
        for {set row [expr {$y0 / $ir(bucket)}]} {$row <= $y1 / $ir(bucket)} {incr row} {
            if {![info exists index($layer,$column,$row)]} continue
            foreach item $index($layer,$column,$row) {
                lassign $item sx0 sy0 sx1 sy1 owner
                if {$owner eq $rail || $sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} continue
                if {$owner ni $owners} { lappend owners $owner }
            }
        }
    }
    return $owners
}

# Place a via and index its metal
proc add_via {wire via x y rail} {
    odb::dbSBox_create $wire $via $x $y STRIPE
    foreach part [$via getBoxes] {
        set layer [[$part getTechLayer] getName]
        if {$layer in $::checked} {
            index_shape $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] \
                [expr {$y + [$part yMax]}] $rail
        }
    }
}

# Tell whether a signal net may be routed again
# Clock nets never move for a stack, and other nets only with slack to spare at both limits.
set reroutable [dict create]
proc may_reroute {net} {
    global reroutable ir
    if {$net in {VDD VSS macro}} { return 0 }
    if {[dict exists $reroutable $net]} { return [dict get $reroutable $net] }
    set allowed 0
    set driver [$net getFirstOutput]
    if {[$net getSigType] eq "SIGNAL" && $driver ne "NULL"} {
        set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$pin ne "NULL"} {
            set allowed [expr {[get_property $pin slack_max] >= $ir(reroute_setup) && \
                [get_property $pin slack_min] >= $ir(reroute_hold)}]
        }
    }
    dict set reroutable $net $allowed
    return $allowed
}

# Add the straps, stacks and Metal5 segments of each rail
set strap_layer [$tech findLayer TopMetal1]
set metal5_layer [$tech findLayer Metal5]
set halo [dbu $ir(halo)]
set top_spacing [dbu 1.64]
set reroute [dict create]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set wire [odb::dbSWire_create $net ROUTED]
    set stack $grid($name,stack)
    set crossing $grid($name,crossing)
    set half [expr {[[$crossing getBBox] getDX] / 2}]
    set height [expr {[[$crossing getBBox] getDY] / 2}]
    set boxes {}
    foreach box $hot {
        lassign $box rail bx0 by0 bx1 by1
        if {$rail eq $name} { lappend boxes [list $bx0 $by0 $bx1 $by1] }
    }
    set count(straps) 0
    set count(crossings) 0
    set count(stacks) 0
    set count(stacks_left) 0
    set count(segments) 0
    set count(segments_left) 0

    # Put straps between the existing ones over each box
    set spans [dict create]
    foreach left [lrange $grid($name,straps) 0 end-1] right [lrange $grid($name,straps) 1 end] {
        for {set k 1} {$k <= $ir(straps_per_gap)} {incr k} {
            set x [expr {$left + ($right - $left) * $k / ($ir(straps_per_gap) + 1)}]
            set x [expr {$x - $x % 10}]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x < $bx0 || $x > $bx1} continue
                set y0 [expr {min($by0, $tap_row) - $margin}]
                set y1 [expr {max($by1, $tap_row) + $margin}]
                if {[dict exists $spans $x]} {
                    lassign [dict get $spans $x] other0 other1
                    set y0 [expr {min($y0, $other0)}]
                    set y1 [expr {max($y1, $other1)}]
                }
                # Strap ends sit on the manufacturing grid: the release run's ends at hot box edges were off it.
                set y0 [expr {max($y0, [$core yMin])}]
                set y1 [expr {min($y1, [$core yMax])}]
                dict set spans $x [list [expr {$y0 - $y0 % $ir(grid)}] [expr {$y1 + (-$y1) % $ir(grid)}]]
            }
        }
    }
    set new {}
    dict for {x span} $spans {
        lassign $span y0 y1
        if {[llength [blockers TopMetal1 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 $name $top_spacing]]} {
            puts [format "%s strap at %.2f um left out: TopMetal1 is taken" $name [um $x]]
            continue
        }
        odb::dbSBox_create $wire $strap_layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 STRIPE
        index_shape TopMetal1 [expr {$x - $half}] $y0 [expr {$x + $half}] $y1 $name
        lappend new $x
        incr count(straps)

        # Join every Metal5 strap of the rail that it crosses
        foreach rect $grid($name,metal5) {
            lassign $rect mx0 my0 mx1 my1
            if {$mx0 > $x - $half || $mx1 < $x + $half || $my0 < $y0 || $my1 > $y1} continue
            add_via $wire $crossing $x [expr {($my0 + $my1) / 2}] $name
            incr count(crossings)
        }
    }

    # Tell whether a strap of the rail covers x from ya to yb
    # A new strap covers its own span only. The release run's ECO put one stack past the end of a new strap,
    # where its TopMetal1 pad stood alone, 1.26 um long (TM1.a).
    set strap_spans [dict create]
    foreach x $new { dict set strap_spans $x [dict get $spans $x] }
    proc on_strap {x ya yb} {
        upvar 1 strap_spans strap_spans
        if {![dict exists $strap_spans $x]} { return 1 }
        lassign [dict get $strap_spans $x] y0 y1
        return [expr {$ya >= $y0 && $yb <= $y1}]
    }
    set stack_reach 0
    foreach part [[lindex $stack end] getBoxes] {
        if {[[$part getTechLayer] getName] eq "TopMetal1"} {
            set stack_reach [expr {max($stack_reach, abs([$part yMin]), abs([$part yMax]))}]
        }
    }

    # Stack down to the rails in each box where the tracks allow
    foreach x $new {
        foreach rect $grid($name,rails) {
            lassign $rect rx0 ry0 rx1 ry1
            set y [expr {($ry0 + $ry1) / 2}]
            if {$rx0 > $x - $half || $rx1 < $x + $half || [dict exists $grid($name,stacks) [list $x $y]]} continue
            if {![on_strap $x [expr {$y - $stack_reach}] [expr {$y + $stack_reach}]]} continue
            set inside 0
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x >= $bx0 - $margin && $x <= $bx1 + $margin && $y >= $by0 - $margin && $y <= $by1 + $margin} {
                    set inside 1
                }
            }
            if {!$inside} continue
            set owners {}
            foreach via $stack {
                foreach part [$via getBoxes] {
                    set layer [[$part getTechLayer] getName]
                    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} continue
                    foreach owner [blockers $layer [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] $name $halo] {
                        if {$owner ni $owners} { lappend owners $owner }
                    }
                }
            }
            set fresh 0
            set movable [expr {[llength $owners] <= $ir(max_blockers)}]
            foreach owner $owners {
                if {![may_reroute $owner]} { set movable 0 }
                if {![dict exists $reroute $owner]} { incr fresh }
            }
            if {!$movable || [dict size $reroute] + $fresh > $ir(reroute_limit)} {
                incr count(stacks_left)
                continue
            }
            foreach owner $owners { dict set reroute $owner 1 }
            foreach via $stack { add_via $wire $via $x $y $name }
            dict set grid($name,stacks) [list $x $y] 1
            incr count(stacks)
        }
    }

    # Lay Metal5 segments on free rails between the straps
    # A segment lies on a rail of its own net midway between two Metal5 straps, clear of the other rail's stacks.
    # Where a stack already joins the rail to a strap, the segment needs no via of its own there.
    set columns [lsort -integer [concat $grid($name,straps) $new]]
    set laid [dict create]
    foreach rect $grid($name,rails) {
        lassign $rect rx0 ry0 rx1 ry1
        set y [expr {($ry0 + $ry1) / 2}]
        set clear 1
        foreach strap [concat $grid(VDD,metal5) $grid(VSS,metal5)] {
            if {abs(([lindex $strap 1] + [lindex $strap 3]) / 2 - $y) < 2 * $height + $halo} { set clear 0 }
        }
        if {!$clear} continue
        foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
            if {[dict exists $laid $left,$y] || $left - $half < $rx0 || $right + $half > $rx1} continue
            set inside 0
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$right >= $bx0 - $margin && $left <= $bx1 + $margin && \
                    $y >= $by0 - $margin && $y <= $by1 + $margin} {
                    set inside 1
                }
            }
            if {!$inside} continue
            if {![on_strap $left [expr {$y - $height}] [expr {$y + $height}]] || \
                ![on_strap $right [expr {$y - $height}] [expr {$y + $height}]]} continue
            dict set laid $left,$y 1
            set segment [list [expr {$left - $half}] [expr {$y - $height}] \
                [expr {$right + $half}] [expr {$y + $height}]]
            if {[llength [blockers Metal5 {*}$segment $name $halo]]} {
                incr count(segments_left)
                continue
            }
            odb::dbSBox_create $wire $metal5_layer {*}$segment STRIPE
            index_shape Metal5 {*}$segment $name
            foreach x [list $left $right] {
                if {![dict exists $grid($name,stacks) [list $x $y]]} { add_via $wire $crossing $x $y $name }
            }
            incr count(segments)
        }
    }
    puts "$name: $count(straps) TopMetal1 straps with $count(crossings) Metal5 crossings, $count(stacks) via stacks\
        ($count(stacks_left) left out where the tracks are taken), $count(segments) Metal5 segments\
        ($count(segments_left) left out)"
}
puts "[dict size $reroute] signal nets give way to the new stacks"
check_power_grid -net VDD
check_power_grid -net VSS
step_done "straps"

# Free the rows and start the incremental route
remove_fillers
global_route -start_incremental

# Spread the clock buffers of the hot boxes
# Only the tree's strong leaf buffers move. The weak trim and match cells draw little current, and a buffer
# that drives other buffers sets the latency of a whole branch, or of the tree behind the root's delay chain,
# so moving it would undo the balance between the trees. A leaf buffer with another strong clock buffer within
# the spacing moves to the nearest point, on rings around it, that clears every other one and stays in its
# own region or out of every region. The legalizer then moves only those buffers.
set clock_cells {}
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv)_(8|16)$} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        lappend clock_cells $inst
        set leaf 1
        foreach load [$net getITerms] {
            set master [[[$load getInst] getMaster] getName]
            if {$load ne $iterm && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} { set leaf 0 }
        }
        if {$leaf} { lappend leaves $inst }
    }
}
set centres [dict create]
foreach inst $clock_cells {
    set box [$inst getBBox]
    dict set centres $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set region_boxes {}
foreach group [$block getGroups] {
    if {[$group getRegion] eq "NULL"} continue
    foreach box [[$group getRegion] getBoundaries] {
        lappend region_boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
proc inside {x y boxes} {
    foreach box $boxes {
        lassign [lrange $box end-3 end] x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
proc nearest_clock {inst x y neighbours} {
    set nearest 1e12
    foreach other $neighbours {
        if {$other eq $inst} continue
        lassign [dict get $::centres $other] ox oy
        set nearest [expr {min($nearest, hypot($x - $ox, $y - $oy))}]
    }
    return $nearest
}
set spacing [dbu $ir(clock_spacing)]
set reach [dbu $ir(clock_reach)]
set moved {}
set origins [dict create]
foreach inst $leaves {
    lassign [dict get $centres $inst] x y
    set in_hot 0
    foreach box $hot {
        lassign $box name bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} { set in_hot 1 }
    }
    if {!$in_hot} continue
    set neighbours {}
    dict for {other centre} $centres {
        lassign $centre ox oy
        if {abs($ox - $x) < $reach + $spacing && abs($oy - $y) < $reach + $spacing} { lappend neighbours $other }
    }
    if {[nearest_clock $inst $x $y $neighbours] >= $spacing} continue
    set own {}
    foreach region $region_boxes {
        if {[lindex $region 0] eq [$inst getGroup]} { lappend own $region }
    }
    set target {}
    for {set radius $spacing} {$radius <= $reach && $target eq ""} {incr radius [expr {$spacing / 2}]} {
        for {set step 0} {$step < 16 && $target eq ""} {incr step} {
            set angle [expr {$step * acos(-1) / 8}]
            set tx [expr {int($x + $radius * cos($angle))}]
            set ty [expr {int($y + $radius * sin($angle))}]
            if {![inside $tx $ty $row_boxes] || [inside $tx $ty $macros]} continue
            if {[llength $own] ? ![inside $tx $ty $own] : [inside $tx $ty $region_boxes]} continue
            if {[nearest_clock $inst $tx $ty $neighbours] < $spacing} continue
            set target [list $tx $ty]
        }
    }
    if {$target eq ""} {
        puts "Clock buffer [$inst getName] stays: no clear place within $ir(clock_reach) um"
        continue
    }
    lassign $target tx ty
    set box [$inst getBBox]
    dict set origins $inst [$inst getLocation]
    $inst setLocation [expr {$tx - [$box getDX] / 2}] [expr {$ty - [$box getDY] / 2}]
    dict set centres $inst $target
    lappend moved $inst
    puts [format "Clock buffer %s goes %.1f um away" [$inst getName] [um [expr {hypot($tx - $x, $ty - $y)}]]]
}

# Legalize the moved buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $moved} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $moved {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute $net 1 }
    }
}
set stayed 0
foreach inst $moved {
    if {[$inst getLocation] eq [dict get $origins $inst]} { incr stayed }
}
puts "[llength $moved] clock buffers moved apart, $stayed of them back on their own site after legalization"
step_done "clock buffers"

# Route the touched nets again
# Only the nets that a stack blocks or whose buffer moved lose their wires. The router also checks the new
# straps and stacks against every wire near them.
proc route_again {nets label} {
    global route arguments
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "$label: [llength $nets] nets routed again"
    global_route -end_incremental -allow_congestion
    filler_placement $route(fill)
    global_connect
    set path [lindex $arguments [expr {[lsearch $arguments -output_drc] + 1}]]
    file delete $path
    detailed_route {*}$arguments
    set markers 0
    if {[file exists $path]} {
        set report [open $path]
        while {[gets $report line] >= 0} {
            if {[string match "violation type*" $line]} { incr markers }
        }
        close $report
    }
    if {$markers} { error "$label: the router left $markers violations, see $path" }

    # Repair antennas on the new wires, as the ECO stage does
    # The first try on the closure database left one net over the ratio (A_BIST_ADDR[7] of u_tstore.u_tmem[2],
    # 301.7 on Metal3), since nothing repaired antennas after this reroute.
    set round 0
    while {[check_antennas] && $round < $route(antenna_rounds)} {
        remove_fillers
        repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
        clear_congested_guides
        filler_placement $route(fill)
        global_connect
        file delete $path
        detailed_route {*}$arguments
        incr round
        puts "$label: antenna repair round $round"
    }
}
route_again [dict keys $reroute] "IR ECO"
step_done "detailed route"

# Save ahead of extraction, which drops the router's patches
proc save_all {} {
    global out design
    global_connect
    write_db [file join $out $design.odb]
    write_def [file join $out $design.def]
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^sg13g2_(fill|decap)_\d+$} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical [file join $out $design.v]
}
save_all

# Extract and time both corners
define_process_corner -ext_model_index 0 X
proc extract_wires {label} {
    global out design platform
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef [file join $out $design.spef]
    foreach corner {slow fast} { read_spef -corner $corner [file join $out $design.spef] }
    log_slack $label
}
extract_wires "IR ECO routed"
step_done "extraction"

# Find endpoints the ECO made worse
# An endpoint is worse when it misses its limit and met it at the start, or missed it by less.
proc regressed {start} {
    set worse {}
    dict for {key slack} [endpoint_slacks] {
        if {$slack >= 0} continue
        set before [expr {[dict exists $start $key] ? [dict get $start $key] : 0.1}]
        if {$slack < min($before, 0) - $::ir(tolerance) || ($before >= 0 && $slack < 0)} {
            lappend worse [list $key $slack $before]
            puts [format "Endpoint %s %s: %.3f ns, %.3f ns at the start" [lindex [split $key ,] 1] \
                [expr {[string match max,* $key] ? "setup" : "hold"}] $slack $before]
        }
    }
    return $worse
}

set worse [regressed $start_slacks]
puts "[llength $worse] endpoints past their limit and worse than at the start"

# Repair only those endpoints
# Every cell stays untouched but the ones on the worst path to a worse endpoint, so that repair mends what the
# ECO moved and nothing else. Nets are left free, because repair stops on a buffer that it cannot connect to a
# net held untouched (ODB-0373). New and resized cells are then legalized and routed.
if {[llength $worse]} {
    set before [dict create]
    foreach inst [$block getInsts] { dict set before $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]] }
    set cells {}
    foreach item $worse {
        lassign [split [lindex $item 0] ,] delay endpoint
        set pin [sta::find_pin $endpoint]
        if {$pin eq "NULL"} { set pin [get_ports $endpoint] }
        foreach path [find_timing_paths -path_delay $delay -to $pin -group_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_cells -quiet -of_objects $pin] ne ""} { lappend cells [get_cells -of_objects $pin] }
            }
        }
    }
    remove_fillers
    global_route -start_incremental
    set_dont_touch [get_cells *]
    unset_dont_touch [concat {*}$cells]

    # Repair setup by sizing and pin swaps only
    # New buffers would be laid out along the global routes, which the detailed routes of the first round have
    # replaced, and repair then stops (RSZ-0074).
    set delays [lsort -unique [lmap item $worse { lindex [split [lindex $item 0] ,] 0 }]]
    if {"max" in $delays} {
        repair_timing -setup -setup_margin 0.0 -max_utilization $max_utilization -sequence "sizeup,swap"
    }
    unset_dont_touch [get_cells *]

    # Put a delay cell in front of each endpoint whose hold is worse
    # repair_timing -hold works on every endpoint under its margin, not only the worse ones, and in both builds of
    # the release 1.1 third run it stopped with RSZ-3009 (no loads) on a net whose loads were held untouched.
    set dbu [$block getDbUnitsPerMicron]
    set hold_index 0
    foreach item $worse {
        lassign [split [lindex $item 0] ,] delay endpoint
        if {$delay ne "min"} continue
        set pin [sta::find_pin $endpoint]
        if {$pin eq "NULL"} { error "Hold is worse at the port $endpoint, which takes no delay cell here" }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        if {!$ok} { error "No place for the pin $endpoint" }
        insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $floorplan(hold_cell) \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name ir_hold_${hold_index}_ \
            -net_name ir_hold_net_${hold_index}_
        puts "Delay cell in front of $endpoint"
        incr hold_index
    }

    # Put diodes at the SRAM pins of split nets
    protect_macro_pins ir
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $inst]} continue
        if {[lindex [dict get $before $inst] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    join_groups
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set touched [dict create]
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $inst] && [dict get $before $inst] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
        }
    }
    route_again [dict keys $touched] "Repair"
    save_all
    extract_wires "IR ECO repaired"
    set worse [regressed $start_slacks]
    puts "[llength $worse] endpoints past their limit and worse than at the start after repair"
    step_done "repair"
}

# Report what the ECO left
set end_antennas [check_antennas -report_file [file join $out antenna.rpt]]
puts "Antenna nets: $start_antennas at the start, $end_antennas after the ECO"
set report [file join $out timing.rpt]
file delete $report
foreach command {
    {report_worst_slack -max -digits 3}
    {report_worst_slack -min -digits 3}
    {report_clock_latency -clocks {clk ctrl_clk} -digits 3}
    {report_checks -path_delay max -corner slow -group_path_count 10 -format summary -digits 3}
    {report_checks -path_delay min -corner fast -group_path_count 10 -format summary -digits 3}
} {
    tee -file $report -append -quiet [list uplevel #0 $command]
}
puts "Wrote $report"

# Fail when the ECO cost timing
# The ECO may leave an endpoint that already missed its limit a little worse, where repair of the shared path
# made the others better, but it adds no miss, and no check's worst or total slack at any corner is worse.
set new_misses 0
foreach item $worse {
    if {[lindex $item 2] >= 0} { incr new_misses }
}
set lost {}
foreach label {"slow setup WNS" "slow setup TNS" "slow hold WNS" "slow hold TNS" "fast setup WNS" "fast setup TNS"
    "fast hold WNS" "fast hold TNS"} before $start_totals after [slack_totals] {
    if {$after < $before - $ir(tolerance)} {
        lappend lost [format "%s %.3f ns against %.3f ns" $label $after $before]
    }
}
puts "[llength $worse] endpoints worse than at the start, $new_misses of them new misses"
if {$new_misses || [llength $lost]} { error "The ECO cost timing: $new_misses new misses [join $lost {, }]" }
