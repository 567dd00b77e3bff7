# Buffer tree for a high-fanout signal net, shared by both levels
#
# repair_design buffers a net that spans the block as one long chain of slew
# buffers: the partition's scan enable passed 40 of them and settled 1.8 ns
# after its pin. Here the loads are cut into squares, each square gets a
# buffer at its loads' centre, and the buffers are cut again into squares of
# twice the size until few enough remain, so every load sits the same number
# of buffers below the driver.

# Loads of a net below any chain of buffers, and the buffers themselves
proc fanout_loads {net loads_name buffers_name} {
  upvar $loads_name loads $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [string match BUF* [$master getName]]} {
      lappend buffers $inst
      fanout_loads [[$inst findITerm Y] getNet] loads buffers
    } else {
      lappend loads $iterm
    }
  }
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Returns the number of buffers placed and the depth. The root buffer sits
# at the net's driver, a port or a cell, and takes the tree's top level.
proc build_fanout_tree {net_name leaf_cell upper_cell root_cell square_um max_fanout prefix} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }

  # Earlier buffers come out
  set loads {}
  set buffers {}
  fanout_loads $net loads buffers
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && $output ne $net} {
      odb::dbNet_destroy $output
    }
  }

  # Levels of squares
  set core [$block getCoreArea]
  set square [expr {round($square_um * $dbu)}]
  set level 0
  set count 0
  while {[llength $loads] > $max_fanout} {
    set groups {}
    foreach iterm $loads {
      lassign [iterm_xy $iterm] x y
      set key [list [expr {($x - [$core xMin]) / $square}] [expr {($y - [$core yMin]) / $square}]]
      dict lappend groups $key $iterm
    }
    set master [$db findMaster [expr {$level == 0 ? $leaf_cell : $upper_cell}]]
    set next {}
    set index 0
    dict for {key members} $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [iterm_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {min(max($sum_x / [llength $members], [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($sum_y / [llength $members], [$core yMin]), [$core yMax] - [$master getHeight])}]
      set name ${prefix}_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $output
      foreach iterm $members {
        $iterm connect $output
      }
      lappend next [$buffer findITerm A]
      incr index
      incr count
    }
    set loads $next
    set square [expr {$square * 2}]
    incr level
  }
  set root_master [$db findMaster $root_cell]
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set box [[lindex $bterms 0] getBBox]
  } else {
    set box [[$net getFirstOutput] getBBox]
  }
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$root_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$root_master getHeight])}]
  set root [odb::dbInst_create $block $root_master ${prefix}_root]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${prefix}_root_net]
  [$root findITerm Y] connect $output
  [$root findITerm A] connect $net
  foreach iterm $loads {
    $iterm connect $output
  }
  return [list [expr {$count + 1}] [expr {$level + 1}]]
}
