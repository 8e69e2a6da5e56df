# Tarifa-SM clock arrivals: placement estimates against extracted wires
# Usage: DB=database SPEF=slow-corner SPEF OUT=prefix openroad -exit -no_splash scripts/clock_estimate.tcl
# Times the clk tree of one database twice at the slow corner, on the flow's placement estimates and on the
# given extraction, with the source latency at zero, and writes OUT.leaves (each leaf net's mean sink arrival
# and its driver's input arrival, estimated then extracted) and OUT.nets (each tree net's driver master,
# fanout, half perimeter in um, and cell delay, wire delay and output slew, estimated then extracted). It
# prints the spread of the difference over the leaves and the nets that differ most. CLOCK_RC="R C" (kohm and
# pF per um) replaces the flow's clock wire model for the estimate, to try another.
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow tree.tcl]
foreach name {DB SPEF OUT} {
    if {![info exists ::env($name)]} { error "clock_estimate: set $name" }
}
set_thread_count 4
read_libraries
read_db $::env(DB)
set ::clock_tree_built 1
read_constraints
set_wire_model
if {[info exists ::env(CLOCK_RC)]} {
    lassign $::env(CLOCK_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    puts "CLOCK_ESTIMATE clock wires at $resistance kohm/um and $capacitance pF/um"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0.0 [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { error "clock_estimate: no arrival at [get_full_name $pin]" }
    return $value
}

proc output_of {inst} {
    return [$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]]
}

proc measure {} {
    set leaves {}
    set nets {}
    foreach net [tree_nets clk 1] {
        set driver [driver_inst $net]
        if {$driver eq "NULL"} continue
        set input [arrival [pin_of [clock_input $driver]]]
        set output [arrival [pin_of [output_of $driver]]]
        set latest $output
        set times {}
        foreach iterm [sinks_of $net] {
            set time [arrival [pin_of $iterm]]
            set latest [expr {max($latest, $time)}]
            if {![is_tree_buffer [$iterm getInst]] && ![is_clock_gate [$iterm getInst]]} { lappend times $time }
        }
        set slew [get_property [pin_of [output_of $driver]] slew_max_rise]
        dict set nets [$net getName] [list [expr {$output - $input}] [expr {$latest - $output}] $slew]
        if {[is_leaf $net] && [llength $times]} {
            dict set leaves [$net getName] [list [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] $input]
        }
    }
    return [list $leaves $nets]
}

estimate_parasitics -placement
lassign [measure] leaves_estimated nets_estimated
read_spef -corner slow $::env(SPEF)
lassign [measure] leaves_extracted nets_extracted

set channel [open $::env(OUT).leaves w]
puts $channel "# leaf mean_estimated driver_input_estimated mean_extracted driver_input_extracted (ns, slow)"
set differences {}
dict for {name values} $leaves_estimated {
    set other [dict get $leaves_extracted $name]
    puts $channel "$name [join $values { }] [join $other { }]"
    lappend differences [expr {[lindex $other 0] - [lindex $values 0]}]
}
close $channel
set differences [lsort -real $differences]
set count [llength $differences]
puts [format "CLOCK_ESTIMATE leaves %d: extracted minus estimated mean arrival min %.3f p10 %.3f median %.3f p90 %.3f p99 %.3f max %.3f ns" \
    $count [lindex $differences 0] [lindex $differences [expr {$count / 10}]] [lindex $differences [expr {$count / 2}]] \
    [lindex $differences [expr {9 * $count / 10}]] [lindex $differences [expr {99 * $count / 100}]] [lindex $differences end]]

set channel [open $::env(OUT).nets w]
puts $channel "# net master fanout half_perimeter_um cell wire slew (estimated) cell wire slew (extracted), ns"
set rows {}
dict for {name values} $nets_estimated {
    set net [$block findNet $name]
    set driver [driver_inst $net]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre_of [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set other [dict get $nets_extracted $name]
    set row [format "%s %s %d %.0f %.3f %.3f %.3f %.3f %.3f %.3f" $name [[$driver getMaster] getName] \
        [llength [sinks_of $net]] $span {*}$values {*}$other]
    puts $channel $row
    lappend rows [list [expr {[lindex $other 0] + [lindex $other 1] - [lindex $values 0] - [lindex $values 1]}] $row]
}
close $channel
foreach item [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    puts [format "CLOCK_ESTIMATE net +%.3f ns: %s" {*}$item]
}
