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
# M8 and M9 carry power only. M9 straps sit under the bump columns, 25 um
# apart and alternating, so each supply has a bump every 50 um. The kit's
# rules allow M9 at most 2.0 um wide, so each bump column has three straps
# of 1.8 um, 2.2 um apart, 9.8 um across in all. M9 needs 1.0 um of space at
# that width and length, but with gaps of 1.0 and 1.2 um pdngen dropped the
# middle strap without a message.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
foreach offset {9.0 13.0 17.0} {
  add_pdn_stripe -grid top -layer M9 -width 1.8 -pitch 50.0 -offset $offset -nets VSS
  add_pdn_stripe -grid top -layer M9 -width 1.8 -pitch 50.0 -offset [expr {$offset + 25.0}] -nets VDD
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

# Bump sites for the drop analysis: every 50 um on the centre of each M9
# strap, so a bump feeds the three straps of its column. The rows are
# centred in the core with VSS 23 um above VDD, which keeps both outer rows
# half a 16 um pad inside the core.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set bumps [open $build/bumps.csv w]
puts $bumps "net,layer,x_um,y_um"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set columns {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
  set rows [expr {int(floor(($core_height - 16.0 - 23.0) / 50.0)) + 1}]
  set first [expr {$core_bottom + ($core_height - 23.0 - 50.0 * ($rows - 1)) / 2.0}]
  set start [expr {$supply eq "VDD" ? $first : $first + 23.0}]
  foreach x [lsort -real -unique $columns] {
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$start + 50.0 * $row}]
      puts $bumps [format "%s,M9,%.3f,%.3f" $supply $x $y]
    }
  }
}
close $bumps

write_db $build/3_pdn.odb
