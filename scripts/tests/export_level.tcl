# Netlist and placement-estimated parasitics of one level, for flat tests before the final views exist

source flow/group_bank/platform.tcl
read_db $::env(IN_DB)
read_corner_liberty slow
if {[info exists ::env(PARTITION_LIB)]} {
    read_liberty $::env(PARTITION_LIB)
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUT_BASE).spef
write_verilog $::env(OUT_BASE).v
