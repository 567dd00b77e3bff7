# Static IR drop of a level in one mode at the typical corner, with maps of both rails

source flow/handoff/level.tcl
source scripts/power_grid.tcl
set mode $::env(MODE)
set toggle $::env(TOGGLE)
set supply 0.7
set report $handoff/reports/ir_$mode.txt
set solver_files $handoff/logs

read_db $level_build/final.odb
read_level_liberty typical
read_level_spef
read_mode_sdc $mode

# The phase clocks' periods are known only once the timer has run
sta::worst_slack_cmd max

set lines {}
proc note {line} {
    global lines
    puts $line
    lappend lines $line
}

note "$level static IR drop, mode $mode, typical corner, supply [format %.2f $supply] V"
note "database $level_build/final.odb, parasitics ${level}_$::env(RC_CORNER).spef"

# Activities
# Inputs and register outputs toggle with the mode's probability once a
# cycle of its clock. The -activity option would count per period of the
# fastest clock (test_clk at the top), so densities are given. Mode pins and
# resets are held.
set mode_clock [dict get {func {group_bank core_clk gconv_engine core_clk}
    shift {group_bank scan_clk gconv_engine scan_ph0}} $mode $level]
set held_ports [dict get {group_bank {test_mode scan_en rst_n}
    gconv_engine {test_mode scan_en core_rst_n apb_rst_n}} $level]
set period [get_property [get_clocks $mode_clock] period]
set density [expr {$toggle / $period}]
set_power_activity -input -density $density
set_power_activity -input_ports [get_ports $held_ports] -density 0
set_power_activity -pins [all_registers -output_pins] -density $density
note [format "activity: inputs and register outputs %.2f a %.3f ns cycle of %s, %s held" \
    $toggle [expr {[sta::time_ui_sta $period] * 1e9}] $mode_clock [join $held_ports ", "]]

# Macro and partition powers
# The fakeram Liberty gives about 3 mW a bank whatever the access, so each
# bank takes the specification's figure for the mode instead. In shift the
# banks are disabled and their outputs hold. The partition's abstract has no
# power, so each copy at the top takes the partition's own figure.
set bank_mw [dict get {func {fakeram_256x128 5.0 fakeram_256x64 3.0}
    shift {fakeram_256x128 0.3 fakeram_256x64 0.3}} $mode]
set overrides {}
foreach bank [get_cells -quiet -filter "ref_name =~ fakeram*"] {
    dict set overrides [get_full_name $bank] [dict get $bank_mw [get_property $bank ref_name]]
    if {$mode eq "shift"} {
        set_power_activity -pins [get_pins -of_objects $bank -filter "direction == output"] -density 0
    }
}
if {[dict size $overrides] > 0} {
    note "banks: [dict size $overrides], [join [lmap {name mw} $bank_mw {format "%s %.1f mW" $name $mw}] ", "]"
}
if {$level eq "gconv_engine"} {
    set partition_report $::env(PARTITION_REPORT)
    set partition_mw ""
    set file [open $partition_report]
    regexp -line {^total power ([0-9.eE+-]+) mW} [read $file] -> partition_mw
    close $file
    if {![string is double -strict $partition_mw] || $partition_mw <= 0} {
        error "no total power in $partition_report"
    }
    set partitions [get_cells -filter "ref_name == group_bank"]
    foreach partition $partitions {
        dict set overrides [get_full_name $partition] $partition_mw
        set_power_activity -pins [get_pins -of_objects $partition -filter "direction == output"] -density $density
    }
    note [format "partitions: %d at %.3f mW each, from %s" [llength $partitions] $partition_mw $partition_report]
}

# Power
lassign [design_power_mw $overrides] total_mw group_mw
note [format "timer: sequential %.3f, combinational %.3f, clock %.3f, macros %.3f mW before the bank and partition figures" \
    {*}$group_mw]
note [format "total power %.4f mW" $total_mw]

# Grid resistance
set_grid_layer_rc

# Feed points
# The partition is fed over its M5 supply pins, where the top's straps land.
# The top is fed at the bumps of its power-grid stage, each a square as wide
# as the M9 strap under it. The solver hands each partition's current to its
# M5 pins along one row through the partition's centre, so the top's worst
# drop shows on that row.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set rail_sources {}
if {$level eq "group_bank"} {
    foreach net {VDD VSS} {
        dict set rail_sources $net [list -source_type FULL]
    }
    note "feed: every M5 supply wire"
} else {
    set bumps {}
    set file [open $::env(BUMPS)]
    gets $file
    while {[gets $file line] >= 0} {
        lappend bumps {*}[split $line ,]
    }
    close $file
    set counts {}
    foreach net {VDD VSS} {
        set source_file $solver_files/ir_${mode}_$net.vsrc
        dict set counts $net [write_bump_sources $net $bumps $supply $source_file $::env(BUMPS)]
        dict set rail_sources $net [list -vsrc $source_file]
    }
    note "feed: [dict get $counts VDD] VDD and [dict get $counts VSS] VSS bumps on M9, from $::env(BUMPS)"
    note "partition current enters the partitions' M5 pins along one row through each centre"
}

# Drop
# A cell that the solver cannot reach drops out of its current silently, so
# the solver's power must match the total.
note ""
note [format "%-5s %9s %11s %8s %8s  %s" rail power_mW current_mA drop_mV drop_pct "worst instance terminal (x, y in um)"]
foreach net {VDD VSS} {
    tee -variable grid_log [list analyze_power_grid -net $net {*}[dict get $rail_sources $net] \
        -voltage_file $solver_files/ir_${mode}_$net.csv \
        -error_file $solver_files/ir_${mode}_$net.errors]
    if {![regexp {Total power\s*:\s*(\S+) W} $grid_log -> rail_watts]
        || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $grid_log -> worst_volts]} {
        error "$net: no power or worst drop in the solver's report"
    }
    set rail_mw [expr {$rail_watts * 1e3}]
    if {abs($rail_mw - $total_mw) > 0.01 * $total_mw} {
        error [format "%s carries %.4f mW in the solver against %.4f mW" $net $rail_mw $total_mw]
    }

    lassign [worst_terminal $solver_files/ir_${mode}_$net.csv $net $supply] instance terminal x y
    set worst_place [expr {$instance eq "" ? "none" : "$instance/$terminal ($x, $y)"}]
    note [format "%-5s %9.3f %11.3f %8.1f %8.2f  %s" $net $total_mw [expr {$total_mw / $supply}] \
        [expr {$worst_volts * 1e3}] [expr {100.0 * $worst_volts / $supply}] $worst_place]
}

# Maps
# The partition's map is drawn on M1, where its cells sit. The top's worst
# drop lies at the partitions' M5 supply pins, so its map is drawn on M5.
proc draw_maps {} {
    global handoff level mode
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    gui::set_heatmap IRDrop Layer [dict get {group_bank M1 gconv_engine M5} $level]
    gui::set_heatmap IRDrop ShowLegend 1
    foreach net {VDD VSS} {
        gui::set_heatmap IRDrop Net $net
        gui::set_heatmap IRDrop rebuild
        save_image -width 1200 $handoff/reports/ir_${mode}_$net.png
    }
}
gui::show draw_maps false

set file [open $report w]
puts $file [join $lines "\n"]
close $file
