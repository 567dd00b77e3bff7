# Views shared by the top's stages
set platform $::env(PLATFORM_DIR)
set build $::env(GCONV_BUILD)
set views $::env(GCONV_VIEWS)

# Kit flavours, first one primary (RVT -> R, LVT -> L, SLVT -> SL)
set vt_tags {}
foreach vt $::env(GCONV_VT) {
  lappend vt_tags [string map {VT ""} $vt]
}
set primary_tag [lindex $vt_tags 0]

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Slow corner, SS 0.63 V 100 C
set slow_libs {}
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib*]
  }
}

# Partition abstract
set partition_lef [lindex [glob $views/group_bank*.lef] 0]

# Kit and partition at the slow corner
proc read_slow_corner {} {
  global slow_libs views
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_liberty [lindex [glob $views/group_bank*slow*.lib] 0]
}

# Fast corner, FF 0.77 V 0 C
set fast_libs {}
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend fast_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_FF_nldm_*.lib*]
  }
}

# Slow and fast together, for the repairs after the clock tree
proc read_both_corners {} {
  global slow_libs fast_libs views
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  read_liberty -corner slow [lindex [glob $views/group_bank*slow*.lib] 0]
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_liberty -corner fast [lindex [glob $views/group_bank*fast*.lib] 0]
}

# One corner alone, as sign-off times it
proc read_one_corner {corner} {
  global slow_libs fast_libs views
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_liberty [lindex [glob $views/group_bank*${corner}*.lib] 0]
}
