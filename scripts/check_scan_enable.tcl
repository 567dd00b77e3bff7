# Internal scan enable, flat: settling within 2.0 ns (slow corner) and hold at column 3 (both corners)

set corner $::env(CORNER)
set check_name "scan enable $corner"
set settle_limit 2000.0
source scripts/flat_read.tcl

# Shift constraints with the enable free
# The shift SDC holds scan_en at 1, which would stop the retiming register's
# input, so that constant is lifted here.
# CLOCKS=ideal is only for netlists without a clock tree.
if {![info exists ::env(CLOCKS)] || $::env(CLOCKS) ne "ideal"} {
    set ::clock_tree_built 1
}
read_sdc constraints/gconv_engine/shift.sdc
unset_case_analysis [get_ports scan_en]

set retimed [get_cells {u_scan_clock_divider/scan_en_retimed*}]
if {[llength $retimed] != 1} {
    puts "FAIL $check_name: no single scan_en retiming register in the divider"
    exit 1
}
set launch [get_pins -of_objects $retimed -filter "lib_pin_name == CLK"]

# The constraints clock the register by scan_ph_enable, which rises 7.5 ns
# into the 10 ns frame; arrivals count from that edge.
set launch_clock [get_clocks -quiet scan_ph_enable]
if {[llength $launch_clock] != 1} {
    puts "FAIL $check_name: no clock scan_ph_enable in the shift constraints"
    exit 1
}
set launch_edge [sta::time_sta_ui [lindex [$launch_clock waveform] 0]]
puts [format "scan_ph_enable rises %.1f ps into its period" $launch_edge]

# Endpoints
# Every scan flop, top and partitions, by its SE pin
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
set enable_pins [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
if {[llength $enable_pins] == 0} {
    puts "FAIL $check_name: no scan flop found"
    exit 1
}

# Settling at the slow corner
# The only source of the SE network is the retiming register, so each pin's
# arrival counts from the edge that launches the change (the arrival less
# scan_ph_enable's edge), clock latency to the register included, late derate
# applied. The first
# slack query builds the timing graph, which get_property needs.
sta::worst_slack_cmd max
set latest 0.0
set latest_pin ""
set unreached {}
foreach pin $enable_pins {
    set arrival -1e30
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e20 && $value > $arrival} {
            set arrival $value
        }
    }
    if {$arrival < -1e20} {
        lappend unreached [get_full_name $pin]
        continue
    }
    set arrival [expr {$arrival - $launch_edge}]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
}
set failures {}
if {[llength $unreached]} {
    lappend failures "[llength $unreached] SE pins not reached from the retiming register ([lindex $unreached 0] ...)"
}
if {$corner eq "slow" && $latest > $settle_limit} {
    lappend failures "settling over the limit"
}
puts [format "scan enable settles %.0f ps after its test_clk edge at %d SE pins, latest %s" \
    $latest [llength $enable_pins] $latest_pin]

# Hold at column 3
# The test_clk edge that launches a change also makes a phase-3 pulse, which
# must reach column 3's flops before the new enable does. The timer's hold
# check pairs that launch with the phase-3 edge at the same time.
set column3_flops [all_registers -clock [get_clocks scan_ph3] -edge_triggered]
set column3_pins [get_pins -of_objects $column3_flops -filter "lib_pin_name == SE"]
if {[llength $column3_pins] == 0} {
    lappend failures "no scan flop on scan_ph3"
} else {
    set ends [find_timing_paths -path_delay min -from $launch -to $column3_pins \
        -group_path_count [llength $column3_pins] -endpoint_path_count 1]
    set worst 1e30
    foreach end $ends {
        set slack [expr {[$end slack] * 1e12}]
        if {$slack < $worst} {
            set worst $slack
            set worst_end $end
        }
    }
    if {[llength $ends] < [llength $column3_pins]} {
        lappend failures "hold timed at [llength $ends] of [llength $column3_pins] column-3 SE pins"
    }
    if {[llength $ends]} {
        puts [format "hold at column 3: worst slack %.1f ps at %s (%d SE pins)" \
            $worst [get_full_name [$worst_end pin]] [llength $column3_pins]]
        report_checks -path_delay min -from $launch -to [$worst_end pin] -format full_clock_expanded -digits 1
        if {$worst < 0} {
            lappend failures [format "hold slack %.1f ps at column 3" $worst]
        }
    }
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s %s: settles in %.0f ps (limit %.0f ps at the slow corner)%s" $verdict $check_name $latest $settle_limit \
    [expr {[llength $failures] ? "; [join $failures {; }]" : ""}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
