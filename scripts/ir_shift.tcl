# Static IR drop in scan shift with random data, at 1.25 times the shift power

source scripts/common.tcl
source scripts/power_grid.tcl
set level $::env(LEVEL)
set check_name "$level shift IR drop"
set output_dir build/checks/ir
if {[info exists ::env(IR_OUTPUT)]} {
    set output_dir $::env(IR_OUTPUT)
}
set report_file $output_dir/${level}_shift.txt
file mkdir $output_dir
file delete -force $report_file {*}[glob -nocomplain $output_dir/${level}_shift_*]

# The drop is found at 1.0x and scaled, since static drop is linear in current.
set scale 1.25
set supply 0.7

# Each level's share of the specification's 3% at 1.25x, in the ratio of its
# functional limits (0.4% and 2.0% of 2.4%)
set limit [dict get {group_bank 0.5 gconv_engine 2.5} $level]
if {[info exists ::env(IR_LIMIT_PCT)]} {
    set limit $::env(IR_LIMIT_PCT)
}

# Every line of the verdict also goes to the report, and a run that stops
# early leaves a FAIL there, so that the top never takes a stale figure.
set report_lines {}
proc note {line} {
    global report_lines
    puts $line
    lappend report_lines $line
}

proc finish {verdict message} {
    global report_lines report_file check_name
    note "$verdict $check_name: $message"
    set file [open $report_file w]
    puts $file [join $report_lines "\n"]
    close $file
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc run_step {what script} {
    if {[catch {uplevel 1 $script} message]} {
        finish FAIL "$what: [lindex [split $message "\n"] 0]"
    }
}

# Database
set database [level_database $level 6_place]
if {$database eq "" || ![file exists $database]} {
    finish FAIL "no placed database ($database)"
}

# Typical corner, where the supply is 0.7 V. The partition's abstract
# carries no power, so the top takes the partition's own shift figure.
source flow/group_bank/platform.tcl
run_step "Liberty" {
    read_corner_liberty typical
}
if {$level eq "gconv_engine"} {
    set partition_liberty build/group_bank/views/group_bank_typical.lib
    set partition_report $output_dir/group_bank_shift.txt
    foreach path [list $partition_liberty $partition_report] {
        if {![file exists $path]} {
            finish FAIL "missing $path"
        }
    }
    run_step "partition Liberty" {
        read_liberty $partition_liberty
    }
    set partition_mw ""
    set partition_database ""
    set file [open $partition_report]
    foreach line [split [read $file] "\n"] {
        regexp {^shift power ([0-9.eE+-]+) mW} $line -> partition_mw
        regexp {^group_bank shift IR drop on (\S+),} $line -> partition_database
    }
    close $file
    if {![string is double -strict $partition_mw] || $partition_mw <= 0} {
        finish FAIL "no shift power in $partition_report"
    }
}
run_step "database $database" {
    read_db $database
}
note "$check_name on $database, TT corner, supply [format %.2f $supply] V"

# The phase clocks' periods are known only once the timer has run.
run_step "shift constraints" {
    read_sdc constraints/$level/shift.sdc
    sta::worst_slack_cmd max
}

# Clocks
# Before the clock tree a clock net drives thousands of flops, and a slew
# propagated over it would swamp their power, so the clocks stay ideal.
set block [ord::get_db_block]
set largest_fanout 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL"} {
            set fanout [llength [[$bterm getNet] getITerms]]
        } else {
            set fanout [llength [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"]]
        }
        set largest_fanout [expr {max($largest_fanout, $fanout)}]
    }
}
if {$largest_fanout <= 200} {
    set_propagated_clock [all_clocks]
    note "clocks: propagated through the clock tree"
} else {
    note "clocks: ideal, no clock tree yet (a clock net drives $largest_fanout pins)"
}

