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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a chain passes from a partition of columns 1 to 3 into the top's phase-0 share"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each through its own two-flop synchronizer with asynchronous clear"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift", "capture"]
reason = "the tester holds both resets inactive through shift and capture; every register then runs on scan_ph0"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core_bridge/request_q"]
reason = "four-phase request of an APB access into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core_bridge/acknowledge_q"]
reason = "four-phase acknowledge of the core domain back to the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core_bridge/write_q", "u_apb_core_bridge/address_q", "u_apb_core_bridge/write_data_q"]
reason = "access fields held by the APB side while the request is high; the core side samples them after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core_bridge/read_data_q", "u_apb_core_bridge/error_q"]
reason = "answer held by the core side until the request falls; the APB side takes it after the acknowledge synchronizer"

# Power and drop
# The workload's window lies inside the first layer of the chain (g = 2), as
# the bench prints it. The fakeram Liberty gives each macro about 2.9 mW at the
# workload's clock (1.345 pJ a clock edge), so the 256x128 banks get the rest
# of the specification's 5 mW. The 256x64 bank's Liberty power already reaches
# its 3 mW, and sign-off takes no zero addition. Supplies are fed at
# the bump sites on the M9 straps, 50 um apart on each rail.
[power]
workload = "test=workload"
from_ns = 5600.0
to_ns = 5870.0
macro_mw.fakeram_256x128 = 2.0
sources.VDD = [
  ["M9", 36.160, 14.660], ["M9", 36.160, 64.660], ["M9", 36.160, 114.660], ["M9", 36.160, 164.660],
  ["M9", 36.160, 214.660], ["M9", 36.160, 264.660], ["M9", 36.160, 314.660], ["M9", 86.160, 14.660],
  ["M9", 86.160, 64.660], ["M9", 86.160, 114.660], ["M9", 86.160, 164.660], ["M9", 86.160, 214.660],
  ["M9", 86.160, 264.660], ["M9", 86.160, 314.660], ["M9", 136.160, 14.660], ["M9", 136.160, 64.660],
  ["M9", 136.160, 114.660], ["M9", 136.160, 164.660], ["M9", 136.160, 214.660], ["M9", 136.160, 264.660],
  ["M9", 136.160, 314.660], ["M9", 186.160, 14.660], ["M9", 186.160, 64.660], ["M9", 186.160, 114.660],
  ["M9", 186.160, 164.660], ["M9", 186.160, 214.660], ["M9", 186.160, 264.660], ["M9", 186.160, 314.660],
  ["M9", 236.160, 14.660], ["M9", 236.160, 64.660], ["M9", 236.160, 114.660], ["M9", 236.160, 164.660],
  ["M9", 236.160, 214.660], ["M9", 236.160, 264.660], ["M9", 236.160, 314.660], ["M9", 286.160, 14.660],
  ["M9", 286.160, 64.660], ["M9", 286.160, 114.660], ["M9", 286.160, 164.660], ["M9", 286.160, 214.660],
  ["M9", 286.160, 264.660], ["M9", 286.160, 314.660], ["M9", 336.160, 14.660], ["M9", 336.160, 64.660],
  ["M9", 336.160, 114.660], ["M9", 336.160, 164.660], ["M9", 336.160, 214.660], ["M9", 336.160, 264.660],
  ["M9", 336.160, 314.660], ["M9", 386.160, 14.660], ["M9", 386.160, 64.660], ["M9", 386.160, 114.660],
  ["M9", 386.160, 164.660], ["M9", 386.160, 214.660], ["M9", 386.160, 264.660], ["M9", 386.160, 314.660],
  ["M9", 436.160, 14.660], ["M9", 436.160, 64.660], ["M9", 436.160, 114.660], ["M9", 436.160, 164.660],
  ["M9", 436.160, 214.660], ["M9", 436.160, 264.660], ["M9", 436.160, 314.660], ["M9", 486.160, 14.660],
  ["M9", 486.160, 64.660], ["M9", 486.160, 114.660], ["M9", 486.160, 164.660], ["M9", 486.160, 214.660],
  ["M9", 486.160, 264.660], ["M9", 486.160, 314.660], ["M9", 536.160, 14.660], ["M9", 536.160, 64.660],
  ["M9", 536.160, 114.660], ["M9", 536.160, 164.660], ["M9", 536.160, 214.660], ["M9", 536.160, 264.660],
  ["M9", 536.160, 314.660], ["M9", 586.160, 14.660], ["M9", 586.160, 64.660], ["M9", 586.160, 114.660],
  ["M9", 586.160, 164.660], ["M9", 586.160, 214.660], ["M9", 586.160, 264.660], ["M9", 586.160, 314.660],
  ["M9", 636.160, 14.660], ["M9", 636.160, 64.660], ["M9", 636.160, 114.660], ["M9", 636.160, 164.660],
  ["M9", 636.160, 214.660], ["M9", 636.160, 264.660], ["M9", 636.160, 314.660], ["M9", 686.160, 14.660],
  ["M9", 686.160, 64.660], ["M9", 686.160, 114.660], ["M9", 686.160, 164.660], ["M9", 686.160, 214.660],
  ["M9", 686.160, 264.660], ["M9", 686.160, 314.660], ["M9", 736.160, 14.660], ["M9", 736.160, 64.660],
  ["M9", 736.160, 114.660], ["M9", 736.160, 164.660], ["M9", 736.160, 214.660], ["M9", 736.160, 264.660],
  ["M9", 736.160, 314.660],
]
sources.VSS = [
  ["M9", 11.160, 39.660], ["M9", 11.160, 89.660], ["M9", 11.160, 139.660], ["M9", 11.160, 189.660],
  ["M9", 11.160, 239.660], ["M9", 11.160, 289.660], ["M9", 11.160, 339.660], ["M9", 61.160, 39.660],
  ["M9", 61.160, 89.660], ["M9", 61.160, 139.660], ["M9", 61.160, 189.660], ["M9", 61.160, 239.660],
  ["M9", 61.160, 289.660], ["M9", 61.160, 339.660], ["M9", 111.160, 39.660], ["M9", 111.160, 89.660],
  ["M9", 111.160, 139.660], ["M9", 111.160, 189.660], ["M9", 111.160, 239.660], ["M9", 111.160, 289.660],
  ["M9", 111.160, 339.660], ["M9", 161.160, 39.660], ["M9", 161.160, 89.660], ["M9", 161.160, 139.660],
  ["M9", 161.160, 189.660], ["M9", 161.160, 239.660], ["M9", 161.160, 289.660], ["M9", 161.160, 339.660],
  ["M9", 211.160, 39.660], ["M9", 211.160, 89.660], ["M9", 211.160, 139.660], ["M9", 211.160, 189.660],
  ["M9", 211.160, 239.660], ["M9", 211.160, 289.660], ["M9", 211.160, 339.660], ["M9", 261.160, 39.660],
  ["M9", 261.160, 89.660], ["M9", 261.160, 139.660], ["M9", 261.160, 189.660], ["M9", 261.160, 239.660],
  ["M9", 261.160, 289.660], ["M9", 261.160, 339.660], ["M9", 311.160, 39.660], ["M9", 311.160, 89.660],
  ["M9", 311.160, 139.660], ["M9", 311.160, 189.660], ["M9", 311.160, 239.660], ["M9", 311.160, 289.660],
  ["M9", 311.160, 339.660], ["M9", 361.160, 39.660], ["M9", 361.160, 89.660], ["M9", 361.160, 139.660],
  ["M9", 361.160, 189.660], ["M9", 361.160, 239.660], ["M9", 361.160, 289.660], ["M9", 361.160, 339.660],
  ["M9", 411.160, 39.660], ["M9", 411.160, 89.660], ["M9", 411.160, 139.660], ["M9", 411.160, 189.660],
  ["M9", 411.160, 239.660], ["M9", 411.160, 289.660], ["M9", 411.160, 339.660], ["M9", 461.160, 39.660],
  ["M9", 461.160, 89.660], ["M9", 461.160, 139.660], ["M9", 461.160, 189.660], ["M9", 461.160, 239.660],
  ["M9", 461.160, 289.660], ["M9", 461.160, 339.660], ["M9", 511.160, 39.660], ["M9", 511.160, 89.660],
  ["M9", 511.160, 139.660], ["M9", 511.160, 189.660], ["M9", 511.160, 239.660], ["M9", 511.160, 289.660],
  ["M9", 511.160, 339.660], ["M9", 561.160, 39.660], ["M9", 561.160, 89.660], ["M9", 561.160, 139.660],
  ["M9", 561.160, 189.660], ["M9", 561.160, 239.660], ["M9", 561.160, 289.660], ["M9", 561.160, 339.660],
  ["M9", 611.160, 39.660], ["M9", 611.160, 89.660], ["M9", 611.160, 139.660], ["M9", 611.160, 189.660],
  ["M9", 611.160, 239.660], ["M9", 611.160, 289.660], ["M9", 611.160, 339.660], ["M9", 661.160, 39.660],
  ["M9", 661.160, 89.660], ["M9", 661.160, 139.660], ["M9", 661.160, 189.660], ["M9", 661.160, 239.660],
  ["M9", 661.160, 289.660], ["M9", 661.160, 339.660], ["M9", 711.160, 39.660], ["M9", 711.160, 89.660],
  ["M9", 711.160, 139.660], ["M9", 711.160, 189.660], ["M9", 711.160, 239.660], ["M9", 711.160, 289.660],
  ["M9", 711.160, 339.660],
]
