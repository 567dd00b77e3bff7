# Top setup repair on the routed database by threshold-voltage swaps alone
#
# The ECO passes judge their reroute on a global-route estimate, which read
# setup +47.3 ps where the extraction then read -65.4 ps (run record 12). A
# swap to a faster flavour keeps each cell's footprint and pins, so the wires
# stay as routed and this stage needs no routing of its own.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
set reports $build/reports

read_db $build/10_eco.odb
read_both_corners
set ::clock_tree_built 1
read_sdc constraints/gconv_engine/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VT_SPEF)
}
read_sdc constraints/gconv_engine/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

proc summary {step} {
  set line $step:
  foreach corner {slow fast} {
    append line [format " %s setup %.1f hold %.1f," $corner [slack_ps max $corner] [slack_ps min $corner]]
  }
  return [string trimright $line ,]
}

set report [open $reports/eco_vt.txt w]
puts $report [summary "routed"]
report_checks -path_delay max -scenes slow -group_path_count 8 -format end -digits 1 > $reports/eco_vt_setup_before.txt

# Swaps
# swapMaster tells the global router of each touched net, which crashes
# unless the router holds the design, so it is started here. The router then
# drops those nets' detailed wires, so this session writes only the list of
# swaps, and apply_swaps.py makes them on the routed database by odb alone.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
if {[slack_ps max slow] < 5.0} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin 5 -match_cell_footprint -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_size_down
}
puts $report [summary "after the swaps"]
report_checks -path_delay max -scenes slow -group_path_count 8 -format end -digits 1 > $reports/eco_vt_setup_after.txt
report_checks -path_delay min -scenes fast -group_path_count 8 -format end -digits 1 > $reports/eco_vt_hold_after.txt

# A swap that costs hold is not kept: the stage fails instead.
if {[slack_ps min fast] < 0.0 || [slack_ps min slow] < 0.0} {
  close $report
  error "hold missed after the swaps"
}
set swaps [open $::env(VT_SWAPS) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    error "new instance $name after the swaps"
  }
  if {[dict get $masters $name] ne $master} {
    puts $swaps "$name [dict get $masters $name] $master"
    incr count
  }
}
close $swaps
puts $report "$count swaps"
close $report
puts [exec cat $reports/eco_vt.txt]
