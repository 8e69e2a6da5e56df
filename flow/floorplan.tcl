# Tarifa-SM floorplan

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
read_libraries
read_verilog [file join $build synth $design.v]
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc dbu {value} { return [expr {int(round($value * $::dbu))}] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }
proc master_area {master} { return [expr {[um [$master getWidth]] * [um [$master getHeight]]}] }

# Strip synthesis buffers
remove_buffers

# Swap in scan flops
set_dft_config -max_chains $scan(chains)
scan_replace

# Tie scan enables to test_se
# Chains are stitched after placement, but the enables go on now so that both modes see the scan muxes as they will be.
set scan_enable [[$block findBTerm test_se] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan(cells)} continue
    [$inst findITerm SCE] connect $scan_enable
    incr scan_flops
}
puts "Scan flops: $scan_flops"

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    regexp {^([^.]+)} [string map {\\ ""} [$inst getName]] -> unit
    if {![regexp {^u_} $unit]} { set unit top }
    regsub {\[\d+\]$} $unit {} unit
    if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [master_area $master]}]
}
set hold_master [[ord::get_db] findMaster $floorplan(hold_cell)]
set hold_area [expr {$floorplan(hold_cells) * [master_area $hold_master]}]
puts [format "Cell area %.0f um2, macro area %.0f um2, planned hold cells %.0f um2" $cell_area $macro_area $hold_area]
dict for {unit area} $unit_area { puts [format "  %-12s %10.0f um2" $unit $area] }

# Size the core
set row_height 3.78
set site_width 0.48
set core_area [expr {($cell_area + $macro_area + $hold_area) / $floorplan(utilization)}]
set core_width [snap [expr {sqrt($core_area * $floorplan(aspect))}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
lassign $floorplan(margin) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks
set_wire_model

# Find the macros
set banks {}
set templates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {u_rbank\[?_?(\d+)} $name -> index]} {
        lappend banks [list $index $inst]
    } elseif {[regexp {u_tmem\[?_?(\d+)} $name -> index]} {
        lappend templates [list $index $inst]
    } else {
        error "Macro [$inst getName] belongs to no known unit"
    }
}
set banks [lmap item [lsort -integer -index 0 $banks] { lindex $item 1 }]
set templates [lmap item [lsort -integer -index 0 $templates] { lindex $item 1 }]
if {[llength $banks] != 8 || [llength $templates] != 4} {
    error "Expected 8 response banks and 4 template macros, found [llength $banks] and [llength $templates]"
}
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set macro_height [um [[[lindex $banks 0] getMaster] getHeight]]
set template_width [um [[[lindex $templates 0] getMaster] getWidth]]

# Split the free area between the bands
# The north band takes the front end, the spread unit and the upper bank collars, the south band the scheduler,
# template store, control, BIST and the lower bank collars. The scoring array and result unit fill the centre gap
# of the spine first, and what does not fit there is shared by both bands, like the top-level logic.
set core_left $margin_x
set core_bottom $margin_y
set centre_x [expr {$die_width / 2.0}]
set spine_gap [expr {min($floorplan(spine_gap), $core_width - 4 * $bank_width - 2 * $floorplan(row_gap) - 120.0)}]
set north_area 0.0
set south_area 0.0
set centre_area 0.0
dict for {unit area} $unit_area {
    switch -regexp -- $unit {
        {^u_(frontend|spread)} { set north_area [expr {$north_area + $area}] }
        {^u_(sched|tstore|ctrl|mbist|seq)} { set south_area [expr {$south_area + $area}] }
        {^u_rbank} { set north_area [expr {$north_area + $area / 2}]; set south_area [expr {$south_area + $area / 2}] }
        {^u_(score|result)} { set centre_area [expr {$centre_area + $area}] }
        default { set north_area [expr {$north_area + $area / 2}]; set south_area [expr {$south_area + $area / 2}] }
    }
}
set gap_capacity [expr {$spine_gap * 2 * $macro_height * $floorplan(utilization)}]
set spill [expr {max(0.0, $centre_area - $gap_capacity)}]
set north_area [expr {$north_area + $spill / 2}]
set south_area [expr {$south_area + $spill / 2}]

# Place the spine for equal band density
# The height left over by the template row, the spine and their three pin halos is split between the bands in
# proportion to their cell area.
set halo $floorplan(pin_halo)
set template_top [expr {$core_bottom + $macro_height + $halo}]
set share [expr {$south_area / ($north_area + $south_area)}]
set band_total [expr {$core_height - 3 * $macro_height - 3 * $halo}]
set south_height [expr {$band_total * $share}]
set spine_bottom [expr {$template_top + $south_height + $halo}]
set spine_bottom [expr {$core_bottom + [snap [expr {$spine_bottom - $core_bottom}] $row_height]}]
set spine_top [expr {$spine_bottom + 2 * $macro_height}]
puts [format "Unit areas: north %.0f, south %.0f, centre %.0f um2 (%.0f spill)" $north_area $south_area $centre_area $spill]
puts [format "Spine from %.2f to %.2f um, centre gap %.0f um" $spine_bottom $spine_top $spine_gap]

# Place the response banks
# Upper row mirrored (MX) so that its pins face north, lower row in R0 with pins facing south.
set west_end [expr {$centre_x - $spine_gap / 2 - 2 * $bank_width - $floorplan(row_gap)}]
set east_start [expr {$centre_x + $spine_gap / 2}]
set west_end [snap_down $west_end $site_width]
set east_start [expr {ceil($east_start / $site_width - 1e-9) * $site_width}]
set step [expr {ceil(($bank_width + $floorplan(row_gap)) / $site_width - 1e-9) * $site_width}]
set bank_x [list $west_end [expr {$west_end + $step}] $east_start [expr {$east_start + $step}]]
foreach {index column row} {0 0 upper 1 1 upper 2 0 lower 3 1 lower 4 2 upper 5 3 upper 6 2 lower 7 3 lower} {
    set inst [lindex $banks $index]
    set x [lindex $bank_x $column]
    if {$row eq "upper"} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$spine_bottom + $macro_height}]] -orientation MX -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $spine_bottom] -orientation R0 -exact
    }
}

