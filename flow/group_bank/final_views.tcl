# Group bank views for the top from the final database, one corner a session

source flow/group_bank/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)

read_db $build/final.odb
read_corner_liberty $corner

# write_timing_model counts a port's driving cell into every arc, which hides
# hold at the top, so the views are written with the port drivers left out.
# The mode pins are left free as well: func holds scan_out at zero, and a
# view written under that case analysis has no arc to scan_out, which leaves
# the top's lockup latches unconstrained. The top's own modes set the pins.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
rename set_case_analysis set_case_analysis_kept
proc set_case_analysis {args} {}
set ::clock_tree_built 1
read_sdc constraints/group_bank/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
rename set_case_analysis {}
rename set_case_analysis_kept set_case_analysis
set_propagated_clock [all_clocks]

# Parasitics
# extract_parasitics alone leaves the timer without wires: the clock net read
# 0 fF, and record 07's views gave the tree 109.5 to 130.1 ps of insertion
# against 156.1 to 195.8 ps from the SPEF (and test_mode 5.0 fF of pin load
# against 18.8 fF). So the extraction is written out and read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build/views/group_bank_$corner.spef
write_spef $spef
read_spef $spef
report_clock_latency -digits 1 > $build/reports/final_views_clock_$corner.txt

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name group_bank_$corner -cell_name group_bank $build/views/group_bank_$corner.lib

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $build/views/group_bank.lef
}
