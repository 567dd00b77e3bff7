# Top timing ECO on the routed database

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../eco_slew.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/column_balance.tcl
source [file dirname [info script]]/phase0_balance.tcl
source [file dirname [info script]]/eco_nets.tcl
set reports $build/reports

# One pass a mode: ECO_MODE names the SDC, ECO_INPUT and ECO_OUTPUT the
# databases, ECO_SPEF the extraction of the round's first input, ECO_ROUND
# the round (empty for the first, which keeps the reports' plain names).
# The passes of a round run one after another on one extraction, and only
# the last (ECO_ROUTE 1) routes: the nets that the passes before it changed
# have no wires, and are timed on placement estimates until then.
set mode $::env(ECO_MODE)
set route_pass [expr {$::env(ECO_ROUTE) ? 1 : 0}]
# One corner a session in the test modes, whose clocks are generated at the
# divider (see mode_repair.tcl); ECO_CORNERS names the corners.
set corners [expr {[info exists ::env(ECO_CORNERS)] ? $::env(ECO_CORNERS) : "slow fast"}]
set prefix [expr {$mode eq "func" ? "eco" : "eco_$mode"}]
if {[llength $corners] == 1} {
    append prefix _$corners
}
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne ""} {
    append prefix _$::env(ECO_ROUND)
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
# Nets that earlier passes of the round changed
set unwired [nets_without_wires $block]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [set ${corner}_libs] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner [lindex [glob $views/group_bank*${corner}*.lib] 0]
}
set ::clock_tree_built 1
read_sdc constraints/gconv_engine/$mode.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_routing_layers -signal M2-M7 -clock M4-M7

# Parasitics
# The stage's own extraction, written by a session of its own so that this
# database keeps the router's patches. The repairs below estimate the nets
# that they change at placement and keep the extraction on the rest: with no
# estimate made first, repair_timing fell back to wire load models (EST-0027)
# for the whole design, read +11.1 ps where the extraction read -96.5 ps, and
# changed nothing (run record 20). The global-route estimate cannot serve: in
# an incremental session the setup repair stopped with GRT-0228, and a full
# global route of a routed database routes none of its nets. That global
# route is still made first: without the router set up, the setup repair's
# rebuffering stopped with a segmentation fault (in makeBufferedNetGroute).
# Nets that an earlier pass of the round changed are left out of the
# extraction, which holds them as they were before it, and keep their
# estimate.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50
estimate_parasitics -placement
set spef $::env(ECO_SPEF)
if {[llength $unwired]} {
    set spef $build/eco/${prefix}_input.spef
    spef_without_nets $::env(ECO_SPEF) $unwired $spef
}
foreach corner $corners {
    read_spef -corner $corner $spef
}

