# Group bank power grid: M1/M2 rails, M5 straps, supply pins on M5

source flow/group_bank/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

read_db $build/2_floorplan.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M5 straps are the partition's supply pins, and the top joins them from
# its M6 straps. They run over the banks, whose M4 rails they pick up.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Banks
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

write_db $build/3_pdn.odb
