# Partition (group bank): sign-off configuration
include = "signoff/group_bank.limits.toml"
design = "designs/group_bank.json"
patience = 4

[files]
synth = "build/group_bank/1_synth.v"
odb = "build/group_bank/final.odb"
gds = "build/group_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/group_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/group_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/group_bank/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and chains are stitched at placement"

# Port budgets, derived from the top's pipeline in the specification (Floorplan, partition ports)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.519]
output_ns = [0.0, 0.519]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Power at the functional peak, in the first layer (g = 2) of the workload run
# Each 256x128 bank gets the rest of the specification's 5 mW on top of its
# Liberty power. The 256x64 bank's Liberty power already reaches its 3 mW
# (the three banks took 13.12 mW in the partition's sign-off run).
[power]
workload = "test=workload"
from_ns = 5593.9
to_ns = 5876.8
macro_mw.fakeram_256x128 = 2.0

# The partition's own bench, which drives its ports directly
[[extra_bench]]
top = "group_bank_tb"
files = ["tb/group_bank_tb.sv"]
plusargs = ["+test=ports", "+test=identity", "+test=shuffle", "+test=chain", "+test=reset"]
