# Stage report at one corner and mode, as sign-off times them
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl

set stage $::env(GCONV_STAGE)
set corner $::env(GCONV_CORNER)
set mode $::env(GCONV_MODE)

read_db $build/$stage.odb
read_one_corner $corner
set ::clock_tree_built 1
read_sdc constraints/gconv_engine/$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
# Parasitics: placement estimate, global route estimate, or extracted
switch $::env(GCONV_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global {
    read_guides $build/$stage.guide
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(GCONV_PARASITICS)
  }
}

set report $build/reports/${stage}_${mode}_${corner}.rpt
set file [open $report w]
puts $file "$stage, mode $mode, corner $corner"
# The timer works in seconds
proc picoseconds {value} {
  return [format %.1f [expr {$value * 1e12}]]
}
puts $file "setup WNS [picoseconds [sta::worst_slack_cmd max]] ps, TNS [picoseconds [sta::total_negative_slack_cmd max]] ps"
puts $file "hold WNS [picoseconds [sta::worst_slack_cmd min]] ps, TNS [picoseconds [sta::total_negative_slack_cmd min]] ps"
close $file
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

# Cell mix: hold buffers and flavours, taps, ties, fill and partitions aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set file [open $report a]
puts $file [format "cells %d, area %.1f um2, SLVT %.1f%%, hold buffers %.1f um2 (%.2f%% of cell area)" \
  $cells $cell_area [expr {100.0 * $slvt / $cells}] $hold_area [expr {100.0 * $hold_area / $cell_area}]]
close $file
report_clock_arrivals $corner
puts [exec head -3 $report]
puts [exec tail -1 $report]
