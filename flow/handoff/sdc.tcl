# Constraints of one mode as the final database reads them, written back out

source flow/handoff/level.tcl
set mode $::env(MODE)

# The port budgets name the register nearest the mean clock arrival, which
# is found with the parasitics in place.
read_db $level_build/final.odb
read_level_liberty $::env(CORNER)
read_level_spef
read_mode_sdc $mode

write_sdc -no_timestamp -digits 3 $handoff/${level}_$mode.sdc
