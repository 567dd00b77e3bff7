# ASAP7 views shared by the group bank's stages

set platform_dir $::env(PLATFORM_DIR)
set threshold_flavors {LVT RVT SLVT}
set bank_masters {fakeram_256x128 fakeram_256x64}

proc read_platform_lefs {} {
    global platform_dir bank_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach master $bank_masters {
        read_lef $platform_dir/lef/$master.lef
    }
}

# Standard cells come first, so the session keeps their ps and fF units
proc corner_liberty_files {process} {
    global platform_dir threshold_flavors bank_masters
    set directory $platform_dir/lib/NLDM
    set files {}
    foreach flavor $threshold_flavors {
        lappend files $directory/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
        lappend files $directory/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
        lappend files $directory/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
        lappend files $directory/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
        lappend files $directory/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
    }
    foreach master $bank_masters {
        lappend files $directory/$master.lib
    }
    return $files
}

# Corner names as the sign-off reports use them
set corner_process {slow SS typical TT fast FF}

proc read_corner_liberty {corners} {
    global corner_process
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [corner_liberty_files [dict get $corner_process $corner]] {
                read_liberty -corner $corner $file
            }
        }
    } else {
        foreach file [corner_liberty_files [dict get $corner_process $corners]] {
            read_liberty $file
        }
    }
}

# Cells that no stage may use (DFFHQx4 has no scan twin)
proc set_project_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*}
}

# SLVT is kept for setup repair. Slew and hold buffers take the other flavours,
# so that the level stays under the specification's SLVT share.
proc bar_slvt {} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

proc free_slvt {} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_project_dont_use
}
