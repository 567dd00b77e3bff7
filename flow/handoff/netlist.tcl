# Gate-level netlists of a level, and the top's abstract

source flow/handoff/level.tcl

read_db $level_build/final.odb

# The netlist with supplies keeps taps, decap and fill, which LVS finds in the
# layout. The plain one leaves them out, as the flow's final.v does.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff/$level.v
write_verilog -include_pwr_gnd $handoff/${level}_pg.v

if {$level eq "gconv_engine"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}
