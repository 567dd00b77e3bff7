# Placement and timing repair of the top at the slow corner
source [file dirname [info script]]/setup.tcl

read_db $build/5_scan.odb
read_slow_corner
read_sdc constraints/gconv_engine/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set reports $build/reports
file mkdir $reports

# Cell choice
# SLVT is barred from every repair: synthesis alone already brings it close to
# the 28% share the specification allows.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

# Port buffers
# buffer_ports skips inputs under case analysis (and insert_buffer crashes on
# a port's net), so test_mode and scan_en get their buffers by odb.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_$primary_tag
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_tag]
foreach port {test_mode scan_en} {
  set port_net [[$block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  set buffered [odb::dbNet_create $block ${port}_buffered]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  set buffer [odb::dbInst_create $block $buffer_master ${port}_input_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
}

# Tie cells
# One tie cell per load, placed beside it, so that no constant net runs
# along the spine from a single weak driver.
foreach {cell port} {TIELOx1 L TIEHIx1 H} {
  set tie_cell [lindex [get_lib_cells ${cell}_ASAP7_75t_$primary_tag] 0]
  repair_tie_fanout -separation 0 [get_name [get_property $tie_cell library]]/[get_name $tie_cell]/$port
}

# The scan clock gates stay as written. Nothing else is dont_touch: the
# resizer can't buffer a net with a dont_touch driver or load, and test_mode
# and the scan enable reach the clock muxes and every scan flop. The muxes and
# gates that the constraints name keep their names anyway, since the resizer
# only resizes them.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Global placement
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max > $reports/6_place_global.rpt
report_tns >> $reports/6_place_global.rpt

# Electrical repair and legalization
# With the mode pins free, so that nets that are constant in functional mode
# (the scan enable above all) are repaired too.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max > $reports/6_place_repair_design.rpt
report_tns >> $reports/6_place_repair_design.rpt

# Setup repair
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set summary $reports/6_place.rpt
report_design_area
report_worst_slack -max > $summary
report_tns >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $summary

# Flavour shares of the logic cells, taps and ties aside
set flavours {}
set logic_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [string match TIE* $master]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} {
    dict incr flavours $tag
    incr logic_cells
  }
}
dict incr flavours SL 0
puts [format "logic cells %d, flavours %s, SLVT %.1f%%" $logic_cells $flavours \
  [expr {100.0 * [dict get $flavours SL] / $logic_cells}]]

# Crossbar traversal from the farthest column
# Sources 6 and 7 (column 3) into destinations 0 and 1 (column 0), and back.
proc crossbar_registers {name first last} {
  set found {}
  foreach cell [get_cells u_gather_crossbar/${name}*] {
    if {[regexp "${name}\\\[(\\d+)\\\]" [get_full_name $cell] -> bit] && $bit >= $first && $bit <= $last} {
      lappend found $cell
    }
  }
  return $found
}
set crossbar $reports/6_place_crossbar.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 \
  -from [crossbar_registers crossbar_in 768 1023] -to [crossbar_registers gather_data 0 255] > $crossbar
report_checks -path_delay max -fields {slew cap fanout} -digits 1 \
  -from [crossbar_registers crossbar_in 0 255] -to [crossbar_registers gather_data 768 1023] >> $crossbar

write_db $build/6_place.odb
