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

# North-edge inputs
# Their spacing rule (north_inputs.tcl) is given at the route stage, not here:
# with it in place, each hold buffer of the repairs below ran the router's
# overflow iterations again through the incremental global route, and a
# hold repair that took 355 s without it had not ended after 10 minutes with
# it (run record 16). The repairs here leave these nets alone where their
# wire is long (see below).
source [file dirname [info script]]/north_inputs.tcl
source [file dirname [info script]]/eco_nets.tcl
set north_nets [north_input_nets $block]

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

# Partition pins
# The partitions' views give their input pins no slew limit, so the repairs
# left long top nets into them unbuffered. Read flat, 61 cell pins inside
# the partitions, each behind such a net, were over 320 ps at SS on top C,
# up to 3.0 ns behind a scan input (run record 16). A design-wide limit, the
# kit's own 320 ps, puts the partitions' pins under it too.
set_max_transition 320 [current_design]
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
# was over the slew limit once routed (run record 12).
# Long nets are repaired a second time on an estimate that has the coupling.
# The global-route estimate leaves coupling out. With the kit's wire
# capacitance and a 15% margin, the long spine nets were within the margin
# here and over 320 ps at sign-off (run record 15: 268.5 ps here and 380.8 ps
# at sign-off on u_weight_load_port/place19393/A, the worst of top B). With
# the M2 to M7 capacitance at 1.5 times the kit's, this estimate read 388.0,
# 387.6 and 383.9 ps on the three worst spine pins, against sign-off's 380.8,
# 380.2 and 375.4 ps; but over the whole design it put 1,345 pins over
# 320 ps, where sign-off has 14, so the scaled estimate serves the long nets
# alone. Each round, the nets with a load over SLEW_FLOOR on the kit's
# estimate and a bounding box of at least LONG_NET um take a second
# repair_design on the scaled estimate, with every other net held by
# dont_touch; the repair buffers are placed and routed by the normal route.
# 181 ps is 272 ps (the limit less the 15% margin) over 1.5, below which no
# net can miss on the scaled estimate, and the pins over 320 ps at sign-off
# were on nets of 88 to 205 um. The north-edge inputs are left out: no cell
# can stand where their wire is long, and their spacing rule is their fix.
set slew_coupling 1.5
set slew_floor 181.0
set long_net 80.0
proc set_estimate_rc {coupling} {
  global platform
  source $platform/setRC.tcl
  if {$coupling != 1.0} {
    set f [open $platform/setRC.tcl]
    set text [read $f]
    close $f
    foreach {- layer r c} [regexp -all -inline {set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $text] {
      set_layer_rc -layer $layer -resistance $r -capacitance [expr {$c * $coupling}]
    }
  }
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
}
# Signal nets with a load over min_slew (ps, slow corner) and a bounding box
# of at least min_length (um), read from the timer's slew report, by name
proc long_slow_nets {min_slew min_length report_file} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set_max_transition $min_slew [current_design]
  report_check_types -max_slew -violators -scenes slow > $report_file
  # Back to the design-wide limit (see Partition pins)
  set_max_transition 320 [current_design]
  set nets [dict create]
  set f [open $report_file]
  while {[gets $f line] >= 0} {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
      + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    if {$length >= $min_length} {
      dict set nets [$net getName] $net
    }
  }
  close $f
  return $nets
}
for {set round 1} {$round <= 3} {incr round} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  foreach name $north_nets {
    [$block findNet $name] setDoNotTouch 1
  }
  repair_design -slew_margin 15 -cap_margin 10
  # Legalized and routed in full again, so that the long nets are found on
  # routes made with the first repair's buffers in place
  detailed_placement
  check_placement
  global_route -congestion_iterations 50 -congestion_report_file $reports/9_route_congestion_design.rpt -verbose
  estimate_parasitics -global_routing
  set long_nets [long_slow_nets $slew_floor $long_net $reports/9_route_long_nets_$round.rpt]
  set_estimate_rc $slew_coupling
  puts [format "repair round %d: %d long nets, %d pins over the slew limit on the coupling estimate" \
    $round [dict size $long_nets] [sta::max_slew_violation_count]]
  repair_design_on_nets $long_nets -slew_margin 15 -cap_margin 10
  puts [format "repair round %d: %d pins over the slew limit on the coupling estimate after its repair" \
    $round [sta::max_slew_violation_count]]
  foreach name $north_nets {
    [$block findNet $name] setDoNotTouch 0
  }
  # The repair's buffers are legalized and the design routed again in full,
  # so that the timing repair reads routes made with them in place
  detailed_placement
  check_placement
  global_route -congestion_iterations 50 -congestion_report_file $reports/9_route_congestion_slew.rpt -verbose
  set_estimate_rc 1.0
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
