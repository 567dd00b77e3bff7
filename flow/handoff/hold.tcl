# Hold report of a level in one mode at one corner, on the hand-off parasitics

source flow/handoff/level.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set report $handoff/reports/hold_${mode}_$corner.txt

read_db $level_build/final.odb
read_level_liberty $corner
read_level_spef
read_mode_sdc $mode

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

proc append_lines {args} {
    global report
    set output [open $report a]
    foreach line $args {
        puts $output $line
    }
    close $output
}

# Summary
file delete $report
append_lines "$level hold, mode $mode, $corner corner, final database with ${level}_$::env(RC_CORNER).spef" "" \
    "worst slack [ps [sta::worst_slack_cmd min]] ps" \
    "total negative slack [ps [sta::total_negative_slack_cmd min]] ps" \
    "endpoints [sta::endpoint_count], below zero [sta::endpoint_violation_count min]"
tee -quiet -append -file $report {report_parasitic_annotation}

append_lines "" "Endpoints by hold slack (ps), 25 ps bins"
tee -quiet -append -file $report {report_timing_histogram -hold -bin_size 25}

# Worst paths
append_lines "" "Worst endpoints of each clock group"
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

puts [exec head -5 $report]