# Parasitics
# The platform's layer values serve the placement estimate and the grid alike
set_grid_layer_rc
set spef build/signoff/$level/parasitics/TT.spef
if {[file tail $database] eq "final.odb" && [file exists $spef]} {
    run_step "parasitics $spef" {
        read_spef $spef
    }
    note "parasitics: $spef"
} else {
    run_step "placement parasitics" {
        estimate_parasitics -placement
    }
    note "parasitics: placement estimate"
}

# Activities
# Each scan flop takes random data once a 10 ns shift cycle, so its output
# toggles with probability 0.5 a cycle. The -activity option counts per
# period of the fastest clock (test_clk at the top), so densities are given.
# Test mode, scan enable and the resets are held through the shift.
set shift_clock [dict get {group_bank scan_clk gconv_engine scan_ph0} $level]
set held_ports [dict get {group_bank {test_mode scan_en rst_n} gconv_engine {test_mode scan_en core_rst_n apb_rst_n}} $level]
set shift_period [get_property [get_clocks $shift_clock] period]
set density [expr {0.5 / $shift_period}]
run_step "activities" {
    set_power_activity -input -density $density
    set_power_activity -input_ports [get_ports $held_ports] -density 0
    set_power_activity -pins [all_registers -output_pins] -density $density
}
note [format "activity: register outputs and inputs 0.5 a %.1f ns cycle (%s); %s held" \
    [expr {[sta::time_ui_sta $shift_period] * 1e9}] $shift_clock [join $held_ports ", "]]

# Instance powers
# The banks are disabled in shift and taken at 0.3 mW each instead of their
# Liberty power, and their outputs hold. At the top every partition takes
# the shift power of the partition's own run.
set overrides {}
foreach sram [get_cells -quiet -filter "ref_name =~ fakeram*"] {
    dict set overrides [get_full_name $sram] 0.3
    set_power_activity -pins [get_pins -of_objects $sram -filter "direction == output"] -density 0
}
if {[dict size $overrides] > 0} {
    note "SRAMs: [dict size $overrides] at 0.3 mW each"
}
if {$level eq "gconv_engine"} {
    set partitions [get_cells -quiet -filter "ref_name == group_bank"]
    if {[llength $partitions] == 0} {
        finish FAIL "no group_bank instance in $database"
    }
    foreach partition $partitions {
        dict set overrides [get_full_name $partition] $partition_mw
        set_power_activity -pins [get_pins -of_objects $partition -filter "direction == output"] -density $density
    }
    note "partitions: [llength $partitions] at [format %.3f $partition_mw] mW each, from $partition_report ($partition_database)"
}

run_step "power" {
    lassign [design_power_mw $overrides] shift_mw group_mw
}
if {$shift_mw <= 0} {
    finish FAIL "no shift power"
}
note [format "timer: sequential %.3f, combinational %.3f, clock %.3f, macros %.3f mW (macros as their Liberty gives them)" \
    {*}$group_mw]
note [format "shift power %.4f mW" $shift_mw]

# Feed points
# The partition is fed over its M5 supply pins, where the top's straps land.
# The top is fed at the bumps of its sign-off configuration, each a square
# as wide as the M9 strap under it. The solver hands a partition's current
# to its M5 pins along one row through the partition's centre, so the drop
# along those pins to the top's M6 straps is counted at the top.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set rail_sources {}
if {$level eq "group_bank"} {
    foreach net {VDD VSS} {
        dict set rail_sources $net [list -source_type FULL]
    }
    note "feed: every M5 supply wire"
} else {
    set configuration signoff/gconv_engine.toml
    run_step "bumps from $configuration" {
        set bumps [exec python3 -c {
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    sources = tomllib.load(file)["power"]["sources"]
for net in ("VDD", "VSS"):
    for layer, x, y in sources[net]:
        print(net, layer, x, y)
} $configuration]
    }
    set counts {}
    foreach net {VDD VSS} {
        set source_file $output_dir/${level}_shift_$net.vsrc
        if {[catch {write_bump_sources $net $bumps $supply $source_file $configuration} count]} {
            finish FAIL $count
        }
        dict set counts $net $count
        dict set rail_sources $net [list -vsrc $source_file]
    }
    note "feed: [dict get $counts VDD] VDD and [dict get $counts VSS] VSS bumps on M9, from $configuration"
}

