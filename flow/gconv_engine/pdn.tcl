# Top power grid: M1 rails up to an M9 bump grid, partitions joined on M5
source [file dirname [info script]]/setup.tcl

read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell and strap grid
# M8 and M9 carry power only. The bumps form one array at 50 um pitch whose
# columns alternate between VDD and VSS, so a supply's columns are 100 um
# apart. Each column has four M9 straps of its supply, 4 um apart, under a
# 16 um pad. Current spreads sideways from the columns in M8 and M9, so M8
# pairs come every 6 um and eight more M9 straps of alternating supply fill
# the space between the columns. The kit allows M8 and M9 at most 2.0 um
# wide, with 1.0 um of space at that width, but pdngen dropped M9 straps at
# 1.2 um of space.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set bump_pitch 50.0
set bump_columns [expr {int(floor(($core_width - 16.0) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($core_height - 16.0) / $bump_pitch)) + 1}]
set first_column [expr {($core_width - $bump_pitch * ($bump_columns - 1)) / 2.0}]
set first_row [expr {($core_height - $bump_pitch * ($bump_rows - 1)) / 2.0}]
foreach offset {-6.0 -2.0 2.0 6.0} {
  add_pdn_stripe -grid top -layer M9 -width 1.8 -pitch [expr {2 * $bump_pitch}] \
    -offset [expr {$first_column + $offset}] -nets VDD
  add_pdn_stripe -grid top -layer M9 -width 1.8 -pitch [expr {2 * $bump_pitch}] \
    -offset [expr {$first_column + $bump_pitch + $offset}] -nets VSS
}
foreach {offset net} {11.0 VDD 15.0 VSS 19.0 VDD 23.0 VSS 27.0 VDD 31.0 VSS 35.0 VDD 39.0 VSS} {
  add_pdn_stripe -grid top -layer M9 -width 1.8 -pitch $bump_pitch \
    -offset [expr {$first_column + $offset}] -nets $net
}

# Via arrays at the kit's cut pitches: the default arrays between M6 and M7
# and between M8 and M9 break the cut spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions
# Their supply pins are M5 stripes, 2.976 um apart, and each takes its
# partition's current along its length. With the top's straps 10.8 um apart
# a stripe carried it up to 5 um to the next crossing, which was about 11 mV
# of record 07's 25.4 mV, so over the partitions the M6 straps come every
# 2.7 um. They replace the top grid's M6 there and leave three quarters of
# the M6 tracks to the top's signals.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "group_bank"} {
    lappend partitions [$inst getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -instances $partitions \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Bump sites for the drop analysis
# VDD in the even columns, counted from the west. Each site is written as a
# point on each of the four straps of its supply under the pad.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] $supply]
    }
  }
}
set straps [lsort -unique -index 0 -real $straps]
set bumps [open $build/bumps.csv w]
puts $bumps "net,layer,x_um,y_um"
for {set column 0} {$column < $bump_columns} {incr column} {
  set x [expr {$core_left + $first_column + $bump_pitch * $column}]
  set supply [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
  set under_pad {}
  foreach strap $straps {
    lassign $strap strap_x strap_net
    if {abs($strap_x - $x) < 7.0} {
      if {$strap_net ne $supply} {
        error [format "%s strap at x = %.3f under a %s bump column" $strap_net $strap_x $supply]
      }
      lappend under_pad $strap_x
    }
  }
  if {[llength $under_pad] != 4} {
    error [format "%s bump column at x = %.3f has %d straps" $supply $x [llength $under_pad]]
  }
  for {set row 0} {$row < $bump_rows} {incr row} {
    set y [expr {$core_bottom + $first_row + $bump_pitch * $row}]
    foreach strap_x $under_pad {
      puts $bumps [format "%s,M9,%.3f,%.3f" $supply $strap_x $y]
    }
  }
}
close $bumps

write_db $build/3_pdn.odb
