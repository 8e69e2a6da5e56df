# Tarifa-SM hand-off timing model

source [file join [file dirname [info script]] setup.tcl]
set out $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(VIEWS_THREADS)
set corner_libs(typ) [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    [lmap name $macros { format %s/sg13g2_sram/lib/%s_typ_1p20V_25C.lib $kit $name }]]

# Load the layout at this corner alone
# With several corners loaded, a model takes the slow corner's clock-to-output at the fast corner too.
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $::env(VIEWS_DB)
read_spef $out/${design}_$corner.spef
read_sdc $out/${design}_model.sdc
step_done "loading"

# Write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
step_done "timing model"