proc slack_ps {min_max} {
    return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

# Slew is checked against ECO_SLEW_LIMIT (ps), which may lie inside the
# Liberty's 320 ps for the difference between this stage's parasitics and
# sign-off's. The make variable ECO_SLEW (0 or 1) turns the slew repair on.
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
set slew_pins [eco_slew_pins]
set repair_slew [expr {$::env(ECO_SLEW) ? 1 : 0}]

set report [open $reports/$prefix.txt w]
puts $report "nets without wires from earlier passes of the round: [llength $unwired]"
puts $report [format "routed: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d pins over %s ps" \
    [slack_ps max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [slack_ps min] [llength $slew_pins] $::env(ECO_SLEW_LIMIT)]
report_checks -path_delay max -scenes [lindex $corners 0] -group_path_count 5 -digits 1 > $reports/${prefix}_setup_before.txt
report_checks -path_delay min -scenes [lindex $corners end] -group_path_count 5 -digits 1 > $reports/${prefix}_hold_before.txt

# Sign-off read setup 7 ps worse than this extraction in run record 07, so
# setup is repaired with 10 ps of margin. A hold margin of 10 ps added 1,342
# buffers along the spine, and detailed routing then stopped at 299 markers
# (run record 08), so hold keeps 5 ps.
set timing_met [expr {[slack_ps max] >= 10.0 && [slack_ps min] >= 5.0}]

# Column clocks, in the functional pass only, within 12 ps
set offsets {}
set unbalanced 0
if {$mode eq "func"} {
    set offsets [column_offsets]
    dict for {column entry} $offsets {
        puts $report [format "column %d: partition pins plus view %+.1f ps from the core registers" $column [lindex $entry 0]]
        if {abs([lindex $entry 0]) > 12.0} {
            set unbalanced 1
        }
    }
}
# Lockup latches' runs, in the functional pass only, within 12 ps of their
# column's target (see column_balance.tcl)
set latches {}
set latches_off 0
if {$mode eq "func"} {
    set latches [latch_branches $offsets $report]
    foreach branch $latches {
        if {abs([lindex $branch 6]) > 12.0} {
            set latches_off 1
        }
    }
}
# Phase-0 branches, moved in the first round's functional pass and
# reported in every functional and shift pass (see phase0_balance.tcl)
set branches {}
set branches_off 0
if {$mode eq "func" || $mode eq "shift"} {
    set branches [phase0_branches $report [expr {$mode eq "func"}]]
    set first_round [expr {![info exists ::env(ECO_ROUND)] || $::env(ECO_ROUND) eq ""}]
    if {$first_round && $mode eq "func"} {
        foreach branch $branches {
            if {abs([lindex $branch 6]) > 20.0} {
                set branches_off 1
            }
        }
    }
}
if {$timing_met && !$unbalanced && !$latches_off && !$branches_off && !($repair_slew && [llength $slew_pins]) && !($route_pass && [llength $unwired])} {
    puts $report "timing met[expr {[llength $slew_pins] ? ", slew left to sign-off" : ""}]: the database passes unchanged"
    close $report
    write_db $::env(ECO_OUTPUT)
    exit
}

# Snapshot of placement and connectivity
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set connected {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connected [$net getName] [net_pins $net]
    }
}

# North-edge inputs' spacing rule
# The resizer's undo journal cannot restore a field of a non-default rule:
# on top D, the hold repair of the shift pass at FF stopped with ODB-0445
# ("No undo_updateField support for type dbTechNonDefaultRule") when it
# undid a move (run record 17). The rule, given at the route stage
# (north_inputs.tcl), is therefore taken off its nets for the repairs and
# given back to the same nets before the changed nets are routed again.
set north_rule [$block findNonDefaultRule north_input_spacing]
set north_ruled {}
if {$north_rule ne "NULL"} {
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getId] == [$north_rule getId]} {
            lappend north_ruled [$net getName]
            $net setNonDefaultRule NULL
        }
    }
}

