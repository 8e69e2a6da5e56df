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
write_spef $::env(EXTRACT_SPEF)
