# Top parasitics of a routed database, in a session that writes no database
source [file dirname [info script]]/setup.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir [file dirname $::env(EXTRACT_SPEF)]
write_spef $::env(EXTRACT_SPEF)
