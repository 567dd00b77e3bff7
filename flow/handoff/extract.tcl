# Parasitics of a level's final layout at one extraction corner

source flow/handoff/level.tcl
set rc_corner $::env(RC_CORNER)

read_db $level_build/final.odb
define_process_corner -ext_model_index $::env(RC_INDEX) $rc_corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff/${level}_$rc_corner.spef
