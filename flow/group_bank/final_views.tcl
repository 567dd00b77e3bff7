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
# Sign-off's extraction of the final layout is read where it exists. Its
# corners are named after the kit's process corners.
set spef build/signoff/group_bank/parasitics/[dict get $corner_process $corner].spef
if {[file exists $spef] && [file mtime $spef] > [file mtime $build/final.odb]} {
    read_spef $spef
    puts "parasitics from $spef"
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    puts "parasitics extracted in this session"
}
report_clock_latency -digits 1 > $build/reports/final_views_clock_$corner.txt

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name group_bank_$corner -cell_name group_bank $build/views/group_bank_$corner.lib

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $build/views/group_bank.lef
}
