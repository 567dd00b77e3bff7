# Phase-0 branches against the core registers, on extracted wires
#
# In the test modes scan_ph0 reaches the core registers through the core
# mux, the APB registers through the APB mux and its tree, and the phase-0
# marker register through a chain of delay cells of its own. The tree stage
# pads the APB tree and the marker chain to the core tree's depth on
# placement estimates. Once routed, at SS, the APB registers came 38 ps and
# the marker 80 ps after the latest core register (run record 23): these
# chains of small buffers slow down more from FF to SS than the core tree
# does. The ECO's first functional pass therefore measures them on the
# extraction at SS and moves both onto the core registers' mean, by removing
# or adding delay cells next to the branch's load. That pass repairs
# the functional paths of the APB clock that move with them, and the test
# modes' passes after it their hold.
#
# In func a register behind a mux sees scan_ph0 as its clock's arrival less
# the clock's arrival at the mux's functional input plus scan_ph0's at its
# phase input. This leaves out the difference between the mux's two arcs,
# a few ps, and the shift passes report the arrivals as they are.

set ::phase0_marker {u_scan_clock_divider/phase0_toggle$_SDFF_PN0_}

proc phase0_pin {inst term} {
  return [get_pins "[string map {\\ ""} [$inst getName]]/$term"]
}

proc phase0_arrival {inst term} {
  return [get_property [phase0_pin $inst $term] arrival_max_rise]
}

# Flops by the clock mux that their tree hangs from
proc phase0_flops {} {
  set groups {core {} apb {}}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    switch -- [clock_source [$clock getNet]] {
      u_clock_mux_core/u_mux {dict lappend groups core $inst}
      u_clock_mux_apb/u_mux {dict lappend groups apb $inst}
    }
  }
  return $groups
}

# Delay cells named PREFIX_pad_* straight above a load, nearest first
proc phase0_pads {load prefix} {
  set pads {}
  while 1 {
    set net [$load getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${prefix}_pad_* [[$driver getInst] getName]]} break
    lappend pads [$driver getInst]
    set load [[$driver getInst] findITerm A]
  }
  return $pads
}

# Load below the last delay cell of a chain that starts on a net
proc phase0_chain_load {net prefix} {
  while 1 {
    set next ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      lappend loads $iterm
      if {[string match ${prefix}_pad_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      if {[llength $loads] != 1} {
        error "the $prefix chain ends on [$net getName] with [llength $loads] loads"
      }
      return [lindex $loads 0]
    }
    set net [[$next findITerm Y] getNet]
  }
}

proc phase0_stats {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Phase input's lead over the functional input at a mux, zero in the test
# modes, where scan_ph0 itself is timed
proc phase0_shift {mux functional} {
  if {!$functional} {
    return 0.0
  }
  set inst [[ord::get_db_block] findInst $mux]
  return [expr {[phase0_arrival $inst B1] - [phase0_arrival $inst A1]}]
}

# Arrivals and offsets from the core registers' mean, one branch a row:
# name, load iterm, delay-cell prefix, mean, min, max, offset
proc phase0_branches {report functional} {
  set block [ord::get_db_block]
  set flops [phase0_flops]
  set core_shift [phase0_shift u_clock_mux_core/u_mux $functional]
  set apb_shift [phase0_shift u_clock_mux_apb/u_mux $functional]
  set core [phase0_stats [lmap inst [dict get $flops core] {expr {[phase0_arrival $inst CLK] + $core_shift}}]]
  set apb [phase0_stats [lmap inst [dict get $flops apb] {expr {[phase0_arrival $inst CLK] + $apb_shift}}]]
  set marker [$block findInst $::phase0_marker]
  if {$marker eq "NULL"} {
    error "no instance $::phase0_marker"
  }
  set marker_arrival [phase0_arrival $marker CLK]
  set apb_mux [$block findInst u_clock_mux_apb/u_mux]
  set apb_load [phase0_chain_load [[$apb_mux findITerm Y] getNet] apb]

  lassign $core core_mean core_min core_max
  puts $report [format "scan_ph0 core registers: %d, mean %.1f ps, %.1f to %.1f ps" \
    [llength [dict get $flops core]] $core_mean $core_min $core_max]
  set branches {}
  foreach {name load prefix stats} [list \
      apb $apb_load apb $apb \
      marker [$marker findITerm CLK] marker [list $marker_arrival $marker_arrival $marker_arrival]] {
    lassign $stats mean low high
    set offset [expr {$mean - $core_mean}]
    puts $report [format "scan_ph0 %s: mean %.1f ps, %.1f to %.1f ps, %+.1f ps from the core registers' mean, %d delay cells" \
      $name $mean $low $high $offset [llength [phase0_pads $load $prefix]]]
    lappend branches [list $name $load $prefix $mean $low $high $offset]
  }
  return $branches
}

# Delay cells that the ECO adds are SLVT BUFx4, as the tree stage's (see
# cts.tcl), named PREFIX_pad_eco_N with the first N free in the design, so
# that several branches under one prefix and a later round get names of
# their own.
proc eco_pad_master {} {
  return [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
}

proc eco_pad_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_pad_eco_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_pad_eco_$index
}

# Delay cells removed or added where a branch is off by more than the
# tolerance; returns the nets whose loads changed
proc phase0_rebalance {branches tolerance report} {
  set block [ord::get_db_block]
  set master [eco_pad_master]
  set changed {}
  foreach branch $branches {
    lassign $branch name load prefix mean low high offset
    if {abs($offset) <= $tolerance} continue
    set pads [phase0_pads $load $prefix]

    # Step from the chain's own delay, 20 ps without one
    set step 20.0
    if {[llength $pads]} {
      set chain [expr {[phase0_arrival [$load getInst] [[$load getMTerm] getName]] - \
        [phase0_arrival [lindex $pads end] A]}]
      set step [expr {max(8.0, $chain / [llength $pads])}]
    }
    set count [expr {int(round(abs($offset) / $step))}]
    if {$count == 0} continue

    if {$offset > 0} {
      set count [expr {min($count, [llength $pads])}]
      if {$count == 0} {
        puts $report [format "%s: %+.1f ps late with no delay cell to remove" $name $offset]
        continue
      }
      for {set index 0} {$index < $count} {incr index} {
        set pad [lindex [phase0_pads $load $prefix] 0]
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
      # Each removal moves the load up one net and destroys the one below,
      # so only the net that the load ends on has changed.
      lappend changed [[$load getNet] getName]
      set count [expr {-$count}]
    } else {
      set box [[$load getInst] getBBox]
      set net [$load getNet]
      lappend changed [$net getName]
      $load disconnect
      for {set index 0} {$index < $count} {incr index} {
        set pad_name [eco_pad_name $prefix]
        set buffer [odb::dbInst_create $block $master $pad_name]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${pad_name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        set net $output
      }
      $load connect $net
    }
    puts $report [format "%s: %+d delay cells of %.1f ps" $name $count $step]
  }
  return [lsort -unique $changed]
}
