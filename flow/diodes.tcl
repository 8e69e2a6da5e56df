# Tarifa-SM diodes at the SRAM pins

# check_antennas judges the nets into the SRAMs on their LEF abstracts, while the layout also counts the wires
# and gates inside the macros, whose own wire takes up to 70 of the cumulative ratio limit of 200 at an input.
# Every SRAM input, and every cell input that an SRAM output drives, therefore gets a diode beside it, unless
# the same net already has the diode made for that pin, wherever the legalizer put it, or any diode within reach.
# Each diode names its pin in the property pin_diode_for. A diode at an SRAM pin lands in the first row past the
# pin halo. Each ECO stage adds diodes on the nets that it splits, since the split pin's diode stays behind.
set diodes(macro_reach) 50.0
set diodes(cell_reach) 20.0

# Diodes on the SRAM pins and on the inputs that the SRAMs drive
# Returns the new diode instances, placed near their pins and not yet legal.
proc protect_macro_pins {label} {
    global route floorplan diodes
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $route(diode)]
    if {$master eq "NULL"} { error "No master $route(diode)" }
    set height [$master getHeight]
    set halo [expr {round($floorplan(pin_halo) * $dbu)}]

    # Collect the pins to protect
    set sites {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            switch [[$iterm getMTerm] getIoType] {
                INPUT {
                    lassign [$iterm getAvgXY] ok x y
                    if {!$ok} { error "No shape on [$inst getName]/[[$iterm getMTerm] getName]" }
                    if {$y < $middle} {
                        set place_y [expr {[$box yMin] - $halo - $height}]
                    } else {
                        set place_y [expr {[$box yMax] + $halo}]
                    }
                    set key "[$inst getName]/[[$iterm getMTerm] getName]"
                    lappend sites [list $net $x $y $x $place_y $diodes(macro_reach) macro $key]
                }
                OUTPUT {
                    foreach sink [$net getITerms] {
                        set cell [$sink getInst]
                        if {[[$cell getMaster] isBlock] || [[$cell getMaster] getName] eq $route(diode)} continue
                        if {[[$sink getMTerm] getIoType] ne "INPUT"} continue
                        lassign [$sink getAvgXY] ok x y
                        if {!$ok} { lassign [$cell getLocation] x y }
                        set key "[$cell getName]/[[$sink getMTerm] getName]"
                        lappend sites [list $net $x $y $x [lindex [$cell getLocation] 1] $diodes(cell_reach) cell $key]
                    }
                }
            }
        }
    }

    # Place a diode wherever none lies within reach
    set added {}
    set count [dict create macro 0 cell 0 covered 0 own 0]
    set index 0
    foreach site $sites {
        lassign $site net x y place_x place_y reach kind key
        set limit [expr {$reach * $dbu}]
        set covered 0
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[[$cell getMaster] getName] ne $route(diode)} continue
            set made_for [odb::dbStringProperty_find $cell pin_diode_for]
            if {$made_for ne "NULL" && [$made_for getValue] eq $key} { set covered 2; break }
            set box [$cell getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2 - $x}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2 - $y}]
            if {hypot($dx, $dy) <= $limit} { set covered 1; break }
        }
        if {$covered == 2} { dict incr count own; continue }
        if {$covered} { dict incr count covered; continue }
        while {[$block findInst "pin_diode_${label}_$index"] ne "NULL"} { incr index }
        set diode [odb::dbInst_create $block $master "pin_diode_${label}_$index"]
        $diode setOrient R0
        $diode setLocation [expr {$place_x - [$master getWidth] / 2}] $place_y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        odb::dbStringProperty_create $diode pin_diode_for $key
        lappend added $diode
        dict incr count $kind
    }
    puts [format "Pin diodes, %s: %d at SRAM inputs, %d at cells that SRAMs drive; %d pins have their own diode, %d another within reach" \
        $label [dict get $count macro] [dict get $count cell] [dict get $count own] [dict get $count covered]]
    global_connect
    return $added
}
