# Group bank views for the top: abstract LEF and a timing model at one corner

source flow/group_bank/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set corner $::env(CORNER)

read_db $build/6_place.odb
read_corner_liberty $corner

# write_timing_model counts a port's driving cell into every arc, which hides
# hold at the top, so the views are written with the port drivers left out.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc constraints/group_bank/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

source $platform_dir/setRC.tcl
set_project_dont_use

# Trial clock tree
# The placed database has no tree yet, so clk would show the load of every
# flop and no insertion delay. A tree built in this session only (never
# written back) gives the top a clock pin of one buffer and a latency close to
# the real one. Clock wires go on M5, whose resistance the platform's default
# overstates by more than half.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency > $build/reports/views_clock_$corner.txt

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name group_bank_$corner -cell_name group_bank $build/views/group_bank_$corner.lib

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $build/views/group_bank.lef
}
