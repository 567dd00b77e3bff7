# Paths, libraries and constraints of one level, shared by the hand-off sessions

set level $::env(LEVEL)
set level_build $::env(LEVEL_BUILD)
set handoff $::env(HANDOFF_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
file mkdir $handoff/reports

# Libraries
# The partition reads the kit as its own stages do. The top takes the
# flavours of setup.tcl at each corner and the partition's final view.
if {$level eq "group_bank"} {
    source flow/group_bank/platform.tcl
} else {
    source flow/gconv_engine/setup.tcl
    set kit_libs {}
    foreach {corner process} {slow SS typical TT fast FF} {
        set files {}
        foreach tag $vt_tags {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                lappend files {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_*.lib*]
            }
        }
        dict set kit_libs $corner $files
    }
}

proc read_level_liberty {corner} {
    global level kit_libs views
    if {$level eq "group_bank"} {
        read_corner_liberty $corner
        return
    }
    foreach file [dict get $kit_libs $corner] {
        read_liberty $file
    }
    read_liberty [lindex [glob $views/group_bank_${corner}.lib] 0]
}

# Parasitics of the final layout, as the views session wrote them
proc read_level_spef {} {
    global handoff level
    read_spef $handoff/${level}_$::env(RC_CORNER).spef
}

# Mode constraints of the final database
proc read_mode_sdc {mode} {
    global level
    set ::clock_tree_built 1
    read_sdc constraints/$level/$mode.sdc
    set_propagated_clock [all_clocks]
}

# Mode constraints with some commands ignored
proc read_sdc_without {commands mode} {
    global level
    foreach command $commands {
        rename ::$command ::${command}_kept
        proc ::$command {args} {}
    }
    set ::clock_tree_built 1
    set failed [catch {read_sdc constraints/$level/$mode.sdc} message]
    foreach command $commands {
        rename ::$command {}
        rename ::${command}_kept ::$command
    }
    if {$failed} {
        error $message
    }
    set_propagated_clock [all_clocks]
}
