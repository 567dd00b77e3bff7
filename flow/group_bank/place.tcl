# Group bank placement: timing-driven global placement, repair and legalization

source flow/group_bank/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/5_scan.odb
read_corner_liberty {slow fast}
read_sdc constraints/group_bank/func.sdc
source $platform_dir/setRC.tcl
set_project_dont_use
set_routing_layers -signal M2-M5 -clock M2-M5

# Global placement
global_placement -timing_driven -density 0.60

# Electrical repair
# Every switching port gets a buffer of its own at the edge.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design
detailed_placement

# Setup repair at the slow corner, with the fast corner loaded
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/place_hold_fast.txt
report_tns -max -digits 1 > $reports/place_summary.txt
report_wns -max -digits 1 >> $reports/place_summary.txt
report_worst_slack -max -digits 1 >> $reports/place_summary.txt
report_worst_slack -min -digits 1 >> $reports/place_summary.txt
report_design_area >> $reports/place_summary.txt

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set report [open $reports/place_summary.txt a]
puts $report [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $report
puts [exec cat $reports/place_summary.txt]

write_db $build/6_place.odb
