# SDF of a final database at SS and FF, for the scan shift simulation
set platform $::env(PLATFORM_DIR)
set out $::env(SCAN_SDF_DIR)
set views [expr {[info exists ::env(SCAN_SDF_VIEWS)] ? $::env(SCAN_SDF_VIEWS) : ""}]
set_thread_count 2
file mkdir $out

# Liberty, both corners
define_corners ss ff
set versions {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach {corner process} {ss SS ff FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach {group version} $versions {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${process}_nldm_${version}.lib*] 0]
    }
  }
  foreach master {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}
if {$views ne ""} {
  read_liberty -corner ss [lindex [glob $views/*slow*.lib] 0]
  read_liberty -corner ff [lindex [glob $views/*fast*.lib] 0]
}

read_db $::env(SCAN_SDF_DB)

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

# One SDF a corner
foreach corner {ss ff} {
  write_sdf -corner $corner -divider / -no_timestamp $out/$corner.sdf
}
