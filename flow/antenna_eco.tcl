# Tarifa-SM antenna ECO on the routed design

# check_antennas judges each net on the cells' abstracts, and the ECO stages reroute nets after their last antenna
# repair, so a net can leave the electrical ECO over the rule in the layout although the router passes it. This
# stage streams the electrical ECO's database, runs the layout antenna check on it (scripts/check_antenna_gds.py,
# the kit's antenna deck made strict), and puts a diode beside each cell input that a marker names. Only the new
# diodes are placed and only their nets routed again, as the electrical ECO places its buffers. With no marker
# the database goes on unchanged. A marker inside an SRAM, or on no cell, is listed and left, and the layout
# check of the final GDS then fails on it. The final GDS is checked again in any case, since the new wires are
# not checked here.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] guides.tcl]
set ::clock_tree_built 1
load_stage electrical
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [file dirname [stage_path antenna]]
set check [file join $out check]
set antenna_eco(threads) 3

# Stream the layout as the GDS stage does, and run the layout antenna check on it
# The check ends with status 1 on markers; any other failure stops the stage. ANTENNA_ECO_MARKERS may name a
# marker table of the check's form to mend instead, which serves to try the mend on a layout without markers.
set status 0
if {[info exists ::env(ANTENNA_ECO_MARKERS)]} {
    set table $::env(ANTENNA_ECO_MARKERS)
    puts "Markers from $table, not from the layout check"
} else {
    global_connect
    set def [file join $out check.def]
    set gds [file join $out check.gds]
    write_def $def
    exec klayout -zz -r [file join $root flow stream.py] -rd def_file=$def -rd gds_file=$gds >@ stdout 2>@ stderr
    step_done "stream"
    set table [file join $out markers.tsv]
    if {[catch {exec python3 [file join $root scripts check_antenna_gds.py] --threads $antenna_eco(threads) \
            --markers $table $gds $design $check >@ stdout 2>@ stderr} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 1} { error "The antenna check did not run: $message" }
        set status 1
    }
}
if {![file exists $table]} { error "The antenna check wrote no marker table $table" }
set markers {}
set channel [open $table]
gets $channel header
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 7} { error "Marker table row not understood: $line" }
    lappend markers $fields
}
close $channel
if {![info exists ::env(ANTENNA_ECO_MARKERS)] && ($status == 1) != ([llength $markers] > 0)} {
    error "The antenna check ended with status $status and listed [llength $markers] markers"
}
puts "Layout antenna check: [llength $markers] markers"
step_done "layout antenna check"

# Route in detail and stop on any violation the router leaves
proc route_and_count {label} {
    global out route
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
    if {$violations} { error "$label: the router left $violations violations, see $drc" }
}

# A net's route guides as a sorted list of layer and box
proc guide_boxes {net} {
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $boxes]
}

# The smallest cell under a point in um, or NULL
proc cell_at {x y} {
    global block units
    set px [expr {round($x * $units)}]
    set py [expr {round($y * $units)}]
    set best NULL
    set best_area 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
        set area [expr {double([$box getDX]) * [$box getDY]}]
        if {$best eq "NULL" || $area < $best_area} { set best $inst; set best_area $area }
    }
    return $best
}

# The input of a cell nearest to a point in um, or NULL
proc input_near {inst x y} {
    global units
    set best NULL
    set best_distance 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $units - $x}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $units - $y}]
        set distance [expr {hypot($dx, $dy)}]
        if {$best eq "NULL" || $distance < $best_distance} { set best $iterm; set best_distance $distance }
    }
    return $best
}

# Find the gate input under each marker
set nets [dict create]
set left 0
foreach marker $markers {
    lassign $marker category x y ratio cell
    set where [format "%s at (%.3f, %.3f) um, ratio %s" $category $x $y $ratio]
    if {$cell ne $design} {
        puts "Not mended: $where lies in cell $cell"
        incr left
        continue
    }
    set inst [cell_at $x $y]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        puts "Not mended: $where lies on [expr {$inst eq {NULL} ? {no cell} : [$inst getName]}]"
        incr left
        continue
    }
    set iterm [input_near $inst $x $y]
    if {$iterm eq "NULL"} {
        puts "Not mended: $where lies on [$inst getName], which has no signal input"
        incr left
        continue
    }
    set net [$iterm getNet]
    puts "$where: [$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName]) on net [$net getName]"
    dict lappend nets $net $iterm
}
puts "[dict size $nets] nets to mend, $left markers not mended"

if {[dict size $nets]} {
    # Put a diode beside each named input
    remove_fillers
    set guides [dict create]
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { dict set guides $net [guide_boxes $net] }
    }
    global_route -start_incremental
    set master [[ord::get_db] findMaster $route(diode)]
    set inserted {}
    set index 0
    dict for {net iterms} $nets {
        foreach iterm [lsort -unique $iterms] {
            set inst [$iterm getInst]
            while {[$block findInst "antenna_eco_diode_$index"] ne "NULL"} { incr index }
            set diode [odb::dbInst_create $block $master "antenna_eco_diode_$index"]
            set box [$inst getBBox]
            $diode setOrient [$inst getOrient]
            $diode setLocation [$box xMax] [$box yMin]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            lappend inserted $diode
        }
    }
    global_connect
    puts "[llength $inserted] diodes inserted"

    # Place the diodes alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $inserted} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    join_groups
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach diode $inserted {
        set box [$diode getBBox]
        puts [format "%s at (%.2f, %.2f) um" [$diode getName] [expr {[$box xMin] / double($units)}] \
            [expr {[$box yMin] / double($units)}]]
    }

    # Route the mended nets again, and any kept net whose guides moved
    dict for {net iterms} $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion
    set moved 0
    foreach net [$block getNets] {
        if {[$net getWire] eq "NULL" || ![dict exists $guides $net]} continue
        if {[dict get $guides $net] ne [guide_boxes $net]} {
            odb::dbWire_destroy [$net getWire]
            incr moved
        }
    }
    puts "$moved kept nets whose guides moved are routed again too"
    clear_congested_guides
    filler_placement $route(fill)
    global_connect
    route_and_count "Antenna ECO"
    step_done "detailed route"

    # Repair antennas on the new wires, as the electrical ECO does
    set round 0
    while {[check_antennas] && $round < $route(antenna_rounds)} {
        remove_fillers
        repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
        clear_congested_guides
        filler_placement $route(fill)
        global_connect
        route_and_count "Antenna ECO, repair [incr round]"
    }
    step_done "antenna repair"
}
check_antennas -report_file [file join $out antenna.rpt]
save_stage antenna
