# Tarifa-SM hand-off constraints

source [file join [file dirname [info script]] setup.tcl]
set out $::env(VIEWS_OUT)
set mode $::env(VIEWS_MODE)
set_thread_count $::env(VIEWS_THREADS)
set corner_libs(typ) [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    [lmap name $macros { format %s/sg13g2_sram/lib/%s_typ_1p20V_25C.lib $kit $name }]]

# Load the layout at all three corners
# The port delays count from the register nearest the mean clock arrival over every corner that is loaded, so
# the reference pin that the written file names holds for each corner's views.
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
}
read_db $::env(VIEWS_DB)
foreach corner {slow typ fast} { read_spef -corner $corner $out/${design}_$corner.spef }
step_done "loading"

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc [file join $root constraints ${design}_$mode.sdc]
step_done "constraints"

# Write them flat
write_sdc -no_timestamp -digits 4 $out/${design}_$mode.sdc
puts "Wrote $out/${design}_$mode.sdc"

# Derive the timing model's constraints
# write_timing_model counts a port's driving cell into its arcs (on a clock port, into every arc), and the source
# latency of ctrl_clk stands for the chip's clock unit. The top times its own drivers and clock unit, so the
# model's constraints drop both.
if {$mode eq "func"} {
    set channel [open $out/${design}_$mode.sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^set_driving_cell |^set_clock_latency -source }]
    set channel [open $out/${design}_model.sdc w]
    puts $channel [join $kept "\n"]
    close $channel
    puts "Dropped [expr {[llength $lines] - [llength $kept]}] lines for $out/${design}_model.sdc"
}
