# Top clock trees: core and APB trees, column clocks balanced to the partitions
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_report.tcl

read_db $build/7_stitch.odb
read_both_corners
read_sdc constraints/gconv_engine/func.sdc
source $platform/setRC.tcl
# Clock wires are estimated at 17.0 ohm/um and 0.130 fF/um, about the
# length-weighted means of top E2's routed trunk and run nets of the core and
# column clocks in sign-off's SS extraction (17.1 ohm/um and 0.132 fF/um,
# 97% on M6 and M7, vias and coupling included; run record 25). On M5's layer values
# (19.3 ohm/um, 0.172 fF/um) the core registers were estimated 76 ps later
# than routing gave, the APB registers, which hang mostly on delay cells,
# 29 ps later.
set_wire_rc -clock -resistance 0.0170 -capacitance 0.130
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

proc micron {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc lib_master {name {tag ""}} {
  global db primary_tag
  if {$tag eq ""} {
    set tag $primary_tag
  }
  return [$db findMaster ${name}_ASAP7_75t_$tag]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc inst_centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# New buffer at a place in um; its input stays open. Its output net takes
# the buffer's name with _net added: Yosys and Icarus refuse a netlist in
# which a net and a cell share a name, and extraction then misses the net.
proc add_buffer {cell name x y {tag ""}} {
  global block
  set buffer [odb::dbInst_create $block [lib_master $cell $tag] $name]
  $buffer setLocation [micron $x] [micron $y]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Buffer in front of the given loads of a net
proc split_net {net loads cell name x y} {
  set buffer [add_buffer $cell $name $x $y]
  set output [[$buffer findITerm Y] getNet]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  return $output
}

proc sink_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Chain of buffers from a net to a point, at most a pitch apart, ending in
# one buffer at the point; returns the last buffer's output net
proc run_to {net from to cell name {pitch 100.0} {steps 0}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$steps == 0} {
    set steps [expr {max(1, int(ceil($length / $pitch)))}]
  }
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set buffer [add_buffer $cell ${name}_$step $x $y]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Delay buffers between a net's driver and all its loads
proc add_delay {net count name x y} {
  set loads [sink_iterms $net]
  set first_input {}
  set tail $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [add_buffer BUFx2 ${name}_$index $x $y]
    [$buffer findITerm A] connect $tail
    set tail [[$buffer findITerm Y] getNet]
  }
  foreach load $loads {
    $load disconnect
    $load connect $tail
  }
  return $tail
}

proc pin_of {iterm} {
  set inst [$iterm getInst]
  return [get_pins "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [get_property [pin_of $iterm] arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

proc update_estimate {} {
  estimate_parasitics -placement
}

# Output port buffers
# buffer_ports leaves the scan outputs and scan_phase0 alone, since case
# analysis holds them in func, and insert_buffer crashes on a port's net, so
# every output port still driven by a gate gets its buffer by odb, beside the
# pin. The tree's legalization below places them.
set port_buffer_master [lib_master BUFx2]
set core_box [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set port_net [$bterm getNet]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
  set name [string map {[ _ ] ""} [$bterm getName]]
  set gate_net [odb::dbNet_create $block ${name}_gate]
  [lindex $drivers 0] disconnect
  [lindex $drivers 0] connect $gate_net
  set buffer [odb::dbInst_create $block $port_buffer_master ${name}_port_buffer]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin] + $dbu), [$core_box xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin] + $dbu), [$core_box yMax] - 2 * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "port buffer for [$bterm getName]"
}

# Scan enable
# The internal enable reaches about 5,900 SE pins and the eight partitions'
# scan_en pins, and must settle 2.0 ns after its test_clk edge. The place
# stage's repair left it a chain of slew buffers, which the tree replaces.
source [file dirname [info script]]/../fanout_tree.tcl
set enable_gate [find_inst u_scan_clock_divider/u_scan_enable_gate/u_and]
lassign [build_fanout_tree [[[$enable_gate findITerm Y] getNet] getName] \
  BUFx8_ASAP7_75t_$primary_tag BUFx12f_ASAP7_75t_$primary_tag BUFx12f_ASAP7_75t_$primary_tag \
  8.0 6 scan_enable_tree] buffers depth
puts "scan enable tree: $buffers buffers, $depth levels"

# Test mode
# test_mode reaches the clock muxes, the scan-out gates and all eight
# partitions' test_mode pins, inside which it runs on unbuffered. Left to
# repair, one repeater drove seven partitions over 576 um, and read flat the
# pins' slew reached 3.6 ns (run record 13). The same tree as the scan enable
# gives each partition pin a buffer of its own beside it.
lassign [build_fanout_tree test_mode \
  BUFx8_ASAP7_75t_$primary_tag BUFx12f_ASAP7_75t_$primary_tag BUFx12f_ASAP7_75t_$primary_tag \
  8.0 6 test_mode_tree] buffers depth
puts "test mode tree: $buffers buffers, $depth levels"

# Spine
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "group_bank"} continue
  regexp {(\d+)$} [$inst getName] -> index
  dict set partitions $index $inst
}
set spine_bottom [expr {[[[dict get $partitions 1] getBBox] yMax] / double($dbu)}]
set spine_top [expr {[[[dict get $partitions 0] getBBox] yMin] / double($dbu)}]
set spine_y [expr {($spine_bottom + $spine_top) / 2.0}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# The scan clock gates are dont_touch from placement; the port buffer below
# must take over their clock pins.
unset_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Clock ports
# One strong buffer at each clock port drives the short run to the muxes and
# the divider.
foreach port {core_clk apb_clk test_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  split_net $net [sink_iterms $net] BUFx12f ${port}_port_buffer \
    [expr {[$box xMax] / double($dbu) + 1.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The divider sits about 87 um from the test_clk port. The port buffer alone
# left 118.6 ps of slew at the divider's clock pins at TT against 60 ps (run
# record 12), so a run of buffers at most 45 um apart carries test_clk to the
# middle of the divider's clock pins, where the last buffer drives them.
set test_port_buffer [find_inst test_clk_port_buffer]
set test_net [[$test_port_buffer findITerm Y] getNet]
set test_sinks [sink_iterms $test_net]
set sum_x 0.0
set sum_y 0.0
foreach iterm $test_sinks {
  lassign [inst_centre [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  $iterm disconnect
}
set test_end [run_to $test_net [inst_centre $test_port_buffer] \
  [list [expr {$sum_x / [llength $test_sinks]}] [expr {$sum_y / [llength $test_sinks]}]] BUFx12f test_clk_run 45.0]
foreach iterm $test_sinks {
  $iterm connect $test_end
}
puts "test_clk run: [llength $test_sinks] divider clock pins behind [$test_end getName]"

# Phase gates
# Phase 0's gate drove the core, APB and column-0 muxes and the phase-0
# marker, the APB mux 82 um away: 12.9 fF, 153.5 ps through the gate at SS
# and 204 ps of slew, against 60 ps through each other phase's gate, which
# drives one mux beside it (run record 13). Each gate now drives one buffer
# beside it, and the APB mux is reached by a run of buffers at most 45 um
# apart. The phases are matched at the muxes below, after the trees.
set phase_buffers {}
for {set phase 0} {$phase < 4} {incr phase} {
  set gate [find_inst "u_scan_clock_divider/gen_phase\\\[$phase\\\].u_phase_gate/u_icg"]
  set gate_net [[$gate findITerm GCLK] getNet]
  lassign [inst_centre $gate] x y
  dict set phase_buffers $phase [split_net $gate_net [sink_iterms $gate_net] BUFx12f phase_${phase}_buffer $x $y]
}
set apb_phase_pin [[find_inst u_clock_mux_apb/u_mux] findITerm B1]
set phase0_net [dict get $phase_buffers 0]
if {[$apb_phase_pin getNet] ne $phase0_net} {
  error "the APB mux's phase input is not on phase 0's gate"
}
$apb_phase_pin disconnect
$apb_phase_pin connect [run_to $phase0_net [inst_centre [find_inst phase_0_buffer]] \
  [inst_centre [$apb_phase_pin getInst]] BUFx12f phase_0_apb_run 45.0]

# Core tree trunk
# A binary tree along the spine: sixteen strips of equal width, each fed over
# the same number of buffers and about the same wire, so the strips start
# together. The tool's own tree then serves each strip.
set core_mux [find_inst u_clock_mux_core/u_mux]
set core_net [[$core_mux findITerm Y] getNet]
set core_sinks [sink_iterms $core_net]
set strip_count 16
set strip_width [expr {($core_right - $core_left) / $strip_count}]

set strip_sinks {}
foreach iterm $core_sinks {
  lassign [inst_centre [$iterm getInst]] x y
  set strip [expr {min($strip_count - 1, max(0, int(($x - $core_left) / $strip_width)))}]
  dict lappend strip_sinks $strip $iterm
}

lassign [inst_centre $core_mux] mux_x mux_y
set root_net [split_net $core_net $core_sinks BUFx16f core_clock_root $mux_x $mux_y]
foreach iterm $core_sinks {
  $iterm disconnect
}

set leaf_nets {}
proc build_node {parent_net parent_xy first last level} {
  global strip_sinks strip_width core_left spine_y leaf_nets
  set centre [expr {$core_left + ($first + $last + 1) / 2.0 * $strip_width}]
  set name core_clock_l${level}_${first}
  set net [run_to $parent_net $parent_xy [list $centre $spine_y] BUFx12f $name]
  if {$first == $last} {
    foreach iterm [dict get $strip_sinks $first] {
      $iterm connect $net
    }
    lappend leaf_nets [$net getName]
    return
  }
  set middle [expr {($first + $last) / 2}]
  foreach range [list [list $first $middle] [list [expr {$middle + 1}] $last]] {
    lassign $range from to
    set has_sinks 0
    for {set strip $from} {$strip <= $to} {incr strip} {
      if {[dict exists $strip_sinks $strip]} {
        set has_sinks 1
      }
    }
    if {$has_sinks} {
      build_node $net [list $centre $spine_y] $from $to [expr {$level + 1}]
    }
  }
}
build_node $root_net [list $mux_x $mux_y] 0 [expr {$strip_count - 1}] 0

# Column clocks
# Each column mux feeds its two partitions' clk pins from one buffer between
# them, and its lockup latches from a separate branch. Both are padded below.
set column_splits {}
set latch_nets {}
set latch_runs {}
for {set column 0} {$column < 4} {incr column} {
  set mux [find_inst "gen_column\\\[$column\\\].u_clock_mux/u_mux"]
  set column_net [[$mux findITerm Y] getNet]
  set loads [sink_iterms $column_net]
  set macro_pins {}
  set latch_pins {}
  foreach iterm $loads {
    $iterm disconnect
    if {[[[$iterm getInst] getMaster] getName] eq "group_bank"} {
      lappend macro_pins $iterm
    } else {
      lappend latch_pins $iterm
    }
  }
  set upper [dict get $partitions [expr {2 * $column}]]
  set pin_box [[$upper findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  lassign [inst_centre $mux] x y
  set column_root [split_net $column_net {} BUFx16f column_clock_${column}_root $x $y]
  set trunk [run_to $column_root [list $x $y] [list $pin_x $spine_y] BUFx12f column_clock_${column}_trunk]
  set split [split_net $trunk {} BUFx12f column_clock_${column}_split $pin_x $spine_y]
  foreach iterm $macro_pins {
    $iterm connect $split
  }
  dict set column_splits $column $split
  # Each lockup latch sits beside its chain's first top flop, so the column's
  # latches spread over about 80 by 90 um. One buffer for all of them gave
  # 706 ps of slew (run record 07) and a tool tree 136 ps (run record 08), so
  # every latch gets its own run of buffers, the last one beside its pin.
  # Every run has as many buffers as the longest needs, so the latches'
  # arrivals differ by their wire alone.
  if {[llength $latch_pins]} {
    set latch_net [split_net $trunk {} BUFx12f column_clock_${column}_latch $pin_x $spine_y]
    set longest 0.0
    foreach iterm $latch_pins {
      lassign [inst_centre [$iterm getInst]] latch_x latch_y
      set longest [expr {max($longest, abs($latch_x - $pin_x) + abs($latch_y - $spine_y))}]
    }
    set latch_steps [expr {max(1, int(ceil($longest / 40.0)))}]
    set latch_index 0
    foreach iterm $latch_pins {
      lassign [inst_centre [$iterm getInst]] latch_x latch_y
      set branch [run_to $latch_net [list $pin_x $spine_y] [list $latch_x $latch_y] BUFx8 \
        column_clock_${column}_latch_${latch_index} 40.0 $latch_steps]
      $iterm connect $branch
      dict lappend latch_runs $column [list [find_inst column_clock_${column}_latch_${latch_index}_1] $iterm]
      incr latch_index
    }
    dict set latch_nets $column $latch_net
  }
}

set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Strip trees and the APB tree
detailed_placement
update_estimate
set apb_mux [find_inst u_clock_mux_apb/u_mux]
set apb_net [[$apb_mux findITerm Y] getNet]
set tree_nets [concat $leaf_nets [list [$apb_net getName]]]
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf BUFx12f_ASAP7_75t_$primary_tag \
  -buf_list [list BUFx4_ASAP7_75t_$primary_tag BUFx8_ASAP7_75t_$primary_tag BUFx12f_ASAP7_75t_$primary_tag] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -dont_use_dummy_load
set ::clock_tree_built 1
read_sdc constraints/gconv_engine/func.sdc
detailed_placement
update_estimate
report_clock_arrivals slow

# Padding
# Early branches get delay cells in front of one load until their sinks
# reach the target, at the slow corner. The cells are SLVT BUFx4: in a chain
# each takes 22.1 ps at SS and 14.1 ps at FF (1.57 times), close to the core
# tree's 1.61, whose wires take about the same time at both corners. LVT
# BUFx2 take 19.5 and 10.8 ps (1.81 times): on top E2, padded with them and
# set to the core registers' mean at SS, the branches came up to 41 ps
# before that mean at FF, and with these cells they would come within
# 12 ps of it (run record 25).
proc clock_sinks_below {net} {
  set sinks {}
  foreach iterm [sink_iterms $net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK" && ![string match BUF* [$master getName]]} {
      lappend sinks $iterm
    } else {
      lappend sinks {*}[clock_sinks_below [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $sinks
}

set pad_index 0
proc pad_load {load sinks target offset name} {
  global pad_index
  set step 22.0
  for {set pass 0} {$pass < 4} {incr pass} {
    set arrival [expr {[mean_arrival $sinks] + $offset}]
    set count [expr {int(round(($target - $arrival) / $step))}]
    if {$count <= 0} {
      break
    }
    set net [$load getNet]
    lassign [inst_centre [$load getInst]] x y
    set buffer [add_buffer BUFx4 ${name}_pad_$pad_index $x $y SL]
    incr pad_index
    $load disconnect
    [$buffer findITerm A] connect $net
    set tail [[$buffer findITerm Y] getNet]
    for {set index 1} {$index < $count} {incr index} {
      set buffer [add_buffer BUFx4 ${name}_pad_$pad_index $x $y SL]
      incr pad_index
      [$buffer findITerm A] connect $tail
      set tail [[$buffer findITerm Y] getNet]
    }
    $load connect $tail
    update_estimate
    set new_arrival [expr {[mean_arrival $sinks] + $offset}]
    set step [expr {max(10.0, ($new_arrival - $arrival) / $count)}]
  }
  return [expr {[mean_arrival $sinks] + $offset}]
}

# Leaf buffers: each to the latest leaf
# The strip trees spread their sinks by up to 60 ps, which costs the port
# paths beside early leaves. Every buffer that drives registers gets delay
# cells at its input, two passes of the whole set at once.
proc register_pins {net} {
  set pins {}
  foreach iterm [sink_iterms $net] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc leaf_buffers {net} {
  set leaves {}
  if {[llength [register_pins $net]]} {
    set driver [[$net getFirstOutput] getInst]
    lappend leaves $driver
  }
  foreach iterm [sink_iterms $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend leaves {*}[leaf_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $leaves
}

proc pad_front {inst count name} {
  global pad_index
  set load [$inst findITerm A]
  set net [$load getNet]
  lassign [inst_centre $inst] x y
  $load disconnect
  set tail $net
  set first {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [add_buffer BUFx2 ${name}_pad_$pad_index $x $y]
    incr pad_index
    [$buffer findITerm A] connect $tail
    set tail [[$buffer findITerm Y] getNet]
    if {$first eq {}} {
      set first $buffer
    }
  }
  $load connect $tail
  return $first
}

set leaves {}
foreach net_name $leaf_nets {
  lappend leaves {*}[leaf_buffers [$block findNet $net_name]]
}
# Some leaves drive registers and further leaves, so a delay cell in front
# of one delays the leaves below it too, and a leaf takes no more than the
# earliest gap among them. Each pass measures every leaf again,
# pads only leaves with no padded leaf above them in that pass, and rounds
# down with the delay of each leaf's own delay cells (40 ps until measured),
# so that no leaf passes the target. Record 07's two passes with a fixed
# step overshot by up to 55 ps, and a step taken from the leaf's arrival
# alone came out too small, since padding a leaf's siblings lightens their
# parent's load and makes the leaf earlier.
proc buffers_above {inst} {
  set above {}
  while 1 {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend above $inst
  }
  return $above
}

proc leaf_mean {leaf} {
  return [mean_arrival [register_pins [[$leaf findITerm Y] getNet]]]
}

set latest [tcl::mathfunc::max {*}[lmap leaf $leaves {leaf_mean $leaf}]]
set below {}
foreach leaf $leaves {
  foreach above [buffers_above $leaf] {
    dict lappend below $above $leaf
  }
}
set steps {}
set depth_order [lsort -integer -index 0 [lmap leaf $leaves {list [llength [buffers_above $leaf]] $leaf}]]
for {set pass 1} {$pass <= 4} {incr pass} {
  set padded {}
  set added 0
  set first_pad {}
  foreach entry $depth_order {
    set leaf [lindex $entry 1]
    set blocked 0
    foreach above [buffers_above $leaf] {
      if {[dict exists $padded $above]} {
        set blocked 1
      }
    }
    if {$blocked} continue
    set now [leaf_mean $leaf]
    set gap [expr {$latest - $now}]
    if {[dict exists $below $leaf]} {
      foreach child [dict get $below $leaf] {
        set gap [expr {min($gap, $latest - [leaf_mean $child])}]
      }
    }
    set step [expr {[dict exists $steps $leaf] ? [dict get $steps $leaf] : 40.0}]
    set count [expr {int(floor($gap / $step))}]
    if {$count > 0} {
      dict set first_pad $leaf [pad_front $leaf $count leaf]
      dict set padded $leaf $count
      incr added $count
    }
  }
  update_estimate
  dict for {leaf count} $padded {
    set chain [expr {[get_property [pin_of [$leaf findITerm A]] arrival_max_rise] - \
      [get_property [pin_of [[dict get $first_pad $leaf] findITerm A]] arrival_max_rise]}]
    dict set steps $leaf [expr {max(8.0, $chain / $count)}]
  }
  set spread [lmap leaf $leaves {leaf_mean $leaf}]
  puts [format "leaf padding pass %d: %d delay cells, leaves %.1f to %.1f ps against %.1f ps" $pass $added \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $latest]
  if {$added == 0} break
}

# Core register mean per column
set core_by_column {}
foreach iterm [clock_sinks_below $root_net] {
  lassign [inst_centre [$iterm getInst]] x y
  set column [expr {min(3, int(($x - $core_left) / ($core_right - $core_left) * 4))}]
  dict lappend core_by_column $column $iterm
}

# The farthest column can be late even unpadded: the whole core tree then
# waits for it at its root.
set insertion [partition_insertion slow]
set lateness 0.0
for {set column 0} {$column < 4} {incr column} {
  set target [mean_arrival [dict get $core_by_column $column]]
  set arrival [expr {[mean_arrival [sink_iterms [dict get $column_splits $column]]] + $insertion}]
  set lateness [expr {max($lateness, $arrival - $target)}]
}
if {$lateness > 5.0} {
  set root_sinks [clock_sinks_below $root_net]
  set root_buffer [[$root_net getFirstOutput] getInst]
  pad_load [$root_buffer findITerm A] $root_sinks [expr {[mean_arrival $root_sinks] + $lateness}] 0.0 core_root
}

# Partitions: clk pin plus the view's insertion delay on the column's core
# registers, and the lockup latches on them too
for {set column 0} {$column < 4} {incr column} {
  set target [mean_arrival [dict get $core_by_column $column]]
  set split [dict get $column_splits $column]
  set split_buffer [[$split getFirstOutput] getInst]
  set macro_pins [sink_iterms $split]
  set arrival [pad_load [$split_buffer findITerm A] $macro_pins $target $insertion column_$column]
  puts [format "column %d: core registers %.1f ps, partition pins plus view %.1f ps" $column $target $arrival]
  # Each latch's run is padded on its own, since the runs' wires differ.
  if {[dict exists $latch_runs $column]} {
    set arrivals {}
    foreach run [dict get $latch_runs $column] {
      lassign $run first latch_pin
      lappend arrivals [pad_load [$first findITerm A] [list $latch_pin] $target 0.0 latch_$column]
    }
    puts [format "column %d: lockup latches %.1f to %.1f ps" $column \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# Phases at the muxes
# In the test modes each mux passes its phase, and the trees behind the muxes
# are those balanced on the functional clocks. So every mux's phase input
# gets the same lead over its functional input, that of the latest, within
# half a delay cell: the core and column muxes, on core_clk. The APB mux is
# matched through its own tree below.
set phase_muxes [list [find_inst u_clock_mux_core/u_mux]]
for {set column 0} {$column < 4} {incr column} {
  lappend phase_muxes [find_inst "gen_column\\\[$column\\\].u_clock_mux/u_mux"]
}
proc phase_lag {mux} {
  return [expr {[get_property [pin_of [$mux findITerm B1]] arrival_max_rise] - \
    [get_property [pin_of [$mux findITerm A1]] arrival_max_rise]}]
}
set latest_lag -1e30
foreach mux $phase_muxes {
  set latest_lag [expr {max($latest_lag, [phase_lag $mux])}]
}
foreach mux $phase_muxes {
  set phase_pin [$mux findITerm B1]
  set before [phase_lag $mux]
  set after [pad_load $phase_pin [list $phase_pin] $latest_lag \
    [expr {-[get_property [pin_of [$mux findITerm A1]] arrival_max_rise]}] phase_[string map {\\ {} [ _ ] _ . _ / _} [$mux getName]]]
  puts [format "%s: phase input %.1f ps after the functional input, %.1f ps after padding, target %.1f ps" \
    [$mux getName] $before $after $latest_lag]
}

# APB tree to the core tree's depth behind its mux, which both share in the
# test modes through scan_ph0
set core_depth [expr {[mean_arrival [clock_sinks_below $root_net]] - \
  [get_property [pin_of [$core_mux findITerm Y]] arrival_max_rise]}]
set apb_root [[[[$apb_net getFirstOutput] getInst] findITerm Y] getNet]
set apb_sinks [clock_sinks_below $apb_net]
set apb_offset [expr {-[get_property [pin_of [$apb_mux findITerm Y]] arrival_max_rise]}]
# In the test modes scan_ph0 reaches the APB mux later than the core mux
# (the APB block sits 85 um further west), so the APB tree is that much
# shorter. test_clk carries the same arrival to both muxes' phase inputs here.
set phase_skew [expr {[get_property [pin_of [$apb_mux findITerm B1]] arrival_max_rise] - \
  [get_property [pin_of [$core_mux findITerm B1]] arrival_max_rise]}]
set arrival [pad_load [lindex [sink_iterms $apb_net] 0] $apb_sinks [expr {$core_depth - $phase_skew}] $apb_offset apb]
puts [format "apb tree %.1f ps behind its mux, core tree %.1f ps, scan_ph0 %.1f ps later at the APB mux" \
  $arrival $core_depth $phase_skew]

# The phase-0 marker flop sits on phase 0's buffer beside the core mux; it
# gets the mux and the core tree's depth behind the core mux's phase input,
# as every other phase-0 register sees.
set marker [find_inst "u_scan_clock_divider/phase0_toggle\$_SDFF_PN0_"]
set mux_delay [expr {[get_property [pin_of [$core_mux findITerm Y]] arrival_max_rise] - \
  [get_property [pin_of [$core_mux findITerm A1]] arrival_max_rise]}]
set marker_offset [expr {-[get_property [pin_of [$core_mux findITerm B1]] arrival_max_rise]}]
set arrival [pad_load [$marker findITerm CLK] [list [$marker findITerm CLK]] \
  [expr {$core_depth + $mux_delay}] $marker_offset marker]
puts [format "phase-0 marker %.1f ps behind its clock gate" $arrival]

detailed_placement
update_estimate
report_clock_arrivals slow

# Timing repair at both corners
# The clock tree is final, so every path now sees its real latency.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Setup repair may use SLVT: the tree's derated latency costs the port paths
# about 70 ps that placement did not see. The share is held to the limit in
# the stage report. Hold buffers stay out of SLVT.
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* BUF*_ASAP7_75t_SL INV*_ASAP7_75t_SL}
repair_timing -setup -repair_tns 100
detailed_placement
update_estimate
set_dont_use {*_ASAP7_75t_SL}
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
global_connect
update_estimate

# Reports
set summary $reports/8_cts.rpt
report_tns -max > $summary
report_wns -max >> $summary
report_worst_slack -max >> $summary
report_worst_slack -min >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $summary
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $summary
report_design_area >> $summary

write_db $build/8_cts_func.odb
