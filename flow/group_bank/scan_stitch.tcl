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
# Each chain takes a vertical strip of the core with a quarter of the flops. It
# climbs the strip's west half and comes down its east half, walking stripes
# 6.48 um tall in turn, so both its ends lie at the south edge near the scan
# pins and no link crosses the block. A windowed 2-opt pass on squared link
# length then closes the gaps that the stripes leave around the banks.
set stripe_height [expr {round(6.48 * $dbu)}]
set core [$block getCoreArea]

proc flop_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stripe_walk {flops upward} {
    global stripe_height core
    set keyed {}
    foreach inst $flops {
        lassign [flop_xy $inst] x y
        set stripe [expr {($y - [$core yMin]) / $stripe_height}]
        if {!$upward} {
            set stripe [expr {-$stripe}]
        }
        set along [expr {$stripe % 2 ? -$x : $x}]
        lappend keyed [list $stripe $along $y $inst]
    }
    set walk {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]] {
        lappend walk [lindex $entry 3]
    }
    return $walk
}

proc link_length {a b} {
    global positions
    lassign [dict get $positions $a] ax ay
    lassign [dict get $positions $b] bx by
    return [expr {double(abs($ax - $bx) + abs($ay - $by))}]
}

proc link_cost {a b} {
    set length [link_length $a $b]
    return [expr {$length * $length}]
}

proc two_opt {order window} {
    set count [llength $order]
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set a [lindex $order $i]
            set b [lindex $order [expr {$i + 1}]]
            set last [expr {min($count - 2, $i + $window)}]
            for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
                set c [lindex $order $j]
                set d [lindex $order [expr {$j + 1}]]
                if {[link_cost $a $b] + [link_cost $c $d] > [link_cost $a $c] + [link_cost $b $d]} {
                    set order [concat [lrange $order 0 $i] [lreverse [lrange $order [expr {$i + 1}] $j]] [lrange $order [expr {$j + 1}] end]]
                    set b [lindex $order [expr {$i + 1}]]
                    incr improved
                }
            }
        }
        if {$improved == 0} {
            break
        }
    }
    return $order
}

set positions {}
set by_x {}
foreach inst $flops {
    dict set positions $inst [flop_xy $inst]
    lappend by_x [list [lindex [dict get $positions $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]

# Chain lengths differ by one flop at most
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
}

set ordered {}
set first 0
foreach length $lengths {
    set strip {}
    foreach entry [lrange $by_x $first [expr {$first + $length - 1}]] {
        lappend strip [lindex $entry 1]
    }
    incr first $length
    set half [expr {$length / 2}]
    set walk [concat [stripe_walk [lrange $strip 0 [expr {$half - 1}]] 1] [stripe_walk [lrange $strip $half end] 0]]
    lappend ordered {*}[two_opt $walk 80]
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
set longest_links {}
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
    set longest_link 0.0
    set longest_at ""
    foreach flop $members {
        release_scan_input $flop
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
        set link 0.0
        if {$position > 0} {
            set link [expr {[link_length $last_flop $flop] / $dbu}]
            if {$link > $longest_link} {
                set longest_link $link
                set longest_at [$flop getName]
            }
        }
        puts $report [format "%d %d %s %.1f" $chain $position [string map {\\ ""} [$flop getName]] $link]
        set last_flop $flop
        incr position
    }
    lappend longest_links [format "%.1f" $longest_link]
    puts [format "chain %d: longest link %.1f um, into %s" $chain $longest_link $longest_at]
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
puts $summary "longest flop-to-flop link per chain (um) $longest_links"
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
