# Group bank flow checks on a database in one mode: constraints, banks, supplies

source flow/group_bank/platform.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)

read_db $::env(CHECK_DB)
read_corner_liberty slow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints
# The SDC reader only warns about a name that matches nothing, so its output
# is scanned and any such warning fails the check.
set sdc constraints/group_bank/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
tee -variable sdc_log [list read_sdc $sdc]
foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {not found|no .* matched|matches nothing} $line]} {
        lappend failures "$mode SDC: $line"
    }
}

tee -variable setup_log {check_setup -verbose}
foreach line [split [string trim $setup_log] "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "$mode check_setup: $line"
    }
}

# Banks
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend banks $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "bank $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "bank $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "bank $name at ($x, $y) is off the manufacturing grid"
    }

    # Unrotated only, since the banks' pins are horizontal M4, and the pin edge
    # must face the core, not its boundary.
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX MY R180}} {
        lappend failures "bank $name is placed $orientation"
    }
    set pin [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? "west" : "east"}]
    if {($pin_side eq "west" && [$box xMin] <= [$core xMin]) || ($pin_side eq "east" && [$box xMax] >= [$core xMax])} {
        lappend failures "bank $name ($orientation) has its pins against the core's $pin_side edge"
    }

    # Signal pins on the M4 tracks
    set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    lassign [$tracks getGridPatternY 0] track_origin track_count track_step
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin [$iterm getBBox]
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {($centre - $track_origin) % $track_step} {
            lappend failures "bank $name pin [[$iterm getMTerm] getName] is off the M4 tracks"
            break
        }
    }
}
for {set i 0} {$i < [llength $banks]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $banks]} {incr j} {
        set first [[lindex $banks $i] getBBox]
        set second [[lindex $banks $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend failures "banks [[lindex $banks $i] getName] and [[lindex $banks $j] getName] overlap"
        }
    }
}

# Supplies
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend failures "[expr {$unconnected - 10}] more supply pins are not on their net"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "checks passed in $mode: constraints, [llength $banks] banks, supplies"
