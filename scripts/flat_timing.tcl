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

# Port paths
# The port budgets count from the register nearest the mean clock arrival,
# which the sign-off's SDC helper picks among the registers that it sees. At
# sign-off the partitions are views, so the reference is a top register; read
# flat, every partition register counts as well, and the reference falls
# inside a partition. On the netlists of run record 12 at FF it was
# u_bank5/u_mac_array/accumulator_slot[1] at 326.3 ps, against 393.1 ps at
# the tile-in registers that the inputs reach, and those inputs missed hold
# by up to 9.3 ps here while sign-off met them. The paths from an input port
# or to an output port are therefore reported on their own and not judged
# here: sign-off judges them against the partitions' views. Every other path
# (register to register and macro, across and inside the levels) is judged.
group_path -name input_ports -from [all_inputs]
group_path -name output_ports -to [all_outputs]

# Worst slack (ns) of port paths and of all others, from the worst path of
# each path group; a kind without a path reads "none".
proc worst_by_kind {side} {
    set worst [dict create port none internal none]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} {
            continue
        }
        # The data path's first pin: an input port, or a launching pin
        set start [[[$path_end path] start_path] pin]
        set kind [expr {[$start is_top_level_port] || [[$path_end pin] is_top_level_port] ? "port" : "internal"}]
        set slack [expr {[$path_end slack] * 1e9}]
        if {[dict get $worst $kind] eq "none" || $slack < [dict get $worst $kind]} {
            dict set worst $kind $slack
        }
    }
    return $worst
}

proc ns_text {value} {
    if {$value eq "none"} {
        return none
    }
    return [format %.3f $value]
}

# Slack
set figures {}
foreach {check side} {setup max hold min} {
    set wns [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set tns [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    set violations [sta::endpoint_violation_count $side]
    set worst [worst_by_kind $side]
    dict set figures $check [dict get $worst internal]
    puts [format "%s %s %s: WNS %.3f ns, TNS %.3f ns, %d violating endpoints, all paths" $mode $corner $check $wns $tns $violations]
    foreach kind {internal port} {
        set value [dict get $worst $kind]
        puts [format "%s %s %s: WNS %s ns, %s paths" $mode $corner $check [ns_text $value] \
            [expr {$kind eq "port" ? "port (not judged here)" : "register"}]]
    }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/flat_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $reports/flat_${mode}_${corner}_hold.rpt

# Slew across the levels
# Sign-off times the top with the partitions as Liberty views, whose input
# pins carry no slew limit, and each partition alone with a BUFx2 driving
# each input and no wire. Neither sees the pins inside a partition that a
# long top net feeds, such as the first cell behind a scan input. Read flat,
# every cell pin has its library's limit: on top C of run record 15, 61 such
# pins were over 320 ps at SS in shift, up to 3.0 ns (run record 16).
# FLAT_SLEW_LIMIT (ps) sets a limit of its own, for the check's own test.
if {[info exists ::env(FLAT_SLEW_LIMIT)]} {
    set_max_transition $::env(FLAT_SLEW_LIMIT) [current_design]
}
report_check_types -max_slew -violators -digits 1 > $reports/flat_${mode}_${corner}_slew.rpt
set slew_pins {}
set slew_file [open $reports/flat_${mode}_${corner}_slew.rpt]
while {[gets $slew_file line] >= 0} {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
        lappend slew_pins [list $pin $slew]
    }
}
close $slew_file
set slew_count [sta::max_slew_violation_count]
if {$slew_count != [llength $slew_pins]} {
    puts "FAIL $check_name: the slew report lists [llength $slew_pins] pins, the timer counts $slew_count"
    exit 1
}
set inside 0
foreach item $slew_pins {
    set instance [file dirname [lindex $item 0]]
    set owner [lindex [split $instance /] 0]
    if {[llength [split $instance /]] > 1 && [get_cells -quiet $owner] ne "" \
            && [get_property [get_cells $owner] ref_name] eq "group_bank"} {
        incr inside
    }
}
set slew_text [format "%d pins over their slew limit (%d inside partitions)" $slew_count $inside]
if {$slew_count} {
    append slew_text [format ", worst %s %s ps" {*}[lindex $slew_pins 0]]
}
puts "$mode $corner slew: $slew_text"

# Verdict
# Setup is closed at the slow corner, hold at both, on the register paths;
# slew at every corner on every pin.
# A mode without a register path to judge fails.
set failures {}
if {[llength $unannotated]} {
    lappend failures "[llength $unannotated] loaded drivers without parasitics"
}
foreach check {setup hold} {
    if {[dict get $figures $check] eq "none"} {
        lappend failures "no register path for $check"
    }
}
if {[llength $failures] == 0} {
    if {$corner eq "slow" && [dict get $figures setup] < 0} {
        lappend failures "setup"
    }
    if {[dict get $figures hold] < 0} {
        lappend failures "hold"
    }
    if {$slew_count} {
        lappend failures "slew, $slew_text"
    }
}
set setup_wns [ns_text [dict get $figures setup]]
set hold_wns [ns_text [dict get $figures hold]]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s %s: register paths setup WNS %s, hold WNS %s ns%s" $verdict $check_name \
    $setup_wns $hold_wns [expr {[llength $failures] ? "; failing: [join $failures {, }]" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
