# Slew repair in place on a routed database, shared by both levels' ECO stages
#
# Two ways, neither of which moves a placed cell: a buffer in filler space
# beside the driver takes the net's far loads (eco_buffer_far_loads), or the
# driver takes the next drive strength over filler cells
# (eco_upsize_in_place). Only the changed nets are routed again. Removing
# every filler and legalizing again (the first form of this stage) changed
# the pin access of untouched cells and ended with routing markers.

proc eco_stronger_master {name} {
    if {![regexp {^(.*x)(\d+)(f?)(_ASAP7_75t_\w+)$} $name -> stem drive suffix tail]} {
        return ""
    }
    for {set next [expr {$drive + 1}]} {$next <= $drive + 4} {incr next} {
        foreach candidate [list $stem$next$suffix$tail $stem$next$tail] {
            if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
                return $candidate
            }
        }
    }
    return ""
}

# Pins over the limit, from report_check_types
proc eco_slew_pins {} {
    tee -variable text {report_check_types -max_slew -violators -digits 1}
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Resizes the drivers of the given pins in place; returns the number resized.
# The larger cell keeps its origin, or grows to the left, over filler and
# decap cells only, which are removed under its new outline.
proc eco_upsize_in_place {pins report} {
    set block [ord::get_db_block]
    # Drivers, each once
    set drivers {}
    foreach pin_name $pins {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] 0]
        if {$driver eq ""} {
            puts $report "slew: $pin_name has no cell driving it, left as it is"
            continue
        }
        dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $pin_name
    }
    if {[dict size $drivers] == 0} {
        return 0
    }

    # Neighbours in each driver's row, within 5 um, in one pass
    set span 5000
    set rows {}
    dict for {cell_name pins} $drivers {
        set inst [sta::sta_to_db_inst [get_cells $cell_name]]
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [expr {[$box xMin] - $span}] [expr {[$box xMax] + $span}]]
    }
    set neighbours {}
    foreach other [$block getInsts] {
        set box [$other getBBox]
        set y [$box yMin]
        if {![dict exists $rows $y]} continue
        foreach window [dict get $rows $y] {
            lassign $window low high
            if {[$box xMax] > $low && [$box xMin] < $high} {
                dict lappend neighbours $y $other
                break
            }
        }
    }

    set resized 0
    dict for {cell_name pins} $drivers {
        set inst [sta::sta_to_db_inst [get_cells $cell_name]]
        set master [[$inst getMaster] getName]
        set stronger [eco_stronger_master $master]
        if {$stronger eq ""} {
            puts $report "slew: no stronger cell than $master for $cell_name, left as it is"
            continue
        }
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set new_width [[[ord::get_db] findMaster $stronger] getWidth]
        set growth [expr {$new_width - $width}]
        set placed 0
        foreach origin [list [$box xMin] [expr {[$box xMin] - $growth}]] {
            set low $origin
            set high [expr {$origin + $new_width}]
            set fillers {}
            set blocked 0
            foreach other [dict get $neighbours [$box yMin]] {
                if {$other eq $inst} continue
                set other_box [$other getBBox]
                if {[$other_box xMax] <= $low || [$other_box xMin] >= $high} continue
                if {[[$other getMaster] getType] eq "CORE_SPACER"} {
                    lappend fillers $other
                } else {
                    set blocked 1
                    break
                }
            }
            if {$blocked} continue
            # Checked against the core's rows too
            set core [$block getCoreArea]
            if {$low < [$core xMin] || $high > [$core xMax]} continue
            foreach filler $fillers {
                dict set neighbours [$box yMin] [lsearch -all -inline -not -exact [dict get $neighbours [$box yMin]] $filler]
                odb::dbInst_destroy $filler
            }
            replace_cell [get_cells $cell_name] $stronger
            if {$origin != [$box xMin]} {
                lassign [$inst getLocation] x y
                $inst setLocation $origin $y
            }
            puts $report [format "slew: %s %s -> %s (%d fillers removed, %s) for %s" $cell_name $master $stronger \
                [llength $fillers] [expr {$origin == [$box xMin] ? "same origin" : "grown to the left"}] [join $pins {, }]]
            incr resized
            set placed 1
            break
        }
        if {!$placed} {
            puts $report "slew: no room beside $cell_name for $stronger, left as it is"
        }
    }
    return $resized
}

