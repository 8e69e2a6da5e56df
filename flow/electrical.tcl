# Tarifa-SM electrical ECO on the routed design
#
# The timing ECO's repair_design counts the slew and capacitance misses on extracted wires, but plans its
# buffers on the estimated wires of its Steiner trees, on which these nets pass: on the release run's final
# database it found 22 slew and 73 capacitance misses and inserted one buffer. Four pins then failed sign-off's
# electrical check, each on a long wire behind a weak driver: an SRAM read-data output (A_DOUT, 64 fF limit)
# driving a capture register or a repair buffer 365 to 400 um away, a hold delay cell driving an SRAM write-data
# input (A_DIN) 340 um away, and a NAND gate driving an SRAM address register 800 um away.
#
# This stage finds every pin whose slew or load is above a share of its Liberty limit on extracted wires, at
# either corner, and buffers its net where the cause lies. A driver over its load limit, or a cell input with
# a slow slew, gets a buffer right after the net's driver, so that the weak driver sees a short wire and the
# buffer the long one. An SRAM input (limit 0.595 ns) gets a buffer in front of it, so that the long wire ends
# at a cell input, whose limit is 2.5 ns: on a first try a buffer at the driver of an SRAM BIST address net
# left the far SRAM pin slower than before (0.614 ns from 0.570), since the wire itself sets that slew. Only
# the new buffers are placed; the nets they split are routed again, and no other wire is taken up unless the
# incremental global route moved its guides. A second round runs when the first leaves a pin above the share.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] guides.tcl]
source [file join [file dirname [info script]] diodes.tcl]
set ::clock_tree_built 1
load_stage eco
set_dont_use $place(dont_use)
unset_dont_use $route(diode)
set block [ord::get_db_block]
set out [file dirname [stage_path electrical]]

# Pins above this share of their limit get a buffer. Sign-off extracts the same wires with its own cut
# resistances, and read the four failing pins 0.2 to 1.5% above this stage's extraction.
set elec(share) 0.90
set elec(buffer) sg13g2_buf_4
set elec(strong_buffer) sg13g2_buf_8
# Nets whose pins span more than this (um, half perimeter) get the stronger buffer
set elec(strong_span) 500
set elec(report_rows) 2000
set elec(rounds) 2
# The timing ECO's hold margin on extracted wires
set elec(hold_margin) 0.03

# Extract both corners in a child session from a copy of the database (see flow/extract.tcl)
proc extract_corners {label} {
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

# Pins whose slew or capacitance is above the share of their limit, at either corner
# The rows come from report_check_types, worst slack first. Every row must parse, and the last one must be
# under the share, or the list may have been cut short: either stops the stage.
proc near_limit_pins {share} {
    set found [dict create]
    foreach corner {slow fast} {
        foreach {flag kind} {-max_slew slew -max_capacitance capacitance} {
            set path [file join $::out check_$kind.txt]
            file delete $path
            report_check_types $flag -corner $corner -max_count $::elec(report_rows) -digits 4 > $path
            set channel [open $path]
            set lines [split [read $channel] "\n"]
            close $channel
            set rows 0
            set last_ratio 0
            foreach line $lines {
                set line [string trim $line]
                if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(max slew|max capacitance)$} $line]
                    || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} continue
                if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)$} $line \
                        -> pin limit value slack]} {
                    error "Unparsed line in the $kind report at $corner: $line"
                }
                incr rows
                if {$limit <= 0} continue
                set last_ratio [expr {$value / $limit}]
                if {$last_ratio > $share} {
                    set old [expr {[dict exists $found $pin] ? [lindex [dict get $found $pin] 3] : 0}]
                    if {$last_ratio > $old} { dict set found $pin [list $kind $corner $value $last_ratio $limit] }
                }
            }
            if {$rows == 0} { error "The $kind report at $corner has no rows" }
            if {$rows >= $::elec(report_rows) && $last_ratio > $share} {
                error "The $kind report at $corner ends above the share: raise elec(report_rows)"
            }
        }
    }
    return $found
}

# Print the pins over the share and return their count over the limit itself
proc list_pins {label found} {
    set over 0
    dict for {pin item} $found {
        lassign $item kind corner value ratio limit
        if {$ratio > 1.0} { incr over }
        puts [format "%s: %s %s at %s %.4f against %.4f (%.1f%%)" $label $pin $kind $corner $value $limit \
            [expr {100 * $ratio}]]
    }
    puts "$label: [dict size $found] pins above [expr {round(100 * $::elec(share))}]% of a limit, $over over it"
    return $over
}

