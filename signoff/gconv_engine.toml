# Top (grouped-convolution engine): sign-off configuration
include = "signoff/gconv_engine.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/gconv_engine/1_synth.v"
odb = "build/gconv_engine/final.odb"
gds = "build/gconv_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gconv_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gconv_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/gconv_engine/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "group_bank"
lef = "build/group_bank/views/group_bank.lef"
gds = "build/group_bank/final.gds"
lib = { slow = "build/group_bank/views/group_bank_slow.lib", typical = "build/group_bank/views/group_bank_typical.lib", fast = "build/group_bank/views/group_bank_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_phase0"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chains are stitched at placement"
