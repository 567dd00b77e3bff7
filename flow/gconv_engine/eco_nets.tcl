# Net helpers shared by the top's global-route stage and its ECO stages

set ::eco_nets_dir [file dirname [info script]]

# repair_design on the named nets alone (a dict keyed by net name), with every
# other signal net held by dont_touch for the repair. Nets that were
# dont_touch before stay so.
proc repair_design_on_nets {keep args} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $keep [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design {*}$args
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# Signal and clock nets of two pins or more without a wire
proc nets_without_wires {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] < 0} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Copy of a SPEF without the named nets (a list of dbNet), so that those nets
# keep the estimate made before it is read
proc spef_without_nets {spef nets copy} {
    set names [open $copy.nets w]
    foreach net $nets {
        puts $names [$net getName]
    }
    close $names
    puts [exec python3 $::eco_nets_dir/spef_without_nets.py $spef $copy.nets $copy]
}
