# Top detailed route
source [file dirname [info script]]/setup.tcl

read_db $build/9_groute.odb
set reports $build/reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Timing for the global route below
# Without a timer the router warned "Timing is not available" (GRT-0300) and
# put long nets on the paths that then missed on M2: on top E the net from
# u_swap_control/_0875_ ran 110 um on M2 (3.26 kOhm against about 1.2 kOhm
# on the M6 that the global-route stage had given it), and setup fell from -43.5 ps
# at global route to -96.5 ps on this stage's extraction (run record 21).
read_both_corners
set ::clock_tree_built 1
read_sdc constraints/gconv_engine/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# North-edge inputs
# Their spacing rule (north_inputs.tcl) is given here, after the repairs of
# the global-route stage, and the design is routed globally once more so
# that the detailed route's guides leave the rule's room.
source [file dirname [info script]]/north_inputs.tcl
set block [ord::get_db_block]
assign_north_spacing $block [north_input_nets $block]
set_global_routing_layer_adjustment M2-M7 0.25
# Layers by resistance on the critical nets: on top E's global-route database
# this route left no overflow, put 713 um of the 48 nets on the failing paths
# on M6 (226 um without it), and read setup -14.8 ps at SS on its own
# estimate (-48.7 ps without it) in 3.4 minutes instead of 0.8.
global_route -congestion_iterations 50 -congestion_report_file $reports/9_route_congestion_spacing.rpt \
  -resistance_aware -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $reports/9_route_spacing_timing.rpt
report_worst_slack -min >> $reports/9_route_spacing_timing.rpt
report_tns -max >> $reports/9_route_spacing_timing.rpt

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
