# Group bank timing report of one database in one mode at one corner

source flow/group_bank/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set label $::env(LABEL)

read_db $::env(REPORT_DB)
read_corner_liberty $corner
set ::clock_tree_built 1
read_sdc constraints/group_bank/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Parasitics: a SPEF file, or the placement estimate with clock wires on M5
if {[info exists ::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set output [open $build/reports/${label}_${mode}_$corner.txt w]
proc line {text} {
    global output
    puts $output $text
    puts $text
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

line "setup WNS [ps [sta::worst_slack_cmd max]] ps, TNS [ps [sta::total_negative_slack_cmd max]] ps"
line "hold WNS [ps [sta::worst_slack_cmd min]] ps, TNS [ps [sta::total_negative_slack_cmd min]] ps"

# Clock arrival at the registers (sign-off's own measure: mean of early and late)
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock pins} $arrivals {
    set times {}
    dict for {pin corners} $pins {
        dict for {name time} $corners {
            lappend times $time
        }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    line "$clock: [llength $times] registers, latency [ps $low] to [ps $high] ps, mean [ps $mean] ps, spread [ps [expr {$high - $low}]] ps"

    # Port budgets count from the mean, so every register is held to it
    set worst 0.0
    set worst_name ""
    dict for {pin corners} $pins {
        dict for {name time} $corners {
            if {abs($time - $mean) > $worst} {
                set worst [expr {abs($time - $mean)}]
                set worst_name [get_full_name $pin]
            }
        }
    }
    line "$clock: farthest register [ps $worst] ps from the mean ($worst_name)"
}
close $output

report_clock_skew -digits 1 >> $build/reports/${label}_${mode}_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $build/reports/${label}_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 3 -digits 1 >> $build/reports/${label}_${mode}_$corner.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $build/reports/${label}_${mode}_$corner.txt
