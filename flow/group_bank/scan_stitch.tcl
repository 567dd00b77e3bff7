# Group bank scan chains: four chains stitched by location

source flow/group_bank/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

read_db $build/6_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

# Scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set flop_count [llength $flops]

# Order
# The core is cut into horizontal stripes, taken from south to north, and each
# stripe is walked west to east and east to west in turn. Consecutive flops are
# then neighbours, and each chain covers a band of the core.
set stripe_height [expr {round(6.48 * $dbu)}]
set core [$block getCoreArea]
set keyed {}
foreach inst $flops {
    lassign [$inst getLocation] x y
    set stripe [expr {($y - [$core yMin]) / $stripe_height}]
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $y $inst]
}
set ordered {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]] {
    lappend ordered [lindex $entry 3]
}

# Chain lengths differ by one flop at most
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
}

# Scan-out gates
# Each scan_out is the AND of test_mode and the gate's other input, which the
# RTL ties to scan_in. That input moves to the chain's last QN, so the output
# stays low in functional mode.
proc find_scan_gate {chain} {
    global block
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string first "gen_scan_out\[$chain\].u_scan_gate/" $name] == 0} {
            return $inst
        }
    }
    error "no scan-out gate for chain $chain"
}

proc other_input {gate} {
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] ne "test_mode"} {
            return $iterm
        }
    }
    error "[$gate getName] has no input besides test_mode"
}

# The tie cell that held SI low goes once its net has no other load
proc release_scan_input {flop} {
    set scan_input [$flop findITerm SI]
    set net [$scan_input getNet]
    $scan_input disconnect
    if {$net eq "NULL"} {
        return
    }
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

proc output_net {flop} {
    global block
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
    }
    return $net
}

# Stitch
set report [open $build/reports/scan_chains.txt w]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [lindex $lengths $chain]
    set members [lrange $ordered $first [expr {$first + $length - 1}]]
    incr first $length

    set gate [find_scan_gate $chain]
    set gate_input [other_input $gate]
    set previous [$gate_input getNet]
    $gate_input disconnect

    set position 0
    foreach flop $members {
        release_scan_input $flop
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
        puts $report "$chain $position [string map {\\ ""} [$flop getName]]"
        incr position
    }
    $gate_input connect $previous
    puts "chain $chain: $length flops, scan_in\[$chain\] to [[lindex $members 0] getName], [[lindex $members end] getName] to [$gate getName]"
}
close $report

# Summary
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set summary [open $build/reports/scan_summary.txt w]
puts $summary "scan flops $flop_count in $chain_count chains"
puts $summary "chain lengths $lengths"
puts $summary [format "imbalance %.2f%% (longest over shortest)" [expr {100.0 * ($longest - $shortest) / $shortest}]]
puts $summary "every flop drives the next SI from QN, so each chain inverts once per flop"
close $summary
puts [exec cat $build/reports/scan_summary.txt]

set remaining 0
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        incr remaining
    }
}
puts "tie cells left: $remaining"

write_db $build/7_stitch.odb
