# Tarifa-SM hand-off layout views

source [file join [file dirname [info script]] setup.tcl]
set out $::env(VIEWS_OUT)
file mkdir $out
set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Write both netlists without fill and decap
# Both go out ahead of extraction, which drops the router's patches.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^sg13g2_(fill|decap)_\d+$} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${design}_pg.v
step_done "netlists"

# Collect antenna areas of the cells' pins
foreach lef [concat $cell_lef $macro_lefs] {
    set channel [open $lef]
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set macro [lindex $words 1] }
            PIN { set pin [lindex $words 1] }
            ANTENNAGATEAREA - ANTENNADIFFAREA {
                set key [lindex $words 0],$macro/$pin
                if {![info exists antenna($key)] || $antenna($key) < [lindex $words 1]} {
                    set antenna($key) [lindex $words 1]
                }
            }
        }
    }
    close $channel
}

# Sum the gate and diffusion area behind each signal port
# The abstract alone has no antenna values, so the top's checker would see no gate on a net that crosses the edge.
set port_antenna {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[info exists antenna(ANTENNAGATEAREA,$key)]} { set gate [expr {$gate + $antenna(ANTENNAGATEAREA,$key)}] }
        if {[info exists antenna(ANTENNADIFFAREA,$key)]} { set diff [expr {$diff + $antenna(ANTENNADIFFAREA,$key)}] }
    }
    dict set port_antenna [$bterm getName] [list $gate $diff]
}

# Obstruct TopMetal1 along the straps, leaving the tap pads free
proc subtract_box {box hole} {
    lassign $box x0 y0 x1 y1
    lassign $hole hx0 hy0 hx1 hy1
    if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} { return [list $box] }
    set pieces {}
    if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
    if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
    set low [expr {max($y0, $hy0)}]
    set high [expr {min($y1, $hy1)}]
    if {$hx0 > $x0} { lappend pieces [list $x0 $low $hx0 $high] }
    if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
    return $pieces
}
set straps {}
set pads {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] { lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
}
foreach pad $pads {
    set kept {}
    foreach strap $straps { lappend kept {*}[subtract_box $strap $pad] }
    set straps $kept
}
puts "TopMetal1 obstruction: [llength $straps] pieces around [llength $pads] tap pads"

# Write the abstract
# write_abstract_lef gives the supply pins and the signal pins as placed, but its occupied-layer obstructions stop
# short of the die's east edge and cover TopMetal1 whole, pads included. Replace them with the full outline on
# Metal1 to Metal5, which covers the macros too, and with the straps on TopMetal1.
write_abstract_lef -bloat_occupied_layers $out/$design.abstract.lef
set channel [open $out/$design.abstract.lef]
set text [read $channel]
close $channel
file delete $out/$design.abstract.lef
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append obstruction [format "    LAYER %s ;\n      RECT 0 0 %.3f %.3f ;\n" $layer $width $height]
}
append obstruction "    LAYER TopMetal1 ;\n"
foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x0 y0 x1 y1
    append obstruction [format "      RECT %.3f %.3f %.3f %.3f ;\n" \
        [expr {double($x0 - [$die xMin]) / $dbu}] [expr {double($y0 - [$die yMin]) / $dbu}] \
        [expr {double($x1 - [$die xMin]) / $dbu}] [expr {double($y1 - [$die yMin]) / $dbu}]]
}
append obstruction "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} { error "No obstruction section in the abstract" }
dict for {name areas} $port_antenna {
    lassign $areas gate diff
    set lines ""
    if {$gate > 0} { append lines [format "    ANTENNAGATEAREA %.4f ;\n" $gate] }
    if {$diff > 0} { append lines [format "    ANTENNADIFFAREA %.4f ;\n" $diff] }
    set pattern "(\n  PIN [string map {[ {\[} ] {\]}} $name]\n(?:    \[^\n\]*\n)*?    USE SIGNAL ;\n)"
    if {![regsub $pattern $text "\\1$lines" text]} { error "Pin $name is missing from the abstract" }
}
set channel [open $out/$design.lef w]
puts -nonewline $channel $text
close $channel
step_done "abstract"
