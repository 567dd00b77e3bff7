# Timing model of a level at one corner, from the final database and parasitics

source flow/handoff/level.tcl
set corner $::env(CORNER)

read_db $level_build/final.odb
read_level_liberty $corner
read_level_spef

# write_timing_model counts a port's driving cell into every arc, so the
# drivers are left out. The partition's mode pins stay free, as in the views
# the top was built with, so that scan_out keeps its arcs.
set ignored set_driving_cell
if {$level eq "group_bank"} {
    lappend ignored set_case_analysis
}
read_sdc_without $ignored func

# The top adds its own source latency to the partition
if {$level eq "group_bank"} {
    set_clock_latency -source 0 [all_clocks]
}

write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/${level}_$corner.lib
