# Scan flops for the top's own registers
source [file dirname [info script]]/setup.tcl

read_db $build/4_taps.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Off the chains: the synchronizers and the scan clock divider. The
# synchronizers' flops have an asynchronous reset and no scan twin anyway.
set off_chain {u_scan_clock_divider/* *_sync/*}

# Internal scan enable, the output of the divider's enable gate
set enable_gate [$block findInst u_scan_clock_divider/u_scan_enable_gate/u_and]
set scan_enable [[$enable_gate findITerm Y] getNet]

# The kit has no scan twin with the same pins (SDFH adds SE and SI), so each
# flop is rebuilt under its own name rather than swapped in place.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_$primary_tag]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
  set off 0
  foreach pattern $off_chain {
    if {[string match $pattern $name]} {
      set off 1
    }
  }
  if {$off} {
    incr kept
    continue
  }

  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {term net} $nets {
    [$scan_flop findITerm $term] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # SI tied low, one tie cell per flop until the chains are stitched
  set tie [odb::dbInst_create $block $tie_master "${name}_scan_tie"]
  set tie_net [odb::dbNet_create $block "${name}_scan_tie"]
  [$tie findITerm L] connect $tie_net
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
global_connect
puts "scan flops: $swapped swapped, $kept kept off the chains"

write_db $build/5_scan.odb
