# Top timing repair in one mode, after the tree or on global-route parasitics
#
# The functional repair comes first. Shift and capture then repair hold on
# the paths that only they time: the APB and core registers on one clock,
# the scan links and the scan inputs, and the scan-enable network, which
# both test modes time from its retiming register. A last functional session
# guards setup after the test-mode buffers.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl

set mode $::env(REPAIR_MODE)
set parasitics $::env(REPAIR_PARASITICS)
set hold_margin $::env(REPAIR_HOLD_MARGIN)
set label $::env(REPAIR_LABEL)
set reports $build/reports

# Corners
# The test modes' clocks are generated at the divider, and with both corners
# in one session a generated clock's latency takes the slow corner's delays
# to its source pin at the fast corner too: at the tree stage scan_ph0 reached
# its gate at 129.1 ps "at FF" against 63.4 ps for scan_ph1, and capture's
# hold repair added 4,967 buffers for misses that one corner alone does not
# have (run record 13). So the test modes repair one corner a session, as
# sign-off times them; REPAIR_CORNERS names the corners (both by default).
set corners [expr {[info exists ::env(REPAIR_CORNERS)] ? $::env(REPAIR_CORNERS) : "slow fast"}]
read_db $build/$::env(REPAIR_INPUT).odb
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner [lindex [glob $views/group_bank*${corner}*.lib] 0]
}
set ::clock_tree_built 0
read_sdc constraints/gconv_engine/$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc update_parasitics {} {
  global parasitics reports label
  if {$parasitics eq "global"} {
    global_route -congestion_iterations 50 -congestion_report_file $reports/${label}_congestion.rpt
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc summary {step} {
  global mode corners
  set line [format "%s %s:" $mode $step]
  foreach corner $corners {
    append line [format " %s setup %.1f hold %.1f," $corner [slack_ps max $corner] [slack_ps min $corner]]
  }
  puts [string trimright $line ,]
  return $line
}

if {$parasitics eq "global"} {
  pin_access
}
update_parasitics

# The port budgets count from the register nearest the mean clock arrival,
# chosen when the SDC is read with the tree built, so that reading comes on
# the stage's parasitics. Read before any, it chose a register 56 ps after
# the mean at global route. The first reading above names the clocks alone.
# The estimate skips the nets of an ideal clock, so the trees get their wires
# only once the clocks are propagated: estimated with ideal clocks, a trunk
# net read 1.7 fF instead of 18.4 fF and no wire delay, and hold repair then
# chased column-clock skew that was not there. So the clock wires are
# estimated after the second reading, and the SDC is read a third time for
# the port reference on them.
set ::clock_tree_built 1
read_sdc constraints/gconv_engine/$mode.sdc
if {$parasitics eq "global"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_sdc constraints/gconv_engine/$mode.sdc
set report [open $reports/${label}.txt w]
puts $report [summary "before repair"]

# APB tree against the core tree on scan_ph0
# The tree stage matched them from functional arrivals; shift times the phase
# itself, so APB delay cells come out while the APB registers are later than
# the core's by more than half a cell.
proc mean_by_source {source} {
  global block
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_source [[$inst findITerm CLK] getNet]] ne $source} continue
    set pin [get_pins "[string map {\\ ""} [$inst getName]]/CLK"]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

if {$mode eq "shift" && $label eq "8_cts_shift_slow"} {
  set pads {}
  foreach inst [$block getInsts] {
    if {[regexp {^apb_pad_(\d+)$} [$inst getName] -> index]} {
      lappend pads [list $index $inst]
    }
  }
  set pads [lsort -integer -decreasing -index 0 $pads]
  while 1 {
    set core_mean [mean_by_source u_clock_mux_core/u_mux]
    set apb_mean [mean_by_source u_clock_mux_apb/u_mux]
    puts [format "scan_ph0: core registers %.1f ps, APB registers %.1f ps" $core_mean $apb_mean]
    if {$apb_mean - $core_mean < 11.0 || [llength $pads] == 0} break
    set pad [lindex $pads 0 1]
    set pads [lrange $pads 1 end]
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $pad} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    estimate_parasitics -placement
  }
}

# Setup, then hold at both corners
# Setup repair in func may use SLVT logic cells, as at the tree; hold buffers
# may not. In the test modes setup repair serves the scan-enable network.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
# On global-route parasitics with that stage's margins (see global_route.tcl);
# on placement parasitics, whose estimate is rougher, the margins added 493
# buffers in shift alone, so there none are kept.
if {$parasitics eq "global"} {
  repair_design -slew_margin 15 -cap_margin 10
} else {
  repair_design
}
repair_timing -setup -repair_tns 100
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
update_parasitics
puts $report [summary "after repair"]

foreach corner $corners {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${label}_hold_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${label}_setup_$corner.rpt
}
close $report
puts [exec cat $reports/${label}.txt]

# Detailed routing starts only on nearly met timing, and the global route
# above has already stopped the run on any overflow. The gate is 50 ps of
# setup, since the ECO stage repairs setup again on extracted parasitics.
if {[info exists ::env(REPAIR_GATE)] && $::env(REPAIR_GATE)} {
  set setup_slack 1e6
  set hold_slack 1e6
  foreach corner $corners {
    set setup_slack [expr {min($setup_slack, [slack_ps max $corner])}]
    set hold_slack [expr {min($hold_slack, [slack_ps min $corner])}]
  }
  puts [format "before detailed routing: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
  if {$setup_slack < -50.0 || $hold_slack < -10.0} {
    write_db $build/$::env(REPAIR_OUTPUT)_rejected.odb
    error "timing too far off for detailed routing"
  }
}

write_db $build/$::env(REPAIR_OUTPUT).odb
