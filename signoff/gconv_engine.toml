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
  ["M9", 36.160, 10.490], ["M9", 36.160, 60.490], ["M9", 36.160, 110.490], ["M9", 36.160, 160.490],
  ["M9", 36.160, 210.490], ["M9", 36.160, 260.490], ["M9", 36.160, 310.490], ["M9", 40.160, 10.490],
  ["M9", 40.160, 60.490], ["M9", 40.160, 110.490], ["M9", 40.160, 160.490], ["M9", 40.160, 210.490],
  ["M9", 40.160, 260.490], ["M9", 40.160, 310.490], ["M9", 44.160, 10.490], ["M9", 44.160, 60.490],
  ["M9", 44.160, 110.490], ["M9", 44.160, 160.490], ["M9", 44.160, 210.490], ["M9", 44.160, 260.490],
  ["M9", 44.160, 310.490], ["M9", 86.160, 10.490], ["M9", 86.160, 60.490], ["M9", 86.160, 110.490],
  ["M9", 86.160, 160.490], ["M9", 86.160, 210.490], ["M9", 86.160, 260.490], ["M9", 86.160, 310.490],
  ["M9", 90.160, 10.490], ["M9", 90.160, 60.490], ["M9", 90.160, 110.490], ["M9", 90.160, 160.490],
  ["M9", 90.160, 210.490], ["M9", 90.160, 260.490], ["M9", 90.160, 310.490], ["M9", 94.160, 10.490],
  ["M9", 94.160, 60.490], ["M9", 94.160, 110.490], ["M9", 94.160, 160.490], ["M9", 94.160, 210.490],
  ["M9", 94.160, 260.490], ["M9", 94.160, 310.490], ["M9", 136.160, 10.490], ["M9", 136.160, 60.490],
  ["M9", 136.160, 110.490], ["M9", 136.160, 160.490], ["M9", 136.160, 210.490], ["M9", 136.160, 260.490],
  ["M9", 136.160, 310.490], ["M9", 140.160, 10.490], ["M9", 140.160, 60.490], ["M9", 140.160, 110.490],
  ["M9", 140.160, 160.490], ["M9", 140.160, 210.490], ["M9", 140.160, 260.490], ["M9", 140.160, 310.490],
  ["M9", 144.160, 10.490], ["M9", 144.160, 60.490], ["M9", 144.160, 110.490], ["M9", 144.160, 160.490],
  ["M9", 144.160, 210.490], ["M9", 144.160, 260.490], ["M9", 144.160, 310.490], ["M9", 186.160, 10.490],
  ["M9", 186.160, 60.490], ["M9", 186.160, 110.490], ["M9", 186.160, 160.490], ["M9", 186.160, 210.490],
  ["M9", 186.160, 260.490], ["M9", 186.160, 310.490], ["M9", 190.160, 10.490], ["M9", 190.160, 60.490],
  ["M9", 190.160, 110.490], ["M9", 190.160, 160.490], ["M9", 190.160, 210.490], ["M9", 190.160, 260.490],
  ["M9", 190.160, 310.490], ["M9", 194.160, 10.490], ["M9", 194.160, 60.490], ["M9", 194.160, 110.490],
  ["M9", 194.160, 160.490], ["M9", 194.160, 210.490], ["M9", 194.160, 260.490], ["M9", 194.160, 310.490],
  ["M9", 236.160, 10.490], ["M9", 236.160, 60.490], ["M9", 236.160, 110.490], ["M9", 236.160, 160.490],
  ["M9", 236.160, 210.490], ["M9", 236.160, 260.490], ["M9", 236.160, 310.490], ["M9", 240.160, 10.490],
  ["M9", 240.160, 60.490], ["M9", 240.160, 110.490], ["M9", 240.160, 160.490], ["M9", 240.160, 210.490],
  ["M9", 240.160, 260.490], ["M9", 240.160, 310.490], ["M9", 244.160, 10.490], ["M9", 244.160, 60.490],
  ["M9", 244.160, 110.490], ["M9", 244.160, 160.490], ["M9", 244.160, 210.490], ["M9", 244.160, 260.490],
  ["M9", 244.160, 310.490], ["M9", 286.160, 10.490], ["M9", 286.160, 60.490], ["M9", 286.160, 110.490],
  ["M9", 286.160, 160.490], ["M9", 286.160, 210.490], ["M9", 286.160, 260.490], ["M9", 286.160, 310.490],
  ["M9", 290.160, 10.490], ["M9", 290.160, 60.490], ["M9", 290.160, 110.490], ["M9", 290.160, 160.490],
  ["M9", 290.160, 210.490], ["M9", 290.160, 260.490], ["M9", 290.160, 310.490], ["M9", 294.160, 10.490],
  ["M9", 294.160, 60.490], ["M9", 294.160, 110.490], ["M9", 294.160, 160.490], ["M9", 294.160, 210.490],
  ["M9", 294.160, 260.490], ["M9", 294.160, 310.490], ["M9", 336.160, 10.490], ["M9", 336.160, 60.490],
  ["M9", 336.160, 110.490], ["M9", 336.160, 160.490], ["M9", 336.160, 210.490], ["M9", 336.160, 260.490],
  ["M9", 336.160, 310.490], ["M9", 340.160, 10.490], ["M9", 340.160, 60.490], ["M9", 340.160, 110.490],
  ["M9", 340.160, 160.490], ["M9", 340.160, 210.490], ["M9", 340.160, 260.490], ["M9", 340.160, 310.490],
  ["M9", 344.160, 10.490], ["M9", 344.160, 60.490], ["M9", 344.160, 110.490], ["M9", 344.160, 160.490],
  ["M9", 344.160, 210.490], ["M9", 344.160, 260.490], ["M9", 344.160, 310.490], ["M9", 386.160, 10.490],
  ["M9", 386.160, 60.490], ["M9", 386.160, 110.490], ["M9", 386.160, 160.490], ["M9", 386.160, 210.490],
  ["M9", 386.160, 260.490], ["M9", 386.160, 310.490], ["M9", 390.160, 10.490], ["M9", 390.160, 60.490],
  ["M9", 390.160, 110.490], ["M9", 390.160, 160.490], ["M9", 390.160, 210.490], ["M9", 390.160, 260.490],
  ["M9", 390.160, 310.490], ["M9", 394.160, 10.490], ["M9", 394.160, 60.490], ["M9", 394.160, 110.490],
  ["M9", 394.160, 160.490], ["M9", 394.160, 210.490], ["M9", 394.160, 260.490], ["M9", 394.160, 310.490],
  ["M9", 436.160, 10.490], ["M9", 436.160, 60.490], ["M9", 436.160, 110.490], ["M9", 436.160, 160.490],
  ["M9", 436.160, 210.490], ["M9", 436.160, 260.490], ["M9", 436.160, 310.490], ["M9", 440.160, 10.490],
  ["M9", 440.160, 60.490], ["M9", 440.160, 110.490], ["M9", 440.160, 160.490], ["M9", 440.160, 210.490],
  ["M9", 440.160, 260.490], ["M9", 440.160, 310.490], ["M9", 444.160, 10.490], ["M9", 444.160, 60.490],
  ["M9", 444.160, 110.490], ["M9", 444.160, 160.490], ["M9", 444.160, 210.490], ["M9", 444.160, 260.490],
  ["M9", 444.160, 310.490], ["M9", 486.160, 10.490], ["M9", 486.160, 60.490], ["M9", 486.160, 110.490],
  ["M9", 486.160, 160.490], ["M9", 486.160, 210.490], ["M9", 486.160, 260.490], ["M9", 486.160, 310.490],
  ["M9", 490.160, 10.490], ["M9", 490.160, 60.490], ["M9", 490.160, 110.490], ["M9", 490.160, 160.490],
  ["M9", 490.160, 210.490], ["M9", 490.160, 260.490], ["M9", 490.160, 310.490], ["M9", 494.160, 10.490],
  ["M9", 494.160, 60.490], ["M9", 494.160, 110.490], ["M9", 494.160, 160.490], ["M9", 494.160, 210.490],
  ["M9", 494.160, 260.490], ["M9", 494.160, 310.490], ["M9", 536.160, 10.490], ["M9", 536.160, 60.490],
  ["M9", 536.160, 110.490], ["M9", 536.160, 160.490], ["M9", 536.160, 210.490], ["M9", 536.160, 260.490],
  ["M9", 536.160, 310.490], ["M9", 540.160, 10.490], ["M9", 540.160, 60.490], ["M9", 540.160, 110.490],
  ["M9", 540.160, 160.490], ["M9", 540.160, 210.490], ["M9", 540.160, 260.490], ["M9", 540.160, 310.490],
  ["M9", 544.160, 10.490], ["M9", 544.160, 60.490], ["M9", 544.160, 110.490], ["M9", 544.160, 160.490],
  ["M9", 544.160, 210.490], ["M9", 544.160, 260.490], ["M9", 544.160, 310.490], ["M9", 586.160, 10.490],
  ["M9", 586.160, 60.490], ["M9", 586.160, 110.490], ["M9", 586.160, 160.490], ["M9", 586.160, 210.490],
  ["M9", 586.160, 260.490], ["M9", 586.160, 310.490], ["M9", 590.160, 10.490], ["M9", 590.160, 60.490],
  ["M9", 590.160, 110.490], ["M9", 590.160, 160.490], ["M9", 590.160, 210.490], ["M9", 590.160, 260.490],
  ["M9", 590.160, 310.490], ["M9", 594.160, 10.490], ["M9", 594.160, 60.490], ["M9", 594.160, 110.490],
  ["M9", 594.160, 160.490], ["M9", 594.160, 210.490], ["M9", 594.160, 260.490], ["M9", 594.160, 310.490],
  ["M9", 636.160, 10.490], ["M9", 636.160, 60.490], ["M9", 636.160, 110.490], ["M9", 636.160, 160.490],
  ["M9", 636.160, 210.490], ["M9", 636.160, 260.490], ["M9", 636.160, 310.490], ["M9", 640.160, 10.490],
  ["M9", 640.160, 60.490], ["M9", 640.160, 110.490], ["M9", 640.160, 160.490], ["M9", 640.160, 210.490],
  ["M9", 640.160, 260.490], ["M9", 640.160, 310.490], ["M9", 644.160, 10.490], ["M9", 644.160, 60.490],
  ["M9", 644.160, 110.490], ["M9", 644.160, 160.490], ["M9", 644.160, 210.490], ["M9", 644.160, 260.490],
  ["M9", 644.160, 310.490], ["M9", 686.160, 10.490], ["M9", 686.160, 60.490], ["M9", 686.160, 110.490],
  ["M9", 686.160, 160.490], ["M9", 686.160, 210.490], ["M9", 686.160, 260.490], ["M9", 686.160, 310.490],
  ["M9", 690.160, 10.490], ["M9", 690.160, 60.490], ["M9", 690.160, 110.490], ["M9", 690.160, 160.490],
  ["M9", 690.160, 210.490], ["M9", 690.160, 260.490], ["M9", 690.160, 310.490], ["M9", 694.160, 10.490],
  ["M9", 694.160, 60.490], ["M9", 694.160, 110.490], ["M9", 694.160, 160.490], ["M9", 694.160, 210.490],
  ["M9", 694.160, 260.490], ["M9", 694.160, 310.490], ["M9", 736.160, 10.490], ["M9", 736.160, 60.490],
  ["M9", 736.160, 110.490], ["M9", 736.160, 160.490], ["M9", 736.160, 210.490], ["M9", 736.160, 260.490],
  ["M9", 736.160, 310.490], ["M9", 740.160, 10.490], ["M9", 740.160, 60.490], ["M9", 740.160, 110.490],
  ["M9", 740.160, 160.490], ["M9", 740.160, 210.490], ["M9", 740.160, 260.490], ["M9", 740.160, 310.490],
  ["M9", 744.160, 10.490], ["M9", 744.160, 60.490], ["M9", 744.160, 110.490], ["M9", 744.160, 160.490],
  ["M9", 744.160, 210.490], ["M9", 744.160, 260.490], ["M9", 744.160, 310.490],
]
sources.VSS = [
  ["M9", 11.160, 33.490], ["M9", 11.160, 83.490], ["M9", 11.160, 133.490], ["M9", 11.160, 183.490],
  ["M9", 11.160, 233.490], ["M9", 11.160, 283.490], ["M9", 11.160, 333.490], ["M9", 15.160, 33.490],
  ["M9", 15.160, 83.490], ["M9", 15.160, 133.490], ["M9", 15.160, 183.490], ["M9", 15.160, 233.490],
  ["M9", 15.160, 283.490], ["M9", 15.160, 333.490], ["M9", 19.160, 33.490], ["M9", 19.160, 83.490],
  ["M9", 19.160, 133.490], ["M9", 19.160, 183.490], ["M9", 19.160, 233.490], ["M9", 19.160, 283.490],
  ["M9", 19.160, 333.490], ["M9", 61.160, 33.490], ["M9", 61.160, 83.490], ["M9", 61.160, 133.490],
  ["M9", 61.160, 183.490], ["M9", 61.160, 233.490], ["M9", 61.160, 283.490], ["M9", 61.160, 333.490],
  ["M9", 65.160, 33.490], ["M9", 65.160, 83.490], ["M9", 65.160, 133.490], ["M9", 65.160, 183.490],
  ["M9", 65.160, 233.490], ["M9", 65.160, 283.490], ["M9", 65.160, 333.490], ["M9", 69.160, 33.490],
  ["M9", 69.160, 83.490], ["M9", 69.160, 133.490], ["M9", 69.160, 183.490], ["M9", 69.160, 233.490],
  ["M9", 69.160, 283.490], ["M9", 69.160, 333.490], ["M9", 111.160, 33.490], ["M9", 111.160, 83.490],
  ["M9", 111.160, 133.490], ["M9", 111.160, 183.490], ["M9", 111.160, 233.490], ["M9", 111.160, 283.490],
  ["M9", 111.160, 333.490], ["M9", 115.160, 33.490], ["M9", 115.160, 83.490], ["M9", 115.160, 133.490],
  ["M9", 115.160, 183.490], ["M9", 115.160, 233.490], ["M9", 115.160, 283.490], ["M9", 115.160, 333.490],
  ["M9", 119.160, 33.490], ["M9", 119.160, 83.490], ["M9", 119.160, 133.490], ["M9", 119.160, 183.490],
  ["M9", 119.160, 233.490], ["M9", 119.160, 283.490], ["M9", 119.160, 333.490], ["M9", 161.160, 33.490],
  ["M9", 161.160, 83.490], ["M9", 161.160, 133.490], ["M9", 161.160, 183.490], ["M9", 161.160, 233.490],
  ["M9", 161.160, 283.490], ["M9", 161.160, 333.490], ["M9", 165.160, 33.490], ["M9", 165.160, 83.490],
  ["M9", 165.160, 133.490], ["M9", 165.160, 183.490], ["M9", 165.160, 233.490], ["M9", 165.160, 283.490],
  ["M9", 165.160, 333.490], ["M9", 169.160, 33.490], ["M9", 169.160, 83.490], ["M9", 169.160, 133.490],
  ["M9", 169.160, 183.490], ["M9", 169.160, 233.490], ["M9", 169.160, 283.490], ["M9", 169.160, 333.490],
  ["M9", 211.160, 33.490], ["M9", 211.160, 83.490], ["M9", 211.160, 133.490], ["M9", 211.160, 183.490],
  ["M9", 211.160, 233.490], ["M9", 211.160, 283.490], ["M9", 211.160, 333.490], ["M9", 215.160, 33.490],
  ["M9", 215.160, 83.490], ["M9", 215.160, 133.490], ["M9", 215.160, 183.490], ["M9", 215.160, 233.490],
  ["M9", 215.160, 283.490], ["M9", 215.160, 333.490], ["M9", 219.160, 33.490], ["M9", 219.160, 83.490],
  ["M9", 219.160, 133.490], ["M9", 219.160, 183.490], ["M9", 219.160, 233.490], ["M9", 219.160, 283.490],
  ["M9", 219.160, 333.490], ["M9", 261.160, 33.490], ["M9", 261.160, 83.490], ["M9", 261.160, 133.490],
  ["M9", 261.160, 183.490], ["M9", 261.160, 233.490], ["M9", 261.160, 283.490], ["M9", 261.160, 333.490],
  ["M9", 265.160, 33.490], ["M9", 265.160, 83.490], ["M9", 265.160, 133.490], ["M9", 265.160, 183.490],
  ["M9", 265.160, 233.490], ["M9", 265.160, 283.490], ["M9", 265.160, 333.490], ["M9", 269.160, 33.490],
  ["M9", 269.160, 83.490], ["M9", 269.160, 133.490], ["M9", 269.160, 183.490], ["M9", 269.160, 233.490],
  ["M9", 269.160, 283.490], ["M9", 269.160, 333.490], ["M9", 311.160, 33.490], ["M9", 311.160, 83.490],
  ["M9", 311.160, 133.490], ["M9", 311.160, 183.490], ["M9", 311.160, 233.490], ["M9", 311.160, 283.490],
  ["M9", 311.160, 333.490], ["M9", 315.160, 33.490], ["M9", 315.160, 83.490], ["M9", 315.160, 133.490],
  ["M9", 315.160, 183.490], ["M9", 315.160, 233.490], ["M9", 315.160, 283.490], ["M9", 315.160, 333.490],
  ["M9", 319.160, 33.490], ["M9", 319.160, 83.490], ["M9", 319.160, 133.490], ["M9", 319.160, 183.490],
  ["M9", 319.160, 233.490], ["M9", 319.160, 283.490], ["M9", 319.160, 333.490], ["M9", 361.160, 33.490],
  ["M9", 361.160, 83.490], ["M9", 361.160, 133.490], ["M9", 361.160, 183.490], ["M9", 361.160, 233.490],
  ["M9", 361.160, 283.490], ["M9", 361.160, 333.490], ["M9", 365.160, 33.490], ["M9", 365.160, 83.490],
  ["M9", 365.160, 133.490], ["M9", 365.160, 183.490], ["M9", 365.160, 233.490], ["M9", 365.160, 283.490],
  ["M9", 365.160, 333.490], ["M9", 369.160, 33.490], ["M9", 369.160, 83.490], ["M9", 369.160, 133.490],
  ["M9", 369.160, 183.490], ["M9", 369.160, 233.490], ["M9", 369.160, 283.490], ["M9", 369.160, 333.490],
  ["M9", 411.160, 33.490], ["M9", 411.160, 83.490], ["M9", 411.160, 133.490], ["M9", 411.160, 183.490],
  ["M9", 411.160, 233.490], ["M9", 411.160, 283.490], ["M9", 411.160, 333.490], ["M9", 415.160, 33.490],
  ["M9", 415.160, 83.490], ["M9", 415.160, 133.490], ["M9", 415.160, 183.490], ["M9", 415.160, 233.490],
  ["M9", 415.160, 283.490], ["M9", 415.160, 333.490], ["M9", 419.160, 33.490], ["M9", 419.160, 83.490],
  ["M9", 419.160, 133.490], ["M9", 419.160, 183.490], ["M9", 419.160, 233.490], ["M9", 419.160, 283.490],
  ["M9", 419.160, 333.490], ["M9", 461.160, 33.490], ["M9", 461.160, 83.490], ["M9", 461.160, 133.490],
  ["M9", 461.160, 183.490], ["M9", 461.160, 233.490], ["M9", 461.160, 283.490], ["M9", 461.160, 333.490],
  ["M9", 465.160, 33.490], ["M9", 465.160, 83.490], ["M9", 465.160, 133.490], ["M9", 465.160, 183.490],
  ["M9", 465.160, 233.490], ["M9", 465.160, 283.490], ["M9", 465.160, 333.490], ["M9", 469.160, 33.490],
  ["M9", 469.160, 83.490], ["M9", 469.160, 133.490], ["M9", 469.160, 183.490], ["M9", 469.160, 233.490],
  ["M9", 469.160, 283.490], ["M9", 469.160, 333.490], ["M9", 511.160, 33.490], ["M9", 511.160, 83.490],
  ["M9", 511.160, 133.490], ["M9", 511.160, 183.490], ["M9", 511.160, 233.490], ["M9", 511.160, 283.490],
  ["M9", 511.160, 333.490], ["M9", 515.160, 33.490], ["M9", 515.160, 83.490], ["M9", 515.160, 133.490],
  ["M9", 515.160, 183.490], ["M9", 515.160, 233.490], ["M9", 515.160, 283.490], ["M9", 515.160, 333.490],
  ["M9", 519.160, 33.490], ["M9", 519.160, 83.490], ["M9", 519.160, 133.490], ["M9", 519.160, 183.490],
  ["M9", 519.160, 233.490], ["M9", 519.160, 283.490], ["M9", 519.160, 333.490], ["M9", 561.160, 33.490],
  ["M9", 561.160, 83.490], ["M9", 561.160, 133.490], ["M9", 561.160, 183.490], ["M9", 561.160, 233.490],
  ["M9", 561.160, 283.490], ["M9", 561.160, 333.490], ["M9", 565.160, 33.490], ["M9", 565.160, 83.490],
  ["M9", 565.160, 133.490], ["M9", 565.160, 183.490], ["M9", 565.160, 233.490], ["M9", 565.160, 283.490],
  ["M9", 565.160, 333.490], ["M9", 569.160, 33.490], ["M9", 569.160, 83.490], ["M9", 569.160, 133.490],
  ["M9", 569.160, 183.490], ["M9", 569.160, 233.490], ["M9", 569.160, 283.490], ["M9", 569.160, 333.490],
  ["M9", 611.160, 33.490], ["M9", 611.160, 83.490], ["M9", 611.160, 133.490], ["M9", 611.160, 183.490],
  ["M9", 611.160, 233.490], ["M9", 611.160, 283.490], ["M9", 611.160, 333.490], ["M9", 615.160, 33.490],
  ["M9", 615.160, 83.490], ["M9", 615.160, 133.490], ["M9", 615.160, 183.490], ["M9", 615.160, 233.490],
  ["M9", 615.160, 283.490], ["M9", 615.160, 333.490], ["M9", 619.160, 33.490], ["M9", 619.160, 83.490],
  ["M9", 619.160, 133.490], ["M9", 619.160, 183.490], ["M9", 619.160, 233.490], ["M9", 619.160, 283.490],
  ["M9", 619.160, 333.490], ["M9", 661.160, 33.490], ["M9", 661.160, 83.490], ["M9", 661.160, 133.490],
  ["M9", 661.160, 183.490], ["M9", 661.160, 233.490], ["M9", 661.160, 283.490], ["M9", 661.160, 333.490],
  ["M9", 665.160, 33.490], ["M9", 665.160, 83.490], ["M9", 665.160, 133.490], ["M9", 665.160, 183.490],
  ["M9", 665.160, 233.490], ["M9", 665.160, 283.490], ["M9", 665.160, 333.490], ["M9", 669.160, 33.490],
  ["M9", 669.160, 83.490], ["M9", 669.160, 133.490], ["M9", 669.160, 183.490], ["M9", 669.160, 233.490],
  ["M9", 669.160, 283.490], ["M9", 669.160, 333.490], ["M9", 711.160, 33.490], ["M9", 711.160, 83.490],
  ["M9", 711.160, 133.490], ["M9", 711.160, 183.490], ["M9", 711.160, 233.490], ["M9", 711.160, 283.490],
  ["M9", 711.160, 333.490], ["M9", 715.160, 33.490], ["M9", 715.160, 83.490], ["M9", 715.160, 133.490],
  ["M9", 715.160, 183.490], ["M9", 715.160, 233.490], ["M9", 715.160, 283.490], ["M9", 715.160, 333.490],
  ["M9", 719.160, 33.490], ["M9", 719.160, 83.490], ["M9", 719.160, 133.490], ["M9", 719.160, 183.490],
  ["M9", 719.160, 233.490], ["M9", 719.160, 283.490], ["M9", 719.160, 333.490],
]
