# Flat setup and hold across both levels, one mode and one corner a session
# One corner a session, because a generated clock's latency mixes corners when
# several are loaded.

set mode $::env(MODE)
set corner $::env(CORNER)
set check_name "flat timing $mode $corner"
set reports [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/own_checks/reports"}]
file mkdir $reports
source scripts/flat_read.tcl

# Constraints
# CLOCKS=ideal is only for netlists without a clock tree.
if {![info exists ::env(CLOCKS)] || $::env(CLOCKS) ne "ideal"} {
    set ::clock_tree_built 1
}
read_sdc constraints/gconv_engine/$mode.sdc

# Bank SRAMs
# The top's SDC derates every cell by 5%. The fakerams have a typical view
# only, so they keep the 10% that the partition's own SDC gives them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Annotation
# A partition copy whose SPEF did not match its path would be timed without
# wires, so every driver of a loaded net must carry parasitics. Drivers with
# nothing to drive (the tree's dummy loads) are left out. A name that can't be
# looked up counts as unannotated. Counting stops at 100.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        lappend unannotated $name
        continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend unannotated $name
    }
    if {[llength $unannotated] >= 100} {
        break
    }
}
puts "[llength $unannotated] loaded drivers without parasitics (counted up to 100) [lrange $unannotated 0 4]"

# Slack
set figures {}
foreach {check side} {setup max hold min} {
    set wns [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set tns [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    set violations [sta::endpoint_violation_count $side]
    dict set figures $check [list $wns $tns $violations]
    puts [format "%s %s %s: WNS %.3f ns, TNS %.3f ns, %d violating endpoints" $mode $corner $check $wns $tns $violations]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/flat_${mode}_${corner}_hold.rpt

# Verdict
# Setup is closed at the slow corner, hold at both.
set failures {}
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] loaded drivers without parasitics"
}
if {$corner eq "slow" && [lindex [dict get $figures setup] 0] < 0} {
    lappend failures "setup"
}
if {[lindex [dict get $figures hold] 0] < 0} {
    lappend failures "hold"
}
lassign [dict get $figures setup] setup_wns setup_tns
lassign [dict get $figures hold] hold_wns hold_tns
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns%s" $verdict $check_name \
    $setup_wns $setup_tns $hold_wns $hold_tns [expr {[llength $failures] ? "; failing: [join $failures {, }]" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
