# Hold repair in scan shift, after the functional repair of the tree stage
#
# Shift puts the APB and core registers on one clock (scan_ph0), so their
# crossings, which functional mode bounds without a hold check, are timed
# for hold here, and so are the resets' removal checks against the phase.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl

read_db $build/8_cts_func.odb
read_both_corners
set ::clock_tree_built 1
read_sdc constraints/gconv_engine/shift.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

estimate_parasitics -placement
set block [ord::get_db_block]

# APB tree against the core tree on scan_ph0
# The tree stage matched them from functional arrivals; here the phase is
# timed itself, and APB delay cells come out while the APB registers are
# later than the core's by more than half a cell.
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

repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_connect

write_db $build/8_cts.odb
