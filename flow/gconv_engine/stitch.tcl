# Top scan chains: each partition chain, then a share of the top's flops
source [file dirname [info script]]/setup.tcl

read_db $build/6_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

proc clean {name} {
  return [string map {\\ ""} $name]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Partitions by index, with the centre of each one's scan outputs
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "group_bank"} continue
  regexp {(\d+)$} [$inst getName] -> index
  dict set partitions $index $inst
}

proc port_location {partition term} {
  set box [[$partition findITerm $term] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Top scan flops
# The synchronizers and the divider keep their plain flops, so every SDFH
# instance is on a chain.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]

# Share of each chain
# Chain 4p+k carries partition p's chain k, whose length the partition's own
# stitching reports. Spare top flops go to its shortest chains first.
set partition_summary [open build/group_bank/reports/scan_summary.txt]
regexp -line {^chain lengths (.*)$} [read $partition_summary] -> partition_lengths
close $partition_summary
set base [expr {$flop_count / 32}]
set spare [expr {$flop_count % 32}]
set shares {}
for {set chain 0} {$chain < 32} {incr chain} {
  dict set shares $chain $base
}
set by_length {}
foreach k {0 1 2 3} {
  lappend by_length [list [lindex $partition_lengths $k] $k]
}
foreach entry [lsort -integer -index 0 $by_length] {
  set k [lindex $entry 1]
  for {set p 0} {$p < 8 && $spare > 0} {incr p} {
    dict incr shares [expr {4 * $p + $k}]
    incr spare -1
  }
}

proc sum_shares {chains} {
  global shares
  set total 0
  foreach chain $chains {
    incr total [dict get $shares $chain]
  }
  return $total
}

# Assignment by location
# Flops are cut west to east into four column groups, each group north and
# south into its upper and lower partition, and each partition's group west to
# east into its four chains, every cut at the share's count.
proc location_key {inst axis} {
  lassign [$inst getLocation] x y
  return [expr {$axis eq "x" ? $x : $y}]
}

proc sort_by {insts axis {order -increasing}} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [location_key $inst $axis] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer $order -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

set by_x [sort_by $flops x]
set members {}
set first 0
for {set column 0} {$column < 4} {incr column} {
  set upper [expr {2 * $column}]
  set lower [expr {2 * $column + 1}]
  set upper_chains [list [expr {4 * $upper}] [expr {4 * $upper + 1}] [expr {4 * $upper + 2}] [expr {4 * $upper + 3}]]
  set lower_chains [list [expr {4 * $lower}] [expr {4 * $lower + 1}] [expr {4 * $lower + 2}] [expr {4 * $lower + 3}]]
  set count [expr {[sum_shares $upper_chains] + [sum_shares $lower_chains]}]
  set group [lrange $by_x $first [expr {$first + $count - 1}]]
  incr first $count

  set by_y [sort_by $group y -decreasing]
  set upper_count [sum_shares $upper_chains]
  foreach {partition chains part} [list $upper $upper_chains [lrange $by_y 0 [expr {$upper_count - 1}]] \
      $lower $lower_chains [lrange $by_y $upper_count end]] {
    set part [sort_by $part x]
    set start 0
    foreach chain $chains {
      set share [dict get $shares $chain]
      dict set members $chain [lrange $part $start [expr {$start + $share - 1}]]
      incr start $share
    }
  }
}

# Order within a chain
# Nearest neighbour from the partition's scan output, so that the shift path
# leaves the port edge with short hops.
proc order_from {origin insts} {
  set remaining {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend remaining [list $x $y $inst]
  }
  lassign $origin px py
  set ordered {}
  while {[llength $remaining]} {
    set best -1
    set best_distance 0
    set index 0
    foreach entry $remaining {
      lassign $entry x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $remaining $best] px py inst
    lappend ordered $inst
    set remaining [lreplace $remaining $best $best]
  }
  return $ordered
}

# Net helpers
proc release_scan_input {flop} {
  set scan_input [$flop findITerm SI]
  set net [$scan_input getNet]
  $scan_input disconnect
  if {$net eq "NULL"} return
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

proc output_net {flop} {
  global block
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# Lockup latch
# Columns 1 to 3 shift on a later phase than the top's share (phase 0). A
# DLLx1 on the column's own clock holds the partition's last bit while that
# phase is high and passes it once the phase falls, well ahead of the next
# phase-0 edge. It goes beside the chain's first top flop: in func every
# phase is core_clk, and the latch's output, launched at the falling edge,
# then has half a cycle to that flop, while the wire from the partition has
# the whole cycle to the latch.
set latch_master [$db findMaster DLLx1_ASAP7_75t_$primary_tag]
proc add_lockup {chain partition input_net first_flop} {
  global block latch_master
  set column_net [[$partition findITerm clk] getNet]
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
  set output [odb::dbNet_create $block scan_lockup_${chain}_q]
  [$latch findITerm CLK] connect $column_net
  [$latch findITerm D] connect $input_net
  [$latch findITerm Q] connect $output

  # On the first flop's own spot; legalization below moves it to the
  # nearest free site.
  lassign [$first_flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# Stitch
set table [open $reports/scan_chains.txt w]
puts $table "chain\tposition\telement\tlockup"
set lengths {}
set latches 0
for {set chain 0} {$chain < 32} {incr chain} {
  set index [expr {$chain / 4}]
  set k [expr {$chain % 4}]
  set column [expr {$index / 2}]
  set partition [dict get $partitions $index]
  set partition_output [[$partition findITerm scan_out\[$k\]] getNet]
  set chain_flops [order_from [port_location $partition scan_out\[$k\]] [dict get $members $chain]]

  set previous $partition_output
  set lockup -
  if {$column > 0} {
    set latch [add_lockup $chain $partition $partition_output [lindex $chain_flops 0]]
    set previous [[$latch findITerm Q] getNet]
    set lockup [$latch getName]
    incr latches
  }
  puts $table "$chain\t0\tgroup_bank [$partition getName] chain $k\t$lockup"

  set position 1
  foreach flop $chain_flops {
    release_scan_input $flop
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
    puts $table "$chain\t$position\t[clean [$flop getName]]\t-"
    incr position
  }

  # The scan-out gate takes the last QN in place of the RTL's scan_in
  set gate [find_inst "gen_scan_out\\\[$chain\\\].u_scan_out_gate/u_and"]
  set gate_input [$gate findITerm A]
  $gate_input disconnect
  $gate_input connect $previous

  set length [expr {[lindex $partition_lengths $k] + [llength $chain_flops]}]
  lappend lengths $length
  puts [format "chain %2d: %s chain %d, %d top flops, %s, %d shift cycles" $chain \
    [$partition getName] $k [llength $chain_flops] [expr {$column > 0 ? "lockup" : "no lockup"}] $length]
}
close $table

# Scan ties left over
set ties 0
foreach inst [$block getInsts] {
  if {[string match *_scan_tie [$inst getName]]} {
    incr ties
  }
}

# Summary
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set summary [open $reports/scan_summary.txt w]
puts $summary "top scan flops $flop_count in 32 chains, each after its partition chain"
puts $summary "chain lengths $lengths"
puts $summary [format "longest %d, shortest %d, imbalance %.2f%%" $longest $shortest \
  [expr {100.0 * ($longest - $shortest) / $shortest}]]
puts $summary "lockup latches $latches, scan ties left $ties"
close $summary
puts [exec cat $reports/scan_summary.txt]
if {$ties} {
  error "$ties scan ties still hold SI low"
}

# Legalize the latches and buffer the new long nets
read_slow_corner
read_sdc constraints/gconv_engine/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_connect

write_db $build/7_stitch.odb
