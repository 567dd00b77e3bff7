# Group bank well taps

source flow/group_bank/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

read_db $build/3_pdn.odb

# Every cell must lie within 30 um of a tap along both of its wells. Taps
# alternate between rows, so each well boundary sees one every 25 um or less.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.0 \
    -halo_width_y 1.0
global_connect

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr taps
    }
}
puts "taps and end caps: $taps"

write_db $build/4_taps.odb
