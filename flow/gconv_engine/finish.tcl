# Top finish: fill, supplies, final database, DEF and netlist
source [file dirname [info script]]/setup.tcl

set routed $build/9_route.odb
if {[file exists $build/10_eco.odb] && [file mtime $build/10_eco.odb] > [file mtime $routed]} {
  set routed $build/10_eco.odb
}
read_db $routed

# Fill every row gap; decap cells stay out, since added after routing they
# can break spacing to the wires.
# Each flavour's rows need their own fillers.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement
global_connect

# The database and DEF are written before any extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
