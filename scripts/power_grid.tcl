# Static IR-drop steps shared by the shift check and the hand-off reports

# Grid resistance
# The platform's layer values stop at M7, and analyze_power_grid refuses a
# layer without resistance (PSM-0021), so M8 and M9 take 0.01, a little above
# the extraction rules' 8.4e-3 and 8.9e-3.
proc set_grid_layer_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 0.01
    set_layer_rc -layer M9 -resistance 0.01
}

# Design power in mW, with the instances of overrides (name to mW) taken at
# their given figure by the timer's total and by the grid solver. Returns the
# total and the timer's sequential, combinational, clock and macro powers.
proc design_power_mw {overrides} {
    set scene [sta::cmd_scene]
    set groups [sta::design_power $scene]
    set total_mw [expr {1e3 * [lindex $groups 3]}]
    dict for {name mw} $overrides {
        set instance_mw [expr {1e3 * [lindex [sta::instance_power [get_cells $name] $scene] 3]}]
        set total_mw [expr {$total_mw - $instance_mw + $mw}]
        set_pdnsim_inst_power -inst $name -power [expr {$mw * 1e-3}]
    }
    return [list $total_mw [lmap index {7 11 15 19} {expr {1e3 * [lindex $groups $index]}}]]
}

# Voltage sources of one rail at its bumps (a flat list of net, layer, x and
# y in um), each a square as wide as the M9 strap under it. Returns the
# number of bumps written.
proc write_bump_sources {net bumps supply source_file origin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }

    set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
    set count 0
    set file [open $source_file w]
    foreach {bump_net layer x y} $bumps {
        if {$bump_net ne $net} {
            continue
        }
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set size 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set size [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
                break
            }
        }
        if {$layer ne "M9" || $size == 0} {
            close $file
            error "$net bump at ($x, $y) on $layer is off the M9 straps"
        }
        puts $file [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $voltage]
        incr count
    }
    close $file
    if {$count == 0} {
        error "no $net bump in $origin"
    }
    return $count
}

# Instance terminal with the largest drop in the solver's voltage file, as
# instance, terminal, x and y, or an empty list
proc worst_terminal {voltage_file net supply} {
    set worst {}
    set worst_drop -1
    set file [open $voltage_file]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst [list $instance $terminal $x $y]
        }
    }
    close $file
    return $worst
}