# Place the template macros
# They sit on the south edge mirrored (MX), pins facing north. Each side of the pin gap holds one macro of each
# set, so that both sets are equally far from the scheduler: tmem0 and tmem2 west from the edge in, tmem1 and
# tmem3 east from the gap out.
set core_right [expr {$core_left + $core_width}]
set template_x [list $core_left [expr {$core_left + $template_width + $floorplan(row_gap)}] \
    [snap_down [expr {$core_right - 2 * $template_width - $floorplan(row_gap)}] $site_width] \
    [snap_down [expr {$core_right - $template_width}] $site_width]]
set template_row [lmap index {0 2 1 3} { lindex $templates $index }]
foreach inst $template_row x $template_x {
    place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $core_bottom] -orientation MX -exact
}
foreach inst [concat $banks $templates] { $inst setPlacementStatus FIRM }

# Hold the scoring array and result unit in the centre gap
# Placement does not see that the spine blocks Metal1 to Metal4, so left free it spreads these units over
# both bands, and their nets then detour around the spine. The group keeps them in the gap.
# The placer keeps other cells out of a group's region, so the gates that feed only the array's registers join
# the group too: were they left out, they would be placed in the bands and each of their paths would cross the
# spine twice. A combinational cell joins once every load of its outputs is a member. The region then reaches
# above and below the spine, by the same height each way, far enough for the members and a share for the clock
# and repair buffers to fill it to the gap density.
set gap_left [expr {[um [[[lindex $banks 1] getBBox] xMax]] + $floorplan(side_halo)}]
set gap_right [expr {[um [[[lindex $banks 4] getBBox] xMin]] - $floorplan(side_halo)}]
set region [odb::dbRegion_create $block centre_gap]
set group [odb::dbGroup_create $region centre_gap]
set members 0
set member_area 0.0
proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach inst [$block getInsts] {
    if {[regexp {^u_(score|result)\.} [string map {\\ ""} [$inst getName]]]} {
        $group addInst $inst
        incr members
        set member_area [expr {$member_area + [cell_area $inst]}]
    }
}
set registers $members
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [string match sg13g2_tie* [$master getName]]} continue
        set loads 0
        set outside 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getBTerms]]} { incr outside }
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                incr loads
                if {[[$other getInst] getGroup] eq "NULL"} { incr outside }
            }
        }
        if {$loads && !$outside} {
            $group addInst $inst
            incr members
            set member_area [expr {$member_area + [cell_area $inst]}]
            set changed 1
        }
    }
}
set gap_width [expr {$gap_right - $gap_left}]
set needed [expr {$member_area * (1.0 + $floorplan(gap_buffer_share)) / $floorplan(gap_density)}]
set reach [expr {max(0.0, ($needed / $gap_width - ($spine_top - $spine_bottom)) / 2.0)}]
set reach [expr {ceil($reach / $row_height) * $row_height}]
set region_bottom [expr {$spine_bottom - $reach}]
set region_top [expr {$spine_top + $reach}]
odb::dbBox_create $region [dbu $gap_left] [dbu $region_bottom] [dbu $gap_right] [dbu $region_top]
puts [format "Centre gap group: %d registers and %d gates, %.0f um2, in %.0f to %.0f um by %.2f to %.2f um (%.0f%%)" \
    $registers [expr {$members - $registers}] $member_area $gap_left $gap_right $region_bottom $region_top \
    [expr {100.0 * $member_area / ($gap_width * ($region_top - $region_bottom))}]]

