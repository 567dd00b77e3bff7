# Group bank global route and repair on M2 to M5

source flow/group_bank/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set mode_sdc constraints/group_bank/func.sdc

read_db $build/8_cts.odb
read_corner_liberty {slow fast}
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_project_dont_use

# Layers
# The partition owns M1 to M5. Clock nets stay on M4 and M5, where the tree
# was estimated.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Global route
proc overflow_of {log} {
    set total 0
    foreach line [split $log "\n"] {
        if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> overflow]} {
            set total $overflow
        }
    }
    return $total
}

proc slack_ps {kind min_max} {
    return [sta::time_sta_ui [sta::${kind}_cmd $min_max]]
}

proc route_summary {label} {
    global reports
    set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
        [slack_ps worst_slack max] [slack_ps total_negative_slack max] [slack_ps worst_slack min]]
    set file [open $reports/route_timing.txt a]
    puts $file $line
    close $file
    puts $line
}

file delete $reports/route_timing.txt
tee -variable route_log {global_route -congestion_report_file $reports/congestion.rpt -verbose}
set overflow [overflow_of $route_log]
puts "global route overflow: $overflow"

estimate_parasitics -global_routing
route_summary "global route"

# Repair against the global routes
bar_slvt
repair_design -slew_margin 15
free_slvt
repair_timing -setup -skip_last_gasp
bar_slvt
repair_timing -hold -hold_margin 10
free_slvt
global_route -start_incremental
detailed_placement
tee -variable route_log {global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt -verbose}
set overflow [overflow_of $route_log]
check_placement
global_connect

estimate_parasitics -global_routing
route_summary "after repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/groute_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $reports/groute_hold_fast.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/groute_electrical.txt

# Gate
# Detailed routing takes most of the flow's time, so it starts only from a
# clean global route with setup within a few picoseconds.
set setup_wns [slack_ps worst_slack max]
if {$overflow > 0 || $setup_wns < -10.0} {
    write_db $build/9_groute_rejected.odb
    error "not routing in detail: overflow $overflow, setup WNS [format %.1f $setup_wns] ps"
}

# The ASAP7 technology LEF states no antenna rules and the kit has no diode,
# so check_antennas is run to confirm that there is nothing to repair.
check_antennas

write_db $build/9_groute.odb
