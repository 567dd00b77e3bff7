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
# The held registers go by their output nets, which take the bridge's port
# names in the flat netlist (write_q drives core_write, and so on).
from = ["u_apb_core_bridge/core_write", "u_apb_core_bridge/core_address", "u_apb_core_bridge/core_write_data"]
reason = "access fields held by the APB side while the request is high; the core side samples them after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core_bridge/response_read_data", "u_apb_core_bridge/response_error"]
reason = "answer held by the core side until the request falls; the APB side takes it after the acknowledge synchronizer"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "the scan inputs reach only the partitions' scan data pins, which scan_en low deselects in the functional mode"

# Power and drop
# The workload's window lies inside the first layer of the chain (g = 2), as
# the bench prints it. The SRAMs lie inside the partitions, whose power is
# that of the partition's own run, where the 256x128 banks get the rest of
# the specification's 5 mW; the top has no macro of its own to add power to.
# Supplies are fed at
# the bump sites on the M9 straps, 50 um apart on each rail, with a point on
# each of the three straps under a bump. The two arrays below are generated:
# scripts/bump_sources.py writes them from the power-grid stage's bumps.csv.
[power]
workload = "test=workload"
from_ns = 5600.0
to_ns = 5870.0
sources.VDD = [
  ["M9", 36.160, 14.660], ["M9", 36.160, 64.660], ["M9", 36.160, 114.660], ["M9", 36.160, 164.660],
  ["M9", 36.160, 214.660], ["M9", 36.160, 264.660], ["M9", 36.160, 314.660], ["M9", 40.160, 14.660],
  ["M9", 40.160, 64.660], ["M9", 40.160, 114.660], ["M9", 40.160, 164.660], ["M9", 40.160, 214.660],
  ["M9", 40.160, 264.660], ["M9", 40.160, 314.660], ["M9", 44.160, 14.660], ["M9", 44.160, 64.660],
  ["M9", 44.160, 114.660], ["M9", 44.160, 164.660], ["M9", 44.160, 214.660], ["M9", 44.160, 264.660],
  ["M9", 44.160, 314.660], ["M9", 86.160, 14.660], ["M9", 86.160, 64.660], ["M9", 86.160, 114.660],
  ["M9", 86.160, 164.660], ["M9", 86.160, 214.660], ["M9", 86.160, 264.660], ["M9", 86.160, 314.660],
  ["M9", 90.160, 14.660], ["M9", 90.160, 64.660], ["M9", 90.160, 114.660], ["M9", 90.160, 164.660],
  ["M9", 90.160, 214.660], ["M9", 90.160, 264.660], ["M9", 90.160, 314.660], ["M9", 94.160, 14.660],
  ["M9", 94.160, 64.660], ["M9", 94.160, 114.660], ["M9", 94.160, 164.660], ["M9", 94.160, 214.660],
  ["M9", 94.160, 264.660], ["M9", 94.160, 314.660], ["M9", 136.160, 14.660], ["M9", 136.160, 64.660],
  ["M9", 136.160, 114.660], ["M9", 136.160, 164.660], ["M9", 136.160, 214.660], ["M9", 136.160, 264.660],
  ["M9", 136.160, 314.660], ["M9", 140.160, 14.660], ["M9", 140.160, 64.660], ["M9", 140.160, 114.660],
  ["M9", 140.160, 164.660], ["M9", 140.160, 214.660], ["M9", 140.160, 264.660], ["M9", 140.160, 314.660],
  ["M9", 144.160, 14.660], ["M9", 144.160, 64.660], ["M9", 144.160, 114.660], ["M9", 144.160, 164.660],
  ["M9", 144.160, 214.660], ["M9", 144.160, 264.660], ["M9", 144.160, 314.660], ["M9", 186.160, 14.660],
  ["M9", 186.160, 64.660], ["M9", 186.160, 114.660], ["M9", 186.160, 164.660], ["M9", 186.160, 214.660],
  ["M9", 186.160, 264.660], ["M9", 186.160, 314.660], ["M9", 190.160, 14.660], ["M9", 190.160, 64.660],
  ["M9", 190.160, 114.660], ["M9", 190.160, 164.660], ["M9", 190.160, 214.660], ["M9", 190.160, 264.660],
  ["M9", 190.160, 314.660], ["M9", 194.160, 14.660], ["M9", 194.160, 64.660], ["M9", 194.160, 114.660],
  ["M9", 194.160, 164.660], ["M9", 194.160, 214.660], ["M9", 194.160, 264.660], ["M9", 194.160, 314.660],
  ["M9", 236.160, 14.660], ["M9", 236.160, 64.660], ["M9", 236.160, 114.660], ["M9", 236.160, 164.660],
  ["M9", 236.160, 214.660], ["M9", 236.160, 264.660], ["M9", 236.160, 314.660], ["M9", 240.160, 14.660],
  ["M9", 240.160, 64.660], ["M9", 240.160, 114.660], ["M9", 240.160, 164.660], ["M9", 240.160, 214.660],
  ["M9", 240.160, 264.660], ["M9", 240.160, 314.660], ["M9", 244.160, 14.660], ["M9", 244.160, 64.660],
  ["M9", 244.160, 114.660], ["M9", 244.160, 164.660], ["M9", 244.160, 214.660], ["M9", 244.160, 264.660],
  ["M9", 244.160, 314.660], ["M9", 286.160, 14.660], ["M9", 286.160, 64.660], ["M9", 286.160, 114.660],
  ["M9", 286.160, 164.660], ["M9", 286.160, 214.660], ["M9", 286.160, 264.660], ["M9", 286.160, 314.660],
  ["M9", 290.160, 14.660], ["M9", 290.160, 64.660], ["M9", 290.160, 114.660], ["M9", 290.160, 164.660],
  ["M9", 290.160, 214.660], ["M9", 290.160, 264.660], ["M9", 290.160, 314.660], ["M9", 294.160, 14.660],
  ["M9", 294.160, 64.660], ["M9", 294.160, 114.660], ["M9", 294.160, 164.660], ["M9", 294.160, 214.660],
  ["M9", 294.160, 264.660], ["M9", 294.160, 314.660], ["M9", 336.160, 14.660], ["M9", 336.160, 64.660],
  ["M9", 336.160, 114.660], ["M9", 336.160, 164.660], ["M9", 336.160, 214.660], ["M9", 336.160, 264.660],
  ["M9", 336.160, 314.660], ["M9", 340.160, 14.660], ["M9", 340.160, 64.660], ["M9", 340.160, 114.660],
  ["M9", 340.160, 164.660], ["M9", 340.160, 214.660], ["M9", 340.160, 264.660], ["M9", 340.160, 314.660],
  ["M9", 344.160, 14.660], ["M9", 344.160, 64.660], ["M9", 344.160, 114.660], ["M9", 344.160, 164.660],
  ["M9", 344.160, 214.660], ["M9", 344.160, 264.660], ["M9", 344.160, 314.660], ["M9", 386.160, 14.660],
  ["M9", 386.160, 64.660], ["M9", 386.160, 114.660], ["M9", 386.160, 164.660], ["M9", 386.160, 214.660],
  ["M9", 386.160, 264.660], ["M9", 386.160, 314.660], ["M9", 390.160, 14.660], ["M9", 390.160, 64.660],
  ["M9", 390.160, 114.660], ["M9", 390.160, 164.660], ["M9", 390.160, 214.660], ["M9", 390.160, 264.660],
  ["M9", 390.160, 314.660], ["M9", 394.160, 14.660], ["M9", 394.160, 64.660], ["M9", 394.160, 114.660],
  ["M9", 394.160, 164.660], ["M9", 394.160, 214.660], ["M9", 394.160, 264.660], ["M9", 394.160, 314.660],
  ["M9", 436.160, 14.660], ["M9", 436.160, 64.660], ["M9", 436.160, 114.660], ["M9", 436.160, 164.660],
  ["M9", 436.160, 214.660], ["M9", 436.160, 264.660], ["M9", 436.160, 314.660], ["M9", 440.160, 14.660],
  ["M9", 440.160, 64.660], ["M9", 440.160, 114.660], ["M9", 440.160, 164.660], ["M9", 440.160, 214.660],
  ["M9", 440.160, 264.660], ["M9", 440.160, 314.660], ["M9", 444.160, 14.660], ["M9", 444.160, 64.660],
  ["M9", 444.160, 114.660], ["M9", 444.160, 164.660], ["M9", 444.160, 214.660], ["M9", 444.160, 264.660],
  ["M9", 444.160, 314.660], ["M9", 486.160, 14.660], ["M9", 486.160, 64.660], ["M9", 486.160, 114.660],
  ["M9", 486.160, 164.660], ["M9", 486.160, 214.660], ["M9", 486.160, 264.660], ["M9", 486.160, 314.660],
  ["M9", 490.160, 14.660], ["M9", 490.160, 64.660], ["M9", 490.160, 114.660], ["M9", 490.160, 164.660],
  ["M9", 490.160, 214.660], ["M9", 490.160, 264.660], ["M9", 490.160, 314.660], ["M9", 494.160, 14.660],
  ["M9", 494.160, 64.660], ["M9", 494.160, 114.660], ["M9", 494.160, 164.660], ["M9", 494.160, 214.660],
  ["M9", 494.160, 264.660], ["M9", 494.160, 314.660], ["M9", 536.160, 14.660], ["M9", 536.160, 64.660],
  ["M9", 536.160, 114.660], ["M9", 536.160, 164.660], ["M9", 536.160, 214.660], ["M9", 536.160, 264.660],
  ["M9", 536.160, 314.660], ["M9", 540.160, 14.660], ["M9", 540.160, 64.660], ["M9", 540.160, 114.660],
  ["M9", 540.160, 164.660], ["M9", 540.160, 214.660], ["M9", 540.160, 264.660], ["M9", 540.160, 314.660],
  ["M9", 544.160, 14.660], ["M9", 544.160, 64.660], ["M9", 544.160, 114.660], ["M9", 544.160, 164.660],
  ["M9", 544.160, 214.660], ["M9", 544.160, 264.660], ["M9", 544.160, 314.660], ["M9", 586.160, 14.660],
  ["M9", 586.160, 64.660], ["M9", 586.160, 114.660], ["M9", 586.160, 164.660], ["M9", 586.160, 214.660],
  ["M9", 586.160, 264.660], ["M9", 586.160, 314.660], ["M9", 590.160, 14.660], ["M9", 590.160, 64.660],
  ["M9", 590.160, 114.660], ["M9", 590.160, 164.660], ["M9", 590.160, 214.660], ["M9", 590.160, 264.660],
  ["M9", 590.160, 314.660], ["M9", 594.160, 14.660], ["M9", 594.160, 64.660], ["M9", 594.160, 114.660],
  ["M9", 594.160, 164.660], ["M9", 594.160, 214.660], ["M9", 594.160, 264.660], ["M9", 594.160, 314.660],
  ["M9", 636.160, 14.660], ["M9", 636.160, 64.660], ["M9", 636.160, 114.660], ["M9", 636.160, 164.660],
  ["M9", 636.160, 214.660], ["M9", 636.160, 264.660], ["M9", 636.160, 314.660], ["M9", 640.160, 14.660],
  ["M9", 640.160, 64.660], ["M9", 640.160, 114.660], ["M9", 640.160, 164.660], ["M9", 640.160, 214.660],
  ["M9", 640.160, 264.660], ["M9", 640.160, 314.660], ["M9", 644.160, 14.660], ["M9", 644.160, 64.660],
  ["M9", 644.160, 114.660], ["M9", 644.160, 164.660], ["M9", 644.160, 214.660], ["M9", 644.160, 264.660],
  ["M9", 644.160, 314.660], ["M9", 686.160, 14.660], ["M9", 686.160, 64.660], ["M9", 686.160, 114.660],
  ["M9", 686.160, 164.660], ["M9", 686.160, 214.660], ["M9", 686.160, 264.660], ["M9", 686.160, 314.660],
  ["M9", 690.160, 14.660], ["M9", 690.160, 64.660], ["M9", 690.160, 114.660], ["M9", 690.160, 164.660],
  ["M9", 690.160, 214.660], ["M9", 690.160, 264.660], ["M9", 690.160, 314.660], ["M9", 694.160, 14.660],
  ["M9", 694.160, 64.660], ["M9", 694.160, 114.660], ["M9", 694.160, 164.660], ["M9", 694.160, 214.660],
  ["M9", 694.160, 264.660], ["M9", 694.160, 314.660], ["M9", 736.160, 14.660], ["M9", 736.160, 64.660],
  ["M9", 736.160, 114.660], ["M9", 736.160, 164.660], ["M9", 736.160, 214.660], ["M9", 736.160, 264.660],
  ["M9", 736.160, 314.660], ["M9", 740.160, 14.660], ["M9", 740.160, 64.660], ["M9", 740.160, 114.660],
  ["M9", 740.160, 164.660], ["M9", 740.160, 214.660], ["M9", 740.160, 264.660], ["M9", 740.160, 314.660],
  ["M9", 744.160, 14.660], ["M9", 744.160, 64.660], ["M9", 744.160, 114.660], ["M9", 744.160, 164.660],
  ["M9", 744.160, 214.660], ["M9", 744.160, 264.660], ["M9", 744.160, 314.660],
]
sources.VSS = [
  ["M9", 11.160, 39.660], ["M9", 11.160, 89.660], ["M9", 11.160, 139.660], ["M9", 11.160, 189.660],
  ["M9", 11.160, 239.660], ["M9", 11.160, 289.660], ["M9", 11.160, 339.660], ["M9", 15.160, 39.660],
  ["M9", 15.160, 89.660], ["M9", 15.160, 139.660], ["M9", 15.160, 189.660], ["M9", 15.160, 239.660],
  ["M9", 15.160, 289.660], ["M9", 15.160, 339.660], ["M9", 19.160, 39.660], ["M9", 19.160, 89.660],
  ["M9", 19.160, 139.660], ["M9", 19.160, 189.660], ["M9", 19.160, 239.660], ["M9", 19.160, 289.660],
  ["M9", 19.160, 339.660], ["M9", 61.160, 39.660], ["M9", 61.160, 89.660], ["M9", 61.160, 139.660],
  ["M9", 61.160, 189.660], ["M9", 61.160, 239.660], ["M9", 61.160, 289.660], ["M9", 61.160, 339.660],
  ["M9", 65.160, 39.660], ["M9", 65.160, 89.660], ["M9", 65.160, 139.660], ["M9", 65.160, 189.660],
  ["M9", 65.160, 239.660], ["M9", 65.160, 289.660], ["M9", 65.160, 339.660], ["M9", 69.160, 39.660],
  ["M9", 69.160, 89.660], ["M9", 69.160, 139.660], ["M9", 69.160, 189.660], ["M9", 69.160, 239.660],
  ["M9", 69.160, 289.660], ["M9", 69.160, 339.660], ["M9", 111.160, 39.660], ["M9", 111.160, 89.660],
  ["M9", 111.160, 139.660], ["M9", 111.160, 189.660], ["M9", 111.160, 239.660], ["M9", 111.160, 289.660],
  ["M9", 111.160, 339.660], ["M9", 115.160, 39.660], ["M9", 115.160, 89.660], ["M9", 115.160, 139.660],
  ["M9", 115.160, 189.660], ["M9", 115.160, 239.660], ["M9", 115.160, 289.660], ["M9", 115.160, 339.660],
  ["M9", 119.160, 39.660], ["M9", 119.160, 89.660], ["M9", 119.160, 139.660], ["M9", 119.160, 189.660],
  ["M9", 119.160, 239.660], ["M9", 119.160, 289.660], ["M9", 119.160, 339.660], ["M9", 161.160, 39.660],
  ["M9", 161.160, 89.660], ["M9", 161.160, 139.660], ["M9", 161.160, 189.660], ["M9", 161.160, 239.660],
  ["M9", 161.160, 289.660], ["M9", 161.160, 339.660], ["M9", 165.160, 39.660], ["M9", 165.160, 89.660],
  ["M9", 165.160, 139.660], ["M9", 165.160, 189.660], ["M9", 165.160, 239.660], ["M9", 165.160, 289.660],
  ["M9", 165.160, 339.660], ["M9", 169.160, 39.660], ["M9", 169.160, 89.660], ["M9", 169.160, 139.660],
  ["M9", 169.160, 189.660], ["M9", 169.160, 239.660], ["M9", 169.160, 289.660], ["M9", 169.160, 339.660],
  ["M9", 211.160, 39.660], ["M9", 211.160, 89.660], ["M9", 211.160, 139.660], ["M9", 211.160, 189.660],
  ["M9", 211.160, 239.660], ["M9", 211.160, 289.660], ["M9", 211.160, 339.660], ["M9", 215.160, 39.660],
  ["M9", 215.160, 89.660], ["M9", 215.160, 139.660], ["M9", 215.160, 189.660], ["M9", 215.160, 239.660],
  ["M9", 215.160, 289.660], ["M9", 215.160, 339.660], ["M9", 219.160, 39.660], ["M9", 219.160, 89.660],
  ["M9", 219.160, 139.660], ["M9", 219.160, 189.660], ["M9", 219.160, 239.660], ["M9", 219.160, 289.660],
  ["M9", 219.160, 339.660], ["M9", 261.160, 39.660], ["M9", 261.160, 89.660], ["M9", 261.160, 139.660],
  ["M9", 261.160, 189.660], ["M9", 261.160, 239.660], ["M9", 261.160, 289.660], ["M9", 261.160, 339.660],
  ["M9", 265.160, 39.660], ["M9", 265.160, 89.660], ["M9", 265.160, 139.660], ["M9", 265.160, 189.660],
  ["M9", 265.160, 239.660], ["M9", 265.160, 289.660], ["M9", 265.160, 339.660], ["M9", 269.160, 39.660],
  ["M9", 269.160, 89.660], ["M9", 269.160, 139.660], ["M9", 269.160, 189.660], ["M9", 269.160, 239.660],
  ["M9", 269.160, 289.660], ["M9", 269.160, 339.660], ["M9", 311.160, 39.660], ["M9", 311.160, 89.660],
  ["M9", 311.160, 139.660], ["M9", 311.160, 189.660], ["M9", 311.160, 239.660], ["M9", 311.160, 289.660],
  ["M9", 311.160, 339.660], ["M9", 315.160, 39.660], ["M9", 315.160, 89.660], ["M9", 315.160, 139.660],
  ["M9", 315.160, 189.660], ["M9", 315.160, 239.660], ["M9", 315.160, 289.660], ["M9", 315.160, 339.660],
  ["M9", 319.160, 39.660], ["M9", 319.160, 89.660], ["M9", 319.160, 139.660], ["M9", 319.160, 189.660],
  ["M9", 319.160, 239.660], ["M9", 319.160, 289.660], ["M9", 319.160, 339.660], ["M9", 361.160, 39.660],
  ["M9", 361.160, 89.660], ["M9", 361.160, 139.660], ["M9", 361.160, 189.660], ["M9", 361.160, 239.660],
  ["M9", 361.160, 289.660], ["M9", 361.160, 339.660], ["M9", 365.160, 39.660], ["M9", 365.160, 89.660],
  ["M9", 365.160, 139.660], ["M9", 365.160, 189.660], ["M9", 365.160, 239.660], ["M9", 365.160, 289.660],
  ["M9", 365.160, 339.660], ["M9", 369.160, 39.660], ["M9", 369.160, 89.660], ["M9", 369.160, 139.660],
  ["M9", 369.160, 189.660], ["M9", 369.160, 239.660], ["M9", 369.160, 289.660], ["M9", 369.160, 339.660],
  ["M9", 411.160, 39.660], ["M9", 411.160, 89.660], ["M9", 411.160, 139.660], ["M9", 411.160, 189.660],
  ["M9", 411.160, 239.660], ["M9", 411.160, 289.660], ["M9", 411.160, 339.660], ["M9", 415.160, 39.660],
  ["M9", 415.160, 89.660], ["M9", 415.160, 139.660], ["M9", 415.160, 189.660], ["M9", 415.160, 239.660],
  ["M9", 415.160, 289.660], ["M9", 415.160, 339.660], ["M9", 419.160, 39.660], ["M9", 419.160, 89.660],
  ["M9", 419.160, 139.660], ["M9", 419.160, 189.660], ["M9", 419.160, 239.660], ["M9", 419.160, 289.660],
  ["M9", 419.160, 339.660], ["M9", 461.160, 39.660], ["M9", 461.160, 89.660], ["M9", 461.160, 139.660],
  ["M9", 461.160, 189.660], ["M9", 461.160, 239.660], ["M9", 461.160, 289.660], ["M9", 461.160, 339.660],
  ["M9", 465.160, 39.660], ["M9", 465.160, 89.660], ["M9", 465.160, 139.660], ["M9", 465.160, 189.660],
  ["M9", 465.160, 239.660], ["M9", 465.160, 289.660], ["M9", 465.160, 339.660], ["M9", 469.160, 39.660],
  ["M9", 469.160, 89.660], ["M9", 469.160, 139.660], ["M9", 469.160, 189.660], ["M9", 469.160, 239.660],
  ["M9", 469.160, 289.660], ["M9", 469.160, 339.660], ["M9", 511.160, 39.660], ["M9", 511.160, 89.660],
  ["M9", 511.160, 139.660], ["M9", 511.160, 189.660], ["M9", 511.160, 239.660], ["M9", 511.160, 289.660],
  ["M9", 511.160, 339.660], ["M9", 515.160, 39.660], ["M9", 515.160, 89.660], ["M9", 515.160, 139.660],
  ["M9", 515.160, 189.660], ["M9", 515.160, 239.660], ["M9", 515.160, 289.660], ["M9", 515.160, 339.660],
  ["M9", 519.160, 39.660], ["M9", 519.160, 89.660], ["M9", 519.160, 139.660], ["M9", 519.160, 189.660],
  ["M9", 519.160, 239.660], ["M9", 519.160, 289.660], ["M9", 519.160, 339.660], ["M9", 561.160, 39.660],
  ["M9", 561.160, 89.660], ["M9", 561.160, 139.660], ["M9", 561.160, 189.660], ["M9", 561.160, 239.660],
  ["M9", 561.160, 289.660], ["M9", 561.160, 339.660], ["M9", 565.160, 39.660], ["M9", 565.160, 89.660],
  ["M9", 565.160, 139.660], ["M9", 565.160, 189.660], ["M9", 565.160, 239.660], ["M9", 565.160, 289.660],
  ["M9", 565.160, 339.660], ["M9", 569.160, 39.660], ["M9", 569.160, 89.660], ["M9", 569.160, 139.660],
  ["M9", 569.160, 189.660], ["M9", 569.160, 239.660], ["M9", 569.160, 289.660], ["M9", 569.160, 339.660],
  ["M9", 611.160, 39.660], ["M9", 611.160, 89.660], ["M9", 611.160, 139.660], ["M9", 611.160, 189.660],
  ["M9", 611.160, 239.660], ["M9", 611.160, 289.660], ["M9", 611.160, 339.660], ["M9", 615.160, 39.660],
  ["M9", 615.160, 89.660], ["M9", 615.160, 139.660], ["M9", 615.160, 189.660], ["M9", 615.160, 239.660],
  ["M9", 615.160, 289.660], ["M9", 615.160, 339.660], ["M9", 619.160, 39.660], ["M9", 619.160, 89.660],
  ["M9", 619.160, 139.660], ["M9", 619.160, 189.660], ["M9", 619.160, 239.660], ["M9", 619.160, 289.660],
  ["M9", 619.160, 339.660], ["M9", 661.160, 39.660], ["M9", 661.160, 89.660], ["M9", 661.160, 139.660],
  ["M9", 661.160, 189.660], ["M9", 661.160, 239.660], ["M9", 661.160, 289.660], ["M9", 661.160, 339.660],
  ["M9", 665.160, 39.660], ["M9", 665.160, 89.660], ["M9", 665.160, 139.660], ["M9", 665.160, 189.660],
  ["M9", 665.160, 239.660], ["M9", 665.160, 289.660], ["M9", 665.160, 339.660], ["M9", 669.160, 39.660],
  ["M9", 669.160, 89.660], ["M9", 669.160, 139.660], ["M9", 669.160, 189.660], ["M9", 669.160, 239.660],
  ["M9", 669.160, 289.660], ["M9", 669.160, 339.660], ["M9", 711.160, 39.660], ["M9", 711.160, 89.660],
  ["M9", 711.160, 139.660], ["M9", 711.160, 189.660], ["M9", 711.160, 239.660], ["M9", 711.160, 289.660],
  ["M9", 711.160, 339.660], ["M9", 715.160, 39.660], ["M9", 715.160, 89.660], ["M9", 715.160, 139.660],
  ["M9", 715.160, 189.660], ["M9", 715.160, 239.660], ["M9", 715.160, 289.660], ["M9", 715.160, 339.660],
  ["M9", 719.160, 39.660], ["M9", 719.160, 89.660], ["M9", 719.160, 139.660], ["M9", 719.160, 189.660],
  ["M9", 719.160, 239.660], ["M9", 719.160, 289.660], ["M9", 719.160, 339.660],
]