# Splits the far loads of each violating net off behind a new buffer beside
# the driver; returns the number of buffers added. Most pins over the limit
# are scan links between distant flops, and resizing such a flop would move
# its pins and reroute its scan-enable net too. The buffer takes a run of
# filler and decap cells in the driver's row or the rows next to it, and no
# other cell moves. Nets without a load farther than 15 um are listed and
# left as they are.
proc eco_buffer_far_loads {pins report {far_um 15.0} {cell BUFx4_ASAP7_75t_R}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    # One site of filler stays on each side: the router's pin access
    # depends on a cell's neighbours, and a buffer abutting a flop left its
    # SE pin without an access point (DRT-1231).
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set need [expr {[$master getWidth] + 2 * $site}]
    # Violating nets, each once, by their driving pin
    set nets {}
    foreach pin_name $pins {
        set net [get_nets -of_objects [get_pins $pin_name]]
        set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
        if {$driver eq ""} {
            puts $report "slew: $pin_name has no cell driving it, left as it is"
            continue
        }
        dict lappend nets [get_full_name $driver] $pin_name
    }
    # Fillers by row, in one pass
    set fillers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            set box [$inst getBBox]
            dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
        }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set added 0
    set index 0
    dict for {driver_name pin_names} $nets {
        set driver_iterm [sta::sta_to_db_pin [get_pins $driver_name]]
        set net [$driver_iterm getNet]
        lassign [$driver_iterm getAvgXY] ok dx dy
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            lassign [$iterm getAvgXY] ok x y
            if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $far_um} {
                lappend far $iterm
            }
        }
        if {[llength $far] == 0} {
            puts $report "slew: $driver_name has no load farther than $far_um um, left as it is"
            continue
        }
        # Nearest run of abutting fillers at least as wide as the buffer
        set best {}
        set best_distance 1e30
        set driver_box [[$driver_iterm getInst] getBBox]
        foreach offset {0 1 -1 2 -2} {
            set y [expr {[$driver_box yMin] + $offset * $row_height}]
            if {![dict exists $fillers $y]} continue
            set run {}
            set run_start 0
            set run_end -1
            foreach entry [lsort -integer -index 0 [dict get $fillers $y]] {
                lassign $entry low high inst
                if {$low != $run_end} {
                    set run {}
                    set run_start $low
                }
                lappend run $entry
                set run_end $high
                if {$run_end - $run_start >= $need} {
                    set distance [expr {abs($run_start - $dx) + abs($y - $dy)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best [list $y $run_start $run]
                    }
                    # The next candidate starts after this one
                    set run {}
                    set run_start $run_end
                }
            }
        }
        if {$best eq {}} {
            puts $report "slew: no room beside $driver_name for a buffer, left as it is"
            continue
        }
        lassign $best y x run
        if {$best_distance / double($dbu) > 20.0} {
            puts $report "slew: the nearest room for a buffer is [format %.1f [expr {$best_distance / double($dbu)}]] um from $driver_name, left as it is"
            continue
        }
        set orient [[lindex $run 0 2] getOrient]
        set used {}
        foreach entry $run {
            lappend used [lindex $entry 2]
        }
        set keep {}
        foreach entry [dict get $fillers $y] {
            if {[lsearch -exact $used [lindex $entry 2]] < 0} {
                lappend keep $entry
            }
        }
        dict set fillers $y $keep
        foreach inst $used {
            odb::dbInst_destroy $inst
        }
        set name eco_slew_buffer_$index
        incr index
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setOrient $orient
        $buffer setLocation [expr {$x + $site}] $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        puts $report [format "slew: %s drives %d far loads through %s at %.1f um (%s)" $driver_name \
            [llength $far] $name [expr {$best_distance / double($dbu)}] [join $pin_names {, }]]
        incr added
    }
    return $added
}

# Detailed route; where the router stops on a pin that has lost its access
# point (DRT-1231), the wires of that net and of the nets of the cells beside
# the pin are removed, and the route is run again, at most three times. A net
# of more than 50 pins is not torn up: the stage fails instead.
# Markers in a detailed-route report; the router writes the file empty when
# it leaves none, so a missing file is an error too.
proc eco_route_markers {drc_report} {
    if {![file exists $drc_report]} {
        error "no detailed-route report $drc_report"
    }
    set handle [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $markers
}

# The router ends without an error when it gives up with markers left, so
# the stage counts them and stops rather than write such a database.
proc eco_detailed_route {drc_report log_file report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route -output_drc $drc_report -verbose 1}]} {
            set markers [eco_route_markers $drc_report]
            if {$markers > 0} {
                puts $report "detailed route left $markers markers"
                error "detailed route left $markers markers (see $drc_report)"
            }
            return
        }
        set handle [open $log_file]
        set pins {}
        foreach line [split [read $handle] "\n"] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
                lappend pins $pin
            }
        }
        close $handle
        set pins [lsort -unique $pins]
        if {$pins eq {}} {
            error "detailed route failed without a pin to free"
        }
        foreach pin $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "no instance for pin $pin in the database"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {[llength [$net getITerms]] > 50} {
                error "pin $pin has no access point, and its net [$net getName] has [llength [$net getITerms]] pins"
            }
            # The pin's own net, and the signal nets of the cell and of its
            # neighbours within 1 um in its row, whose wires may block it
            set box [$inst getBBox]
            set freed {}
            foreach other [$block getInsts] {
                set other_box [$other getBBox]
                if {[$other_box yMin] != [$box yMin] || [$other_box xMax] < [$box xMin] - 1000
                    || [$other_box xMin] > [$box xMax] + 1000} continue
                foreach iterm [$other getITerms] {
                    set other_net [$iterm getNet]
                    if {$other_net eq "NULL" || [$other_net isSpecial] || [llength [$other_net getITerms]] > 50} continue
                    if {[$other_net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$other_net getWire]
                        lappend freed [$other_net getName]
                    }
                }
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend freed [$net getName]
            }
            puts $report "attempt $attempt: $pin had no access point, wires of [llength $freed] nets removed: [join $freed {, }]"
        }
        global_route -start_incremental
        global_route -end_incremental
    }
    error "detailed route failed three times"
}
