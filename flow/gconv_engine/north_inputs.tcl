# North-edge inputs and their spacing rule, shared by the global-route and
# route stages
#
# The inputs on the north edge cross the upper-row partition to the spine on
# M6 and M7, with no row to stand a buffer in on the way. Packed beside their
# neighbours they couple: tile_in_data[2] carried 33.2 fF, 27.4 fF of it
# coupling to two neighbours over 124 um, and its load read 347.3 ps of slew
# at sign-off against 320 ps (run record 15). The global-route estimate
# leaves coupling out, so these nets take three times the minimum spacing on
# M6 and M7; the other layers keep their own minimum spacing, and every
# layer its width.

# Names of the nets of the input ports with a pin on the die's north edge
proc north_input_nets {block} {
  set die_top [[$block getDieArea] yMax]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set north 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMax] >= $die_top} {
          set north 1
        }
      }
    }
    if {$north} {
      lappend nets [[$bterm getNet] getName]
    }
  }
  return $nets
}

# The rule north_input_spacing on each of those nets
proc assign_north_spacing {block nets} {
  set tech [[ord::get_db] getTech]
  create_ndr -name north_input_spacing -spacing "*3"
  set north_rule [$block findNonDefaultRule north_input_spacing]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set rule [$north_rule getLayerRule $layer]
    if {$rule eq "NULL"} continue
    $rule setWidth [$layer getWidth]
    if {[lsearch -exact {M6 M7} [$layer getName]] < 0} {
      $rule setSpacing [$layer getSpacing]
    }
  }
  foreach name $nets {
    assign_ndr -ndr north_input_spacing -net $name
  }
  puts "north-edge inputs: [llength $nets] nets take north_input_spacing (M6, M7 at three times the minimum spacing)"
}
