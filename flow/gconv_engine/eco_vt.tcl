# Top setup repair on the routed database by threshold-voltage swaps alone
#
# The ECO passes judge their reroute on a global-route estimate, which read
# setup +47.3 ps where the extraction then read -65.4 ps (run record 12). A
# swap to a faster flavour keeps each cell's footprint and pins, so the wires
# stay as routed and this stage needs no routing of its own.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/../eco_slew.tcl
set reports $build/reports

read_db $build/10_eco_wires.odb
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
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
if {[slack_ps max slow] < 5.0} {
  repair_timing -setup -sequence vt_swap -setup_margin 5 -match_cell_footprint -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_size_down
}
puts $report [summary "after the swaps"]

# Slew by swaps
# The pins over 320 ps at sign-off of run record 14 are loads of long spine
# nets from weak drivers (INVx1, INVx2, BUFx5), which read 264 to 282 ps at
# global route and 380 to 388 ps at sign-off: the estimate leaves out the
# coupling between parallel spine wires. repair_design on the ECO's
# extraction buffered 102 such nets, and rerouting them across the spine
# left the ECO's detailed route at 5,311 violations after its first pass
# (run record 15). A faster flavour of the driver keeps its footprint and
# wires, so each cell that drives a pin over VT_SLEW_LIMIT (ps, inside the
# Liberty's 320 ps for the difference between this extraction and
# sign-off's) goes to LVT, then to SLVT, in at most two rounds. Pins driven
# by a port or a partition are listed and left.
set_max_transition $::env(VT_SLEW_LIMIT) [current_design]
for {set round 1} {$round <= 2} {incr round} {
  set pins [eco_slew_pins]
  puts $report "slew round $round: [llength $pins] pins over $::env(VT_SLEW_LIMIT) ps"
  set drivers {}
  set left {}
  foreach pin_name $pins {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      lappend left "$pin_name (a port drives it)"
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor]} {
      lappend left "$pin_name ($master drives it)"
      continue
    }
    dict set drivers [get_full_name $cell] $stem[dict get {R L L SL} $flavor]
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {cell_name master} $drivers {
    replace_cell [get_cells $cell_name] $master
  }
  puts $report "slew round $round: [dict size $drivers] drivers swapped"
}
set pins [eco_slew_pins]
puts $report "slew: [llength $pins] pins over $::env(VT_SLEW_LIMIT) ps after the swaps"
foreach pin_name $pins {
  puts $report "  $pin_name"
}
foreach entry $left {
  puts $report "  left: $entry"
}
puts $report [summary "after the slew swaps"]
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
