# Group bank clock tree and post-tree timing repair

source flow/group_bank/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports
set mode_sdc constraints/group_bank/func.sdc

read_db $build/7_stitch.odb
read_corner_liberty {slow fast}
read_sdc $mode_sdc
source $platform_dir/setRC.tcl
set_project_dont_use
set_routing_layers -signal M2-M5 -clock M2-M5

set block [ord::get_db_block]

# Scan-out buffers
# buffer_ports left scan_out alone, since case analysis holds it at zero, and
# insert_buffer crashes on a port's net, so each gate gets its output buffer
# by odb, at the pin.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < 4} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$bterm getNet]
    set gate_net [odb::dbNet_create $block scan_out_gate_$chain]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $gate_net
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + $dbu}]
    $buffer setPlacementStatus PLACED
}

# Scan enable
# scan_en reaches all 5,219 SE pins and must settle within its share of the
# scan-enable window, which the shift and capture constraints time. Squares
# of 8 um get a BUFx8 each, and BUFx8 levels join them up to a BUFx12f at
# the pin.
source flow/fanout_tree.tcl
lassign [build_fanout_tree scan_en BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L 8.0 6 scan_enable_tree] buffers depth
puts "scan enable tree: $buffers buffers, $depth levels"
detailed_placement

# Mode-held nets
# repair_design skips nets that case analysis holds constant, but sign-off
# checks their slew and load too, so the mode pins are released for it and
# held again after.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
bar_slvt
repair_design -slew_margin 15
free_slvt
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Banks off the tree
# The tree builder puts macros on a tree of their own, which clocks them well
# before the flops around them. Their clock pins are taken off here and joined
# to the register tree's leaves once it is built.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set clock_pin [$inst findITerm clk]
        dict set banks $inst [$clock_pin getNet]
        $clock_pin disconnect
    }
}

# Tree
# Clock wires are routed on M5, whose resistance is well below the platform's
# default estimate. BUFx8 and BUFx12 in LVT, the flops' own flavour, drive the
# 5,219 flops in few levels and track them across corners.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Banks onto the tree
# Each bank gets a buffer of its own beside its clock pin, fed from the net
# two levels above the nearest leaf. The bank is then clocked about one leaf
# stage ahead of the flops around it, which gives its inputs' 50 ps hold time
# and its read path the margin, while its input setup paths have slack to spare.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} {
        continue
    }
    lappend leaves $inst
}

set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set report [open $reports/cts_banks.txt w]
set index 0
dict for {bank net} $banks {
    set bank_pin [$bank findITerm clk]
    lassign [pin_centre $bank_pin] pin_x pin_y
    set nearest {}
    set nearest_distance {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest_distance eq {} || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set parent [driver_of [[$nearest findITerm A] getNet]]
    set feed [[$parent findITerm A] getNet]

    set box [$bank getBBox]
    set outward [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin]) ? 1 : -1}]
    set buffer_x [expr {$pin_x + $outward * round(3.0 * $dbu) - ($outward < 0 ? [$buffer_master getWidth] : 0)}]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_bank_$index]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    set bank_net [odb::dbNet_create $block clknet_bank_$index]
    $bank_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $bank_net
    $bank_pin connect $bank_net
    puts $report [format "%s clk from %s, fed by %s (above %s, %.1f um from the pin)" \
        [$bank getName] [$buffer getName] [$feed getName] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
    incr index
}
close $report
global_connect
detailed_placement

# Constraints again, now with the tree's latencies
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach corner {slow fast} {
    report_clock_skew -scenes $corner -digits 1 > $reports/cts_skew_$corner.txt
    report_clock_latency -scenes $corner -digits 1 > $reports/cts_latency_$corner.txt
}
report_worst_slack -max -digits 1 > $reports/cts_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/cts_before_repair.txt
report_tns -max -digits 1 >> $reports/cts_before_repair.txt

# Area before repair, for the hold buffers' share
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# Setup, then hold at the fast corner
# The hold margin covers the step from estimated to extracted parasitics and
# from this block alone to flat timing at the top.
repair_timing -setup
set before_hold [cell_area]
bar_slvt
repair_timing -hold -hold_margin 10
free_slvt
set after_hold [cell_area]
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
set summary $reports/cts_summary.txt
report_worst_slack -max -digits 1 > $summary
report_worst_slack -min -digits 1 >> $summary
report_tns -max -digits 1 >> $summary
report_tns -min -digits 1 >> $summary
report_clock_skew -digits 1 >> $summary
report_design_area >> $summary
set dbu [$block getDbUnitsPerMicron]
set hold_buffers 0
set hold_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set report [open $summary a]
puts $report [format "hold repair added %.1f um2, %.2f%% of cell area %.1f um2 (%d cells named hold*)" [expr {$after_hold - $before_hold}] [expr {100.0 * ($after_hold - $before_hold) / $after_hold}] $after_hold $hold_buffers]
puts $report [format "cell area %.1f um2 before hold repair, %.1f um2 after" $before_hold $after_hold]
puts $report [format "SLVT cells %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_setup_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/cts_electrical.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/cts_hold_fast.txt
puts [exec cat $summary]

write_db $build/8_cts.odb
