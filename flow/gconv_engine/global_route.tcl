# Top global route with repair
source [file dirname [info script]]/setup.tcl

read_db $build/8_cts.odb
read_both_corners
set ::clock_tree_built 0
read_sdc constraints/gconv_engine/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set reports $build/reports
set block [ord::get_db_block]

# Layers
# Signals and clocks stay on M2 to M7; M8 and M9 carry the supply alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Global route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/9_route_congestion.rpt -verbose
write_guides $build/9_route.guide
estimate_parasitics -global_routing

# The port budgets count from the register nearest the mean clock arrival,
# chosen when the SDC is read with the tree built, so that reading comes on
# these parasitics. Read before any, it chose a register that sat 56 ps
# after the mean here. The first reading above names the clocks alone.
# The clock nets get their wires only once the clocks are propagated, so the
# estimate is made again and the SDC read once more on it.
set ::clock_tree_built 1
read_sdc constraints/gconv_engine/func.sdc
estimate_parasitics -global_routing
read_sdc constraints/gconv_engine/func.sdc
report_tns -max > $reports/9_route_global.rpt
report_worst_slack -max >> $reports/9_route_global.rpt
report_worst_slack -min >> $reports/9_route_global.rpt

# Repair on global-route parasitics
# Incremental global routing stops inside the setup repair with a wrapped edge
# usage (GRT-0229, usage 65529), so the design is routed again in full after
# the repairs; a full global route takes 15 s here.
# A full reroute moves long nets, so the repair is repeated on the new
# routes, at most three rounds, until setup is within 25 ps.
# test_mode and scan_en are held by case analysis in func, which leaves their
# nets out of the repair, so they are freed for it as at placement: the
# test_mode net reached seven partitions through one placement repeater and
# was over the slew limit once routed (run record 12). The margins cover the
# difference between this estimate and extraction: 206 pins were over 310 ps
# on the routed database of run record 12, the worst at 367 ps against 320.
for {set round 1} {$round <= 3} {incr round} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 15 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  # Setup repair may use SLVT logic cells, as at the tree; hold buffers may not.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
  repair_timing -setup -repair_tns 100
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}
  repair_timing -hold -hold_margin 15
  detailed_placement
  check_placement
  global_connect
  global_route -congestion_iterations 50 -congestion_report_file $reports/9_route_congestion_repair.rpt -verbose
  estimate_parasitics -global_routing
  set round_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "repair round %d: setup %.1f ps, hold %.1f ps" $round $round_slack \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {$round_slack > -25.0} break
}
report_tns -max >> $reports/9_route_global.rpt
report_worst_slack -max >> $reports/9_route_global.rpt
report_worst_slack -min >> $reports/9_route_global.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/9_route_global.rpt
write_guides $build/9_groute.guide

# The test modes repair on these routes next, and the last functional
# session decides whether detailed routing starts.
write_db $build/9_groute_func.odb
