# Column clocks against the core registers, on extracted wires
#
# The tree stage pads each column's partition pins to the core registers of
# the column on placement estimates, and the long column trunks came out up
# to 80 ps faster once routed (run record 07). The ECO's functional pass
# measures them again at the slow corner and adds or removes delay cells in
# front of the column's split buffer. It sets each lockup latch's run to the
# same target by the delay cells in front of the run's first buffer.

# Partition pins plus the view's late insertion, less the mean of the core
# registers in the column's quarter of the core
proc column_offsets {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [expr {double([$core xMax] - [$core xMin])}]
  set insertion [partition_insertion slow]
  set core_pins {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[clock_source [[$inst findITerm CLK] getNet]] ne "u_clock_mux_core/u_mux"} continue
    lassign [$inst getLocation] x y
    set column [expr {min(3, int(($x - [$core xMin]) / $width * 4))}]
    dict lappend core_pins $column [get_pins "[string map {\\ ""} [$inst getName]]/CLK"]
  }
  set offsets {}
  for {set column 0} {$column < 4} {incr column} {
    set total 0.0
    foreach pin [dict get $core_pins $column] {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set target [expr {$total / [llength [dict get $core_pins $column]]}]
    set total 0.0
    foreach index [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
      set total [expr {$total + [get_property [get_pins u_bank$index/clk] arrival_max_rise]}]
    }
    dict set offsets $column [list [expr {$total / 2.0 + $insertion - $target}] $target]
  }
  return $offsets
}

# Delay cells of a column, from the split buffer up
proc column_pads {column} {
  set block [ord::get_db_block]
  set pads {}
  set inst [$block findInst column_clock_${column}_split]
  while 1 {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match column_${column}_pad_* [$inst getName]]} break
    lappend pads $inst
  }
  return $pads
}

# Cells added or removed in each column whose offset exceeds the tolerance
proc column_rebalance {offsets tolerance report} {
  set block [ord::get_db_block]
  set master [eco_pad_master]
  set changed 0
  dict for {column entry} $offsets {
    lassign $entry offset target
    if {abs($offset) <= $tolerance} continue
    set split [$block findInst column_clock_${column}_split]
    set pads [column_pads $column]

    # Step from the cells already in the chain, 20 ps without them
    set step 20.0
    if {[llength $pads]} {
      set first [lindex $pads end]
      set chain [expr {[get_property [get_pins [$split getName]/A] arrival_max_rise] - \
        [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
      set step [expr {max(8.0, $chain / [llength $pads])}]
    }
    set count [expr {int(round(abs($offset) / $step))}]
    if {$count == 0} continue

    if {$offset < 0} {
      set x [[$split getBBox] xMin]
      set y [[$split getBBox] yMin]
      set load [$split findITerm A]
      set net [$load getNet]
      $load disconnect
      for {set index 0} {$index < $count} {incr index} {
        set name [eco_pad_name column_${column}]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set net $output
      }
      $load connect $net
    } else {
      set count [expr {min($count, [llength $pads])}]
      for {set index 0} {$index < $count} {incr index} {
        set pad [lindex [column_pads $column] 0]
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
      }
      set count [expr {-$count}]
    }
    puts $report [format "column %d: partition pins plus view %.1f ps from the core registers (%.1f ps), %+d delay cells of %.1f ps" \
      $column $offset $target $count $step]
    incr changed
  }
  return $changed
}

# Lockup latches against the same targets as their column's partitions:
# one branch a latch, in phase0_rebalance's form (name, load, delay-cell
# prefix, mean, min, max, offset), the load being the input of the latch's
# run, column_clock_C_latch_K_1, in front of which the tree stage put the
# run's delay cells (latch_C_pad_*)
proc latch_branches {offsets report} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match scan_lockup_* $name]} continue
    set clock [$inst findITerm CLK]
    set source [clock_source [$clock getNet]]
    if {![regexp {^gen_column\[(\d+)\]\.u_clock_mux/u_mux$} $source -> column]} {
      error "lockup latch $name is clocked from $source, not a column mux"
    }
    set load ""
    set net [$clock getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set buffer [$driver getInst]
      if {[regexp "^column_clock_${column}_latch_\\d+_1\$" [$buffer getName]]} {
        set load [$buffer findITerm A]
        break
      }
      if {![string match BUF* [[$buffer getMaster] getName]]} break
      set net [[$buffer findITerm A] getNet]
    }
    if {$load eq ""} {
      error "lockup latch $name has no run from column_clock_${column}_latch"
    }
    lassign [dict get $offsets $column] column_offset target
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    set offset [expr {$arrival - $target}]
    puts $report [format "column %d: %s %.1f ps, %+.1f ps from the core registers (%.1f ps), %d delay cells" \
      $column $name $arrival $offset $target [llength [phase0_pads $load latch_$column]]]
    lappend branches [list $name $load latch_$column $arrival $arrival $arrival $offset]
  }
  if {[llength $branches] == 0} {
    error "no lockup latch on a column clock"
  }
  return $branches
}
