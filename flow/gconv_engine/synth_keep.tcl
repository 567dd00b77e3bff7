# Keep instantiated kit cells
# Clock gates, clock muxes and output gates come straight from the RTL and
# must reach the netlist unchanged, since the constraints name their pins.
setattr -set keep 1 t:*_ASAP7_75t_*

# Partition instances without parameters
# slang hands the black box's local parameters and genvars on to each
# instance, and the netlist readers of OpenROAD and OpenSTA refuse them.
set parameters {}
foreach line [split [tee -q -s result.string dump t:group_bank] "\n"] {
  if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name]} {
    dict set parameters $name 1
  }
}
foreach name [dict keys $parameters] {
  setparam -unset $name t:group_bank
}

# Layer port registers, one set per partition
# The eight copies hold equal values, and synthesis would merge them into one
# register that drives all eight partitions from the control cluster, which
# missed setup by 82 ps at column 3.
setattr -set keep 1 {*swap_control*/c:$driver$layer_*}
