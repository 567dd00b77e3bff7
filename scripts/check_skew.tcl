# Clock skew at register clock pins, one mode and one corner a session (limit 100 ps)
# At the top the design is read flat, so partition registers count with the top's own.

source scripts/common.tcl
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set check_name "$level skew $mode $corner"
set limit 100.0

# Design
if {$level eq "gconv_engine"} {
    source scripts/flat_read.tcl
    set ::clock_tree_built 1
    read_sdc constraints/gconv_engine/$mode.sdc
    set clocks [dict get {func {core_clk} shift {scan_ph0 scan_ph1 scan_ph2 scan_ph3}} $mode]
} else {
    source flow/group_bank/platform.tcl
    set process [dict get $corner_process $corner]
    set database [level_database $level 8_cts]
    if {$database eq "" || ![file exists $database]} {
        puts "FAIL $check_name: no database after clock tree synthesis (final, 9_route, 9_groute or 8_cts)"
        exit 1
    }
    read_corner_liberty $corner
    read_db $database
    read_sdc constraints/$level/$mode.sdc

    # Extracted parasitics go with the final database only. Earlier stages
    # get the placement estimate, with the platform's layer values.
    set spef build/signoff/$level/parasitics/$process.spef
    if {[file tail $database] eq "final.odb" && [file exists $spef]} {
        read_spef $spef
        puts "parasitics: $spef"
    } else {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
        puts "parasitics: placement estimate on $database"
    }
    set clocks [dict get {func {core_clk} shift {scan_clk}} $mode]
}
set_propagated_clock [all_clocks]

# Spread
# Late rise arrival of each register's clock pin, flops and the lockup
# latches alike, macros left out. Every pin sees the same derate, so the
# spread is the tree's own. The first slack
# query builds the timing graph, which get_property needs.
sta::worst_slack_cmd max
set failures {}
set worst_skew 0.0
set worst_clock ""
foreach clock $clocks {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        lappend failures "no register on $clock"
        continue
    }
    set earliest 1e30
    set latest -1e30
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            lappend failures "$clock does not reach [get_full_name $pin]"
            break
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set early_pin [get_full_name $pin]
        }
        if {$arrival > $latest} {
            set latest $arrival
            set late_pin [get_full_name $pin]
        }
    }
    set skew [expr {$latest - $earliest}]
    puts [format "%s: %d register clock pins, arrival %.1f to %.1f ps, skew %.1f ps (earliest %s, latest %s)" \
        $clock [llength $pins] $earliest $latest $skew $early_pin $late_pin]
    if {$skew >= $worst_skew} {
        set worst_skew $skew
        set worst_clock $clock
    }
    if {$skew > $limit} {
        lappend failures [format "%s skew %.1f ps" $clock $skew]
    }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s %s: worst skew %.1f ps (%s), limit %.0f ps%s" $verdict $check_name $worst_skew $worst_clock $limit \
    [expr {[llength $failures] ? "; [join $failures {; }]" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