# Cut rows under macros and halos
cut_rows -halo_width_x $floorplan(side_halo) -halo_width_y $halo -row_min_width 20

# Place the pins
proc place_row {names layer edge centre pitch} {
    global die_width die_height site_width
    set count [llength $names]
    set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
    foreach name $names {
        if {$edge in {north south}} {
            set x [snap $first $site_width]
            set y [expr {$edge eq "north" ? $die_height - 0.4 : 0.4}]
            place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.2 0.8}
        } else {
            set y [snap $first 0.42]
            place_pin -pin_name $name -layer $layer -location [list 0.4 $y] -pin_size {0.8 0.2}
        }
        set first [expr {$first + $pitch}]
    }
}
proc port_names {pattern} {
    set names [lmap port [get_ports $pattern] { get_name $port }]
    return [lsort -dictionary $names]
}
set pixel_pins [concat [port_names pix_valid] [port_names pix_ready] [port_names pix_first] [port_names pix_last] \
    [port_names pix_data*]]
set template_pins [concat [port_names tpl_valid] [port_names tpl_ready] [port_names tpl_first] [port_names tpl_last] \
    [port_names tpl_data*]]
set result_pins [concat [port_names res_valid] [port_names res_ready] [port_names res_data*]]
set control_pins [port_names s_axi_*]
set clock_pins {rst_n clk ctrl_clk ctrl_rst_n}
set test_pins [concat [port_names test_mode] [port_names test_se] [port_names test_si*] [port_names test_so*]]

# Lay the north pins over the front end
place_row $pixel_pins $floorplan(pin_layer_vertical) north $centre_x 4.8

# Lay the south pins in the gap between the template macros
# Templates and results go west of the clocks and resets, control east, with clk on the die centre.
set gap_west [expr {[um [[[lindex $template_row 1] getBBox] xMax]] + $halo}]
set gap_east [expr {[um [[[lindex $template_row 2] getBBox] xMin]] - $halo}]
set south_pins [concat $template_pins $result_pins $clock_pins $control_pins]
set clock_index [lsearch $south_pins clk]
set west_count [expr {$clock_index + 1}]
set east_count [expr {[llength $south_pins] - $clock_index}]
set south_pitch [expr {min(2.88, ($centre_x - $gap_west) / $west_count, ($gap_east - $centre_x) / $east_count)}]
set south_pitch [snap_down $south_pitch $site_width]
set south_centre [expr {$centre_x + (([llength $south_pins] - 1) / 2.0 - $clock_index) * $south_pitch}]
place_row $south_pins $floorplan(pin_layer_vertical) south $south_centre $south_pitch
puts [format "South pin pitch %.2f um over %.0f um" $south_pitch [expr {$south_pitch * [llength $south_pins]}]]

# Lay the test pins at mid-height on the west edge
place_row $test_pins $floorplan(pin_layer_horizontal) west [expr {$die_height / 2.0}] 3.78

# Check every port is placed
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} { error "Port [$bterm getName] was not placed" }
}

# Give every tied pin a cell of its own
repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 10 [get_lib_pins */sg13g2_tiehi/L_HI]

# Share tie cells
# Every register without a reset and the mask and delay pins of every SRAM are tied high, one cell a pin after
# the repair above. Neighbouring pins share one cell in groups of eight, the kit's fanout limit: registers by
# name, so bits of one bus share, and SRAM pins along the macro edge.
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set tie_group 8
proc share_ties {ties} {
    global tie_group
    set kept 0
    for {set first 0} {$first < [llength $ties]} {incr first $tie_group} {
        set group [lrange $ties $first [expr {$first + $tie_group - 1}]]
        set shared [lindex $group 0 3]
        foreach item [lrange $group 1 end] {
            lassign $item key iterm tie net
            $iterm disconnect
            $iterm connect $shared
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
        incr kept
    }
    return $kept
}
set macro_ties [dict create]
set register_ties {}
foreach tie [$block getInsts] {
    if {[$tie getMaster] ne $tie_master} continue
    set net [[$tie findITerm L_HI] getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] [$tie findITerm L_HI]]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
        dict lappend macro_ties [$inst getName] [list [[$load getBBox] xMin] $load $tie $net]
    } else {
        lappend register_ties [list [$inst getName] $load $tie $net]
    }
}
set kept [share_ties [lsort -dictionary -index 0 $register_ties]]
puts "[llength $register_ties] tie-high register pins share $kept cells"
dict for {name ties} $macro_ties {
    set kept [share_ties [lsort -integer -index 0 $ties]]
    puts "[llength $ties] tie-high pins of $name share $kept cells"
}

# Save
check_setup
save_stage floorplan
