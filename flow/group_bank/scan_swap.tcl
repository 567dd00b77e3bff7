# Group bank scan flops: every DFFHQN becomes an SDFH of the same drive and Vt

source flow/group_bank/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

read_db $build/4_taps.odb
read_corner_liberty slow

set db [ord::get_db]
set block [ord::get_db_block]

# Scan enable comes straight from its port
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Scan inputs are tied low until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set scan_tie [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $scan_tie

# Swap
# An SDFH has the DFFHQN's D, CLK and QN plus SE and SI, so each flop is
# rebuilt under its own name with the same nets. The synchronous-reset logic in
# front of D stays as synthesized.
set swapped 0
set others {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master_name]} {
            dict incr others $master_name
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $scan_tie
    incr swapped
}
puts "scan flops: $swapped DFFHQN swapped to SDFH"
dict for {master_name count} $others {
    puts "not swapped: $count $master_name"
}

# One tie cell per load, placed beside it, instead of one net across the die
set tie_lo [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
set tie_hi [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout $tie_lo
repair_tie_fanout $tie_hi
global_connect

write_db $build/5_scan.odb
