# Clock arrivals by sink group, for balancing the top against the partitions
#
# Core registers are grouped by the column whose spine strip they sit in. A
# partition's clock pin is reported with its view's mean insertion delay
# added, which is what its port registers see.

proc partition_insertion {corner} {
  global views
  set file [open [lindex [glob $views/group_bank*${corner}*.lib] 0]]
  set text [read $file]
  close $file
  # The tree stage compares late arrivals, so the view's late insertion
  # (max_clock_tree_path) is the one to match.
  set start [string first "timing_type : max_clock_tree_path;" $text]
  if {$start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path in the partition's $corner view"
  }
  return $value
}

proc arrival_summary {label pins} {
  if {[llength $pins] == 0} {
    return
  }
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "  %-34s %5d sinks  mean %6.1f  min %6.1f  max %6.1f ps" $label [llength $pins] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return $mean
}

# First cell up the clock net that is not a buffer or inverter
proc clock_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return [string map {\\ ""} [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc report_clock_arrivals {corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column_pitch 192.24
  set core_pins {}
  set apb_pins {}
  set latch_pins {}
  set other_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF|DLL)} $master]} continue
    set clock_term [$inst findITerm CLK]
    set net [$clock_term getNet]
    set pin [get_pins -of_objects [get_cells [string map {\\ ""} [$inst getName]]] -filter "lib_pin_name == CLK"]
    lassign [$inst getLocation] x y
    set column [expr {min(3, int($x / double($dbu) / $column_pitch))}]
    if {[string match scan_lockup_* [$inst getName]]} {
      dict lappend latch_pins $column $pin
    } elseif {[clock_source $net] eq "u_clock_mux_apb/u_mux"} {
      lappend apb_pins $pin
    } elseif {[string match SDFH* $master]} {
      dict lappend core_pins $column $pin
    } else {
      lappend other_pins $pin
    }
  }
  puts "clock arrivals at the $corner corner"
  set insertion [partition_insertion $corner]
  foreach column {0 1 2 3} {
    if {[dict exists $core_pins $column]} {
      arrival_summary "core registers, column $column" [dict get $core_pins $column]
    }
  }
  arrival_summary "apb registers" $apb_pins
  arrival_summary "other registers" $other_pins
  foreach column {1 2 3} {
    if {[dict exists $latch_pins $column]} {
      arrival_summary "lockup latches, column $column" [dict get $latch_pins $column]
    }
  }
  for {set index 0} {$index < 8} {incr index} {
    set pin [get_pins u_bank$index/clk]
    puts [format "  %-34s pin %6.1f + view %6.1f = %6.1f ps" "partition $index clk" \
      [get_property $pin arrival_max_rise] $insertion [expr {[get_property $pin arrival_max_rise] + $insertion}]]
  }
}

# Worst slack in ps at one corner, 1e6 where nothing is timed
proc slack_ps {min_max corner} {
  set ends [find_timing_paths -path_delay $min_max -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}
