# Top detailed route
source [file dirname [info script]]/setup.tcl

read_db $build/9_groute.odb
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# North-edge inputs
# Their spacing rule (north_inputs.tcl) is given here, after the repairs of
# the global-route stage, and the design is routed globally once more so
# that the detailed route's guides leave the rule's room.
source [file dirname [info script]]/north_inputs.tcl
set block [ord::get_db_block]
assign_north_spacing $block [north_input_nets $block]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/9_route_congestion_spacing.rpt -verbose

# Antennas
# The kit's technology LEF has no antenna rules, so this is a check only.
check_antennas -report_file $reports/9_route_antennas.rpt

# Decap and fill
# Decap cells go in ahead of routing, so the router sees their M1. Gaps
# narrower than DECAPx1 take plain fillers. Each flavour's rows need their own.
set fill_masters {}
foreach flavor $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_masters
global_connect

# Detailed route, the one step that runs on eight threads
set_thread_count $::env(GCONV_ROUTE_THREADS)
detailed_route \
  -output_drc $reports/9_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set_thread_count $::env(GCONV_THREADS)
check_antennas -report_file $reports/9_route_antennas.rpt

write_db $build/9_route.odb
