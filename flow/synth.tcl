# Tarifa-SM synthesis

yosys -import
source [file join [file dirname [info script]] setup.tcl]
package require json

set out [file join $build synth]
file mkdir $out
set slow_lib [lindex $corner_libs(slow) 0]
set dont_use [concat {*}[lmap cell $synth(dont_use) { list -dont_use $cell }]]

# Pick the sources
if {[info exists ::env(FLOW_RTL)] && $::env(FLOW_RTL) ne ""} {
    set sources $::env(FLOW_RTL)
} else {
    set channel [open [file join $root design.json]]
    set manifest [json::json2dict [read $channel]]
    close $channel
    set sources [lmap path [dict get $manifest files] { file join $root $path }]
}
puts "Reading [llength $sources] source files"

# Read cells and macros as black boxes
read_liberty -lib -overwrite $slow_lib
foreach lib [lrange $corner_libs(slow) 1 end] { read_liberty -lib -overwrite $lib }

# Elaborate
set blackboxes [concat {*}[lmap name $macros { list --blackboxed-module $name }]]
read_slang --top $design -G LANES=$synth(lanes) --keep-hierarchy {*}$blackboxes {*}$sources
hierarchy -check -top $design
setattr -unset init

# Map arrays to registers before any optimization
# Later, merged words of an array take one flat index (abs_x[0][11] for abs_x[1][1]), and the registers then
# no longer carry their RTL names.
yosys proc
memory_collect
memory_map

# Generic synthesis, one module at a time
synth -top $design -run :fine
chformal -remove
delete t:\$print
synth -top $design -run fine:check

# Name registers after their outputs
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_DLATCH*
opt -purge

# Map registers and logic
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero
set constraints [file join $out abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $synth(driver)"
puts $channel "set_load $synth(load)"
close $channel
abc -D $synth(delay_ps) -script [file join $root flow abc.script] -liberty $slow_lib {*}$dont_use -constr $constraints

# Report units before flattening
opt_clean -purge
tee -o [file join $out units.rpt] stat -liberty $slow_lib -top $design

# Flatten and tidy
flatten
splitnets
opt_clean -purge

# Name registers that mapping created after their outputs
yosys rename -wire -suffix {$reg} t:sg13g2_dfrbpq_1 n:\$* %i
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Check and write
tee -o [file join $out check.rpt] check -mapped
tee -o [file join $out area.rpt] stat -liberty $slow_lib
tee -o [file join $out area_without_buffers.rpt] stat -liberty $slow_lib t:* t:sg13g2_buf_* %d
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec [file join $out $design.v]