# Drop
# A cell that the solver cannot reach drops out of the current silently, so
# the solver's power must match the shift power.
set results {}
foreach net {VDD VSS} {
    run_step "analyze_power_grid $net" {
        tee -variable grid_log [list analyze_power_grid -net $net {*}[dict get $rail_sources $net] \
            -voltage_file $output_dir/${level}_shift_$net.csv \
            -error_file $output_dir/${level}_shift_$net.errors]
    }
    if {![regexp {Total power\s*:\s*(\S+) W} $grid_log -> rail_watts]
        || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $grid_log -> worst_volts]} {
        finish FAIL "$net: no power or worst drop in the solver's report"
    }
    set rail_mw [expr {$rail_watts * 1e3}]
    if {abs($rail_mw - $shift_mw) > 0.01 * $shift_mw} {
        finish FAIL [format "%s carries %.4f mW in the solver against %.4f mW shift power" $net $rail_mw $shift_mw]
    }
    set drop_mv [expr {$scale * $worst_volts * 1e3}]
    set drop_pct [expr {100.0 * $drop_mv / ($supply * 1e3)}]

    # Worst instance terminal
    lassign [worst_terminal $output_dir/${level}_shift_$net.csv $net $supply] instance terminal x y
    set worst_place [expr {$instance eq "" ? "none" : "$instance ($x, $y)"}]
    dict set results $net [list $rail_mw $drop_mv $drop_pct $worst_place]
}

# Verdict
note "drop: solved at 1.0x and scaled by $scale"
note [format "%-5s %12s %16s %16s %10s  %s" rail power_mw drop_1.25x_mv drop_1.25x_pct limit_pct "worst terminal (um)"]
set worst_net ""
set worst_pct -1
dict for {net figures} $results {
    lassign $figures rail_mw drop_mv drop_pct worst_place
    note [format "%-5s %12.3g %16.3f %16.3f %10.2f  %s" $net $rail_mw $drop_mv $drop_pct $limit $worst_place]
    if {$drop_pct > $worst_pct} {
        set worst_pct $drop_pct
        set worst_net $net
    }
}

# Functional peak, as signoff measured it at 1.0x, beside the shift figure
set signoff_report build/signoff/$level/report.json
if {![file exists $signoff_report]} {
    note "functional peak: no $signoff_report, so shift is judged alone"
} elseif {[catch {exec python3 -c {
import json, sys
figures = json.load(open(sys.argv[1])).get("figures", {})
for name in ("ir_drop_pct", "power_mw"):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    print(value if isinstance(value, (int, float)) else "missing")
} $signoff_report} functional] || [llength $functional] != 2} {
    note "functional peak: $signoff_report unreadable, so shift is judged alone"
} elseif {"missing" in $functional} {
    note "functional peak: no ir_drop_pct or power_mw in $signoff_report, so shift is judged alone"
} else {
    lassign $functional functional_pct functional_mw
    set heavier [expr {$functional_mw >= $shift_mw ? "functional" : "shift"}]
    note [format "functional peak (signoff, 1.0x): %.3f%% at %.3f mW, %.3f%% at 1.25x; %s is the heavier mode" \
        $functional_pct $functional_mw [expr {$scale * $functional_pct}] $heavier]
}

set message [format "worst %.3f%% (%.3f mV, %s) at 1.25x shift power, limit %.2f%%" \
    $worst_pct [lindex [dict get $results $worst_net] 1] $worst_net $limit]
finish [expr {$worst_pct <= $limit ? "PASS" : "FAIL"}] $message
