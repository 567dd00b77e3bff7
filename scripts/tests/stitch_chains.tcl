# Scratch stitching of a level's scan flops into its scan_out chains, for the chain check's tests
# At the top, chain i runs through partition i div 4's chain i mod 4 first.
# LEAVE_OUT flops of the first chain are left off it, with SI still tied.

read_db $::env(IN_DB)
set block [ord::get_db_block]
set leave_out [expr {[info exists ::env(LEAVE_OUT)] ? $::env(LEAVE_OUT) : 0}]

set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] && [$master findMTerm SI] ne "NULL"} {
        lappend flops $inst
    }
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
        lappend ports [$bterm getName]
    }
}
set ports [lsort -dictionary $ports]

# The scan_out gate's other input is test_mode, straight or buffered
set test_mode [[$block findBTerm test_mode] getNet]
proc carries_test_mode {net} {
    global test_mode
    if {$net eq $test_mode} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set input [[$iterm getInst] findITerm A]
            return [expr {$input ne "NULL" && [$input getNet] eq $test_mode}]
        }
    }
    return 0
}

set chains [llength $ports]
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set gate [[lindex [lmap iterm [[[$block findBTerm [lindex $ports $chain]] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {set iterm} else continue
    }] 0] getInst]
    foreach pin {A B} {
        set data_pin [$gate findITerm $pin]
        if {![carries_test_mode [$data_pin getNet]]} {
            break
        }
    }
    set source [$data_pin getNet]

    # At the top the chain runs through its partition segment first
    set partition [$block findInst u_bank[expr {$chain / 4}]]
    if {$partition ne "NULL"} {
        set source [[$partition findITerm "scan_out\[[expr {$chain % 4}]\]"] getNet]
    }
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    if {$chain == 0} {
        incr first $leave_out
    }
    foreach flop [lrange $flops $first $last] {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $source
        set source [[$flop findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm QN] connect $source
        }
    }
    $data_pin disconnect
    $data_pin connect $source
}
puts "stitched $total flops into $chains chains, $leave_out left out of the first"
write_db $::env(OUT_DB)