# The driver of the net on a pin, as a database terminal, or "" when a port or nothing drives it
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The centre of a terminal in dbu
proc terminal_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} { return [list $x $y] }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half the perimeter of the box around a net's cells, in um
proc net_span {net} {
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
        set box [[$other getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::units}]
}

# Check that a buffer now drives a terminal's net and return it
proc new_buffer {iterm name} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![string match $name* [[$driver getInst] getName]]} {
        error "insert_buffer left no $name on [[$iterm getNet] getName]"
    }
    return [$driver getInst]
}

# Buffer the nets of the pins found, and return the new cells
proc buffer_pins {found round} {
    global block elec units
    set at_driver [dict create]
    set at_load {}
    dict for {name item} $found {
        set pin [sta::find_pin $name]
        set iterm [expr {$pin eq "NULL" ? "NULL" : [sta::sta_to_db_pin $pin]}]
        if {$iterm eq "NULL"} {
            puts "Pin $name is a port or unknown: left as it is"
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            puts "Pin $name is on a supply or clock net: left as it is"
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || [llength [$net getBTerms]]} {
            puts "Net [$net getName] has a port on it or no driver: left as it is"
            continue
        }
        if {[lindex $item 0] eq "slew" && [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend at_load [list $iterm $pin]
        } elseif {![dict exists $at_driver $net]} {
            dict set at_driver $net [list $driver [get_nets -of_objects $pin]]
        }
    }
    set inserted {}
    set index 0
    foreach item $at_load {
        lassign $item iterm pin
        lassign [terminal_xy $iterm] x y
        set name elec${round}_load_${index}_
        insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $elec(buffer) \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name $name \
            -net_name elec${round}_load_net_${index}_
        set inst [new_buffer $iterm $name]
        lappend inserted $inst
        puts "SRAM input [$iterm getName]: $elec(buffer) [$inst getName] in front of it"
        incr index
    }
    set index 0
    dict for {net item} $at_driver {
        lassign $item driver sta_net
        lassign [terminal_xy $driver] x y
        set span [net_span $net]
        set cell [expr {$span > $elec(strong_span) ? $elec(strong_buffer) : $elec(buffer)}]
        set name elec${round}_drive_${index}_
        insert_buffer -net $sta_net -buffer_cell $cell -location [list [expr {double($x) / $units}] \
            [expr {double($y) / $units}]] -buffer_name $name -net_name elec${round}_drive_net_${index}_
        # The driver's net now holds the driver and the new buffer alone
        set others [lmap other [[$driver getNet] getITerms] {
            if {[$other getInst] eq [$driver getInst]} continue
            $other getInst
        }]
        if {[llength $others] != 1 || ![string match $name* [[lindex $others 0] getName]]} {
            error "insert_buffer did not leave one $name after the driver of [$net getName]"
        }
        set inst [lindex $others 0]
        lappend inserted $inst
        puts [format "Net %s (driver %s, pins over %.0f um): %s %s after the driver" [$net getName] \
            [$driver getName] $span $cell [$inst getName]]
        incr index
    }
    return $inserted
}

# Each routed net's guides, as text
proc guide_text {net} {
    return [lsort [lmap guide [$net getGuides] {
        set box [$guide getBox]
        list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]]
}

# Route in detail and stop on any violation the router leaves
set drc [file join $out drc.rpt]
set arguments [list -droute_end_iter $route(detail_iterations) -output_drc $drc -verbose 1]
proc route_and_count {label} {
    global arguments drc
    file delete $drc
    detailed_route {*}$arguments
    set markers 0
    if {[file exists $drc]} {
        set report [open $drc]
        while {[gets $report line] >= 0} {
            if {[string match "violation type*" $line]} { incr markers }
        }
        close $report
    }
    if {$markers} { error "$label: the router left $markers violations, see $drc" }
}

set units [$block getDbUnitsPerMicron]
extract_corners "Timing ECO"
set found [near_limit_pins $elec(share)]
list_pins "Before" $found
step_done "extraction"
set total 0
# Place the new cells alone, route the nets they split and any kept net whose guides moved, and time the
# result on a new extraction
proc route_new_cells {label inserted guides} {
    global block route

    # Put diodes at the SRAM pins of split nets
    lappend inserted {*}[protect_macro_pins [string map {" " _} [string tolower $label]]]

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $inserted} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    join_groups
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set touched [dict create]
    foreach inst $inserted {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $net 1 }
        }
    }
    foreach net [dict keys $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "$label: [dict size $touched] nets routed again"
    global_route -end_incremental -allow_congestion
    set moved 0
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" || ![dict exists $guides $net]} continue
        if {[dict get $guides $net] ne [guide_text $net]} {
            odb::dbWire_destroy [$net getWire]
            incr moved
        }
    }
    puts "$label: $moved kept nets whose guides moved are routed again too"
    filler_placement $route(fill)
    global_connect
    route_and_count $label
    step_done "detailed route, $label"

    # Repair antennas on the new wires, as the timing ECO does
    set antenna 0
    while {[check_antennas] && $antenna < $route(antenna_rounds)} {
        remove_fillers
        repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
        clear_congested_guides
        filler_placement $route(fill)
        global_connect
        route_and_count "Antenna, $label, [incr antenna]"
    }
    step_done "antenna repair, $label"
    extract_corners $label
}

