# Tarifa-SM extraction of a routed database

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
read_libraries
read_db $::env(EXTRACT_DB)

# Extract in a session of its own
# Extraction drops the router's patches from the wires it reads, so a database that is routed again must not
# be extracted in the routing session.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

# Scale the capacitance to the corner
# The rules hold one nominal model, and sign-off takes its capacitance times 1.12 at the slow corner and 0.88 at the
# fast one. The ECO timed the first closure database on nominal wires and left 12 setup misses that sign-off saw.
set scale [expr {[info exists ::env(EXTRACT_CAP)] ? $::env(EXTRACT_CAP) : 1.0}]
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $::env(EXTRACT_SPEF)
