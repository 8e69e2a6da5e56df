# Tarifa-SM hand-off parasitics

source [file join [file dirname [info script]] setup.tcl]
set out $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(VIEWS_THREADS)
read_db $::env(VIEWS_DB)

# Extract with the platform's rules
# The rules file holds a single model (DensityRate 1 0, DensityModel 0), so -ext_model_index 0 is its only index
# and every corner starts from the same nominal extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
step_done "extraction"

# Scale to the corner
# Sign-off times the slow corner at maximum RC and the fast corner at minimum RC, as the nominal resistance with
# the capacitance times 1.12 and 0.88, so the views take the same factors. adjust_rc keeps its last factor across
# a new extraction, so each corner runs in a session of its own.
set rc_factors {
    slow {1.0 1.12 1.12}
    typ {1.0 1.0 1.0}
    fast {1.0 0.88 0.88}
}
lassign [dict get $rc_factors $corner] resistance coupling ground
adjust_rc -res_factor $resistance -cc_factor $coupling -gndc_factor $ground
write_spef $out/${design}_$corner.spef
step_done "parasitics at $corner"
