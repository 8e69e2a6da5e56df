# Tarifa-SM layout pictures

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(PICTURE_STAGE)
set name [dict get {place placed final routed ir_final handoff} $stage]
set_thread_count $threads
read_libraries
read_db [stage_path $stage]
set out [file join $build pictures]
file mkdir $out

# Draw cells, macros and signal wires without the supply grid
# Fill cells are left out too, so that the rows show how full they are.
save_image -width $picture(width) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} [file join $out ${name}_full.png]
puts "Wrote [file join $out ${name}_full.png], [file size [file join $out ${name}_full.png]] bytes"
