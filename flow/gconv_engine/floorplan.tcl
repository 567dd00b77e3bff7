# Top floorplan: two rows of four partitions either side of the spine
source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $partition_lef
read_verilog $build/1_synth.v
link_design gconv_engine

set block [ord::get_db_block]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Partitions by index
# Partition p sits in column p div 2, the even one in the upper row.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "group_bank"} continue
  regexp {(\d+)\D*$} [$inst getName] -> index
  dict set partitions $index $inst
}
if {[dict size $partitions] != 8} {
  error "expected 8 group_bank instances, found [dict size $partitions]"
}
set master [[dict get $partitions 0] getMaster]
set partition_width [um [$master getWidth]]
set partition_height [um [$master getHeight]]

# Outline
# Column pitch on the site and M5 grid (0.432 um), so the channel stays at or
# under 12 um. Heights round up to whole rows of 0.27 um.
set site_width 0.054
set row_height 0.27
set grid_x 0.432
set channel 12.0
set spine_rows 370
set margin 2.16

set column_pitch [expr {floor(($partition_width + $channel) / $grid_x) * $grid_x}]
set slot_width [expr {ceil($partition_width / $site_width) * $site_width}]
set slot_height [expr {ceil($partition_height / $row_height) * $row_height}]
set spine_height [expr {$spine_rows * $row_height}]

set core_width [expr {3 * $column_pitch + $slot_width}]
set core_height [expr {2 * $slot_height + $spine_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, partition %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height $partition_width $partition_height]
puts [format "column pitch %.3f um, channel %.3f um, spine %.3f um" \
  $column_pitch [expr {$column_pitch - $partition_width}] $spine_height]

# Partition placement
# The lower row is mirrored about the x axis, so every port edge faces the spine.
set lower_y $margin
set upper_y [expr {$margin + $slot_height + $spine_height}]
dict for {index inst} $partitions {
  set column [expr {$index / 2}]
  set x [expr {$margin + $column * $column_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "partition %d %s %s at (%.3f, %.3f) to (%.3f, %.3f)" $index [$inst getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Rows
# Rows stop 2 um short of each partition. The channel rows come out shorter
# than 14 um and are removed, which keeps the channels free of cells.
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 14

# Pins
# North edge on M7: tile-in and result-out data byte-interleaved from bit 0 at
# the west end, their handshakes, then the weight-load group. The stream ports
# sit with the control cluster at the west end of the spine, so the pins are
# packed over partition 0 rather than spread along the edge: that keeps each
# 128-bit capture enable within one column.
set north_pins {}
for {set byte 0} {$byte < 16} {incr byte} {
  foreach bus {tile_in_data result_out_data} {
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend north_pins "$bus\[$bit\]"
    }
  }
}
lappend north_pins tile_in_valid tile_in_ready result_out_valid result_out_ready
for {set bit 0} {$bit < 64} {incr bit} {
  lappend north_pins "weight_load_data\[$bit\]"
}
lappend north_pins weight_load_valid weight_load_ready

set m7_pitch 0.064
set m7_offset 0.016
set north_pitch [expr {floor($partition_width / [llength $north_pins] / $m7_pitch) * $m7_pitch}]
set north_start [expr {$margin + ($partition_width - ([llength $north_pins] - 1) * $north_pitch) / 2}]
set north_start [expr {round(($north_start - $m7_offset) / $m7_pitch) * $m7_pitch + $m7_offset}]
set x $north_start
foreach pin $north_pins {
  place_pin -pin_name $pin -layer M7 -location [list $x [expr {$die_height - 0.256}]] \
    -pin_size {0.032 0.512} -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}
puts [format "north pins: %d at %.3f um pitch from x = %.3f um" [llength $north_pins] $north_pitch $north_start]

# West edge on M6, within the spine, north to south: APB, core, test, with
# the clock ports near the middle of the spine
set west_pins {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite}
foreach {bus width} {apb_paddr 12 apb_pwdata 32 apb_prdata 32} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend west_pins "$bus\[$bit\]"
  }
}
lappend west_pins apb_pready apb_pslverr core_clk core_rst_n
lappend west_pins test_clk test_mode scan_en scan_phase0
for {set chain 0} {$chain < 32} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set m6_pitch 0.064
set m6_offset 0.016
set west_pitch [expr {floor(($spine_height - 2.0) / [llength $west_pins] / $m6_pitch) * $m6_pitch}]
set spine_middle [expr {$margin + $slot_height + $spine_height / 2}]
set west_start [expr {$spine_middle + ([llength $west_pins] - 1) * $west_pitch / 2}]
set west_start [expr {round(($west_start - $m6_offset) / $m6_pitch) * $m6_pitch + $m6_offset}]
set y $west_start
foreach pin $west_pins {
  place_pin -pin_name $pin -layer M6 -location [list 0.256 $y] \
    -pin_size {0.512 0.032} -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}
puts [format "west pins: %d at %.3f um pitch from y = %.3f um" [llength $west_pins] $west_pitch $west_start]

# Every port must be placed by now
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

write_db $build/2_floorplan.odb
