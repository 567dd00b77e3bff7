# Flat design at one corner: both levels' netlists and parasitics, partitions from their own netlist
# Sourced with check_name and corner set; a missing input fails the caller's check.

source flow/group_bank/platform.tcl
set process [dict get $corner_process $corner]

proc flat_input {variable default} {
    global check_name
    set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
    if {![file exists $path]} {
        puts "FAIL $check_name: missing $path"
        exit 1
    }
    return $path
}
set top_netlist [flat_input TOP_NETLIST build/gconv_engine/final.v]
set partition_netlist [flat_input PARTITION_NETLIST build/group_bank/final.v]
set top_spef [flat_input TOP_SPEF build/signoff/gconv_engine/parasitics/$process.spef]
set partition_spef [flat_input PARTITION_SPEF build/signoff/group_bank/parasitics/$process.spef]

# Netlists
read_corner_liberty $corner
read_verilog $partition_netlist
read_verilog $top_netlist
link_design gconv_engine

# Parasitics
# Each partition copy takes the partition's own SPEF under its instance path.
read_spef $top_spef
set partitions [get_cells -filter "ref_name == group_bank"]
if {[llength $partitions] == 0} {
    puts "FAIL $check_name: no group_bank instance in $top_netlist"
    exit 1
}
foreach partition $partitions {
    read_spef -path [get_full_name $partition] $partition_spef
}
puts "flat design at $corner: $top_netlist, $partition_netlist, [llength $partitions] partitions"
puts "parasitics: $top_spef, $partition_spef"
