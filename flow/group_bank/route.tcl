# Group bank detailed route on M2 to M5

source flow/group_bank/platform.tcl
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set reports $build/reports

read_db $build/9_groute.odb
set_routing_layers -signal M2-M5 -clock M4-M5

# Decap and fill
# Decap cells go in ahead of routing, so the router sees their M1. Gaps
# narrower than DECAPx1 take plain fillers, whose M1 is only the rails.
# The placer matches each gap's threshold implant, so every flavour is offered.
set fill_masters {}
foreach flavor {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_masters
global_connect

detailed_route \
    -output_drc $reports/route_drc.rpt \
    -verbose 1
check_antennas -report_file $reports/route_antennas.txt

write_db $build/9_route.odb
