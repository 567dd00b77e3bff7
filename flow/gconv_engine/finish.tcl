# Top finish: fill, supplies, final database, DEF and netlist
source [file dirname [info script]]/setup.tcl

read_db $build/10_vt.odb

# Decap and fill went in ahead of detailed routing. Any gap left takes a
# filler; decap cells stay out, since added after routing they can break
# spacing to the wires. Each flavour's rows need their own fillers.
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
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