# Repair
# The nets that the delay cells change lose their wires at once and are
# timed on their estimate from here on, as the changed nets of earlier
# passes are.
if {$branches_off || $latches_off} {
    set moved {}
    if {$branches_off} {
        lappend moved {*}[phase0_rebalance $branches 20.0 $report]
    }
    if {$latches_off} {
        lappend moved {*}[phase0_rebalance $latches 12.0 $report]
    }
    foreach name $moved {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set spef $build/eco/${prefix}_phase0.spef
    spef_without_nets $::env(ECO_SPEF) [nets_without_wires $block] $spef
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set timing_met [expr {[slack_ps max] >= 10.0 && [slack_ps min] >= 5.0}]
    puts $report [format "after the phase-0 and latch delay cells: setup WNS %.1f ps, hold WNS %.1f ps" [slack_ps max] [slack_ps min]]
}
if {$unbalanced} {
    column_rebalance $offsets 12.0 $report
    puts $report [format "after the column delay cells: setup WNS %.1f ps, hold WNS %.1f ps" [slack_ps max] [slack_ps min]]
}
set repair_nets [expr {$repair_slew && [llength $slew_pins]}]
set new_cells [expr {$repair_nets || !$timing_met || $branches_off || $latches_off || $unbalanced}]
if {$new_cells} {
    # Repairs add cells, so the fillers come out and the new and resized
    # cells are legalized; every other cell is locked meanwhile.
    remove_fillers
    # Taking the fillers out leaves the estimate inconsistent: the repairs
    # then stopped with EST-0104 until it was made again. The extraction is
    # read once more over it, for the nets that it has.
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}
if {$repair_nets} {
    # Slew, in the functional pass (ECO_SLEW)
    # Only the nets of the pins over the limit are repaired, every other net
    # held by dont_touch. On top D's routed database these were one
    # weight-load net whose far loads lie 180 um from its BUFx16f driver
    # (394.9 ps) and four pins at 320 to 324 ps (run record 17). A buffer
    # beside the driver (eco_buffer_far_loads) cannot mend a wire that long;
    # repair_design places repeaters along it. Run on all 102 long spine nets
    # of top B, the same repair left the detailed route at 5,311 violations
    # (run record 15).
    set slew_nets {}
    foreach pin_name $slew_pins {
        set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
        if {$net ne "NULL"} {
            dict set slew_nets [$net getName] $net
        }
    }
    repair_design_on_nets $slew_nets
    puts $report [format "slew: repair_design on the %d nets of those pins, %d pins over %s ps after it" \
        [dict size $slew_nets] [llength [eco_slew_pins]] $::env(ECO_SLEW_LIMIT)]
}
if {!$timing_met} {
    # Setup repair may use SLVT logic cells, as at global route; hold buffers may not.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
    repair_timing -setup -setup_margin 10 -skip_last_gasp
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}
    repair_timing -hold -hold_margin 5
}
if {$new_cells} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [lindex [dict get $placed $name] 1] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
check_placement
if {$new_cells} {
    puts $report [format "after the repairs, on the extraction with placement estimates of the nets that the round changed: setup WNS %.1f ps, hold WNS %.1f ps" \
        [slack_ps max] [slack_ps min]]
}

# Wires of every net whose pins changed or moved are removed and routed anew
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $connected $name] || [dict get $connected $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $report "nets changed, their wires removed: [dict size $touched]"
foreach name $north_ruled {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setNonDefaultRule $north_rule
    }
}
# In the round's last pass, the global route takes only the nets without
# wires, so it routes the changed nets of every pass alone and leaves every
# routed net as it is (31 nets of 31 in a trial of a functional pass on top
# E's routed database, run record 21). It replaces an incremental session,
# in which a placement estimate is refused (EST-0104). Layers go by
# resistance, as at the route stage.
set unrouted [nets_without_wires $block]
if {$route_pass} {
    global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_$prefix.rpt \
        -resistance_aware -verbose
}

# Decap and fill back ahead of routing, as in the route stage
# The placer matches each gap's threshold implant, so every flavour is offered.
set fill_masters {}
foreach flavor $vt_tags {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_masters
global_connect

# The detailed route, which takes about an hour here however few nets
# changed (run record 17), runs once a round, in its last pass, and only
# when a net is without its wire. The round's result is read on the next
# extraction: an estimate that mixes extracted and estimated nets can be far
# from it (top E's first pass read hold -148.7 ps on one, where its
# extraction read +4.0 ps at FF, run record 20).
if {!$route_pass} {
    puts $report "nets without wires, left to the round's last pass: [llength $unrouted]"
} elseif {[llength $unrouted]} {
    puts $report "nets without wires, routed: [llength $unrouted]"
    set_thread_count $::env(ECO_ROUTE_THREADS)
    eco_detailed_route $reports/${prefix}_drc.rpt $::env(ECO_LOG) $report
    set_thread_count $::env(GCONV_THREADS)
    set left [nets_without_wires $block]
    puts $report "after the detailed route: [llength $left] nets without wires"
} else {
    puts $report "no net without its wire, so the detailed route is skipped"
}
close $report
puts [exec cat $reports/$prefix.txt]

write_db $::env(ECO_OUTPUT)