proc guide_snapshot {} {
    set guides [dict create]
    foreach net [$::block getNets] {
        if {[$net getWire] ne "NULL"} { dict set guides $net [guide_text $net] }
    }
    return $guides
}

for {set round 1} {$round <= $elec(rounds) && [dict size $found]} {incr round} {
    remove_fillers
    set guides [guide_snapshot]
    global_route -start_incremental
    set inserted [buffer_pins $found $round]
    puts "Round $round: [llength $inserted] buffers inserted"
    incr total [llength $inserted]
    route_new_cells "Electrical ECO round $round" $inserted $guides
    set found [near_limit_pins $elec(share)]
    set left [list_pins "After round $round" $found]
}

# Repair the hold that the new buffers took
# A buffer in front of an SRAM input sharpens the edge at the pin and shortens the path into it: in the
# release 1.1 run of commit 04a95f3 one such buffer (u_rbank[7]'s A_DIN[27], slew 132% of its limit before)
# left the flow's hold at -0.030 ns at slow and -0.054 ns at fast, and sign-off failed that endpoint by
# 0.040 ns at fast. Delay cells go in where hold is under the timing ECO's margin on the new extraction; they
# are placed and routed as the buffers are, and their pins are checked against the limits again.
set hold [tcl::mathfunc::min [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
puts [format "Hold after the electrical rounds: %.3f ns" $hold]
if {$hold < $elec(hold_margin)} {
    remove_fillers
    set guides [guide_snapshot]
    global_route -start_incremental
    set before [dict create]
    foreach inst [$block getInsts] { dict set before $inst 1 }
    # The resizer's hold repair stopped with RSZ-3009 (no loads) on this very net in the IR ECO of that run, so
    # where it stops, each endpoint still under the margin gets one delay cell in front of it instead.
    if {[catch {repair_timing -hold -hold_margin $elec(hold_margin) \
            -max_utilization [expr {100 * $cts(max_utilization)}] -max_buffer_percent 1} message]} {
        puts "Hold repair stopped ($message); delay cells go in front of the endpoints under the margin"
        set index 0
        foreach corner {slow fast} {
            foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $elec(hold_margin) \
                    -group_path_count 100 -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                if {[get_property $path slack] >= $elec(hold_margin)} continue
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL"} { error "Hold under the margin at the port [get_full_name $pin]" }
                lassign [terminal_xy $iterm] x y
                insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                    -buffer_cell $floorplan(hold_cell) -location [list [expr {double($x) / $units}] \
                    [expr {double($y) / $units}]] -buffer_name elec_hold_${index}_ -net_name elec_hold_net_${index}_
                puts "Delay cell in front of [get_full_name $pin]"
                incr index
            }
        }
    }
    set inserted {}
    foreach inst [$block getInsts] { if {![dict exists $before $inst]} { lappend inserted $inst } }
    puts "Hold round: [llength $inserted] cells inserted"
    route_new_cells "Electrical ECO hold round" $inserted $guides
    set found [near_limit_pins $elec(share)]
    set left [list_pins "After the hold round" $found]
    set hold [tcl::mathfunc::min [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
    puts [format "Hold after the hold round: %.3f ns" $hold]
}
check_antennas -report_file [file join $out antenna.rpt]
save_stage electrical

# Report the result on this stage's last extraction
report_to electrical timing.rpt {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_checks -path_delay max -corner slow -group_path_count 10 -format summary -digits 3
    report_checks -path_delay min -corner fast -group_path_count 10 -format summary -digits 3
}
report_to electrical design.rpt {
    report_design_area
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts "Electrical ECO: $total buffers, [dict size $found] pins left above the share"
