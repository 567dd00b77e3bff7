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
# the sites of one bump array at 50 um pitch, whose columns alternate between
# VDD and VSS, with a point on each of the four M9 straps under a bump. The
# two arrays below are generated: scripts/bump_sources.py writes them from
# the power-grid stage's bumps.csv.
[power]
workload = "test=workload"
from_ns = 5600.0
to_ns = 5870.0
sources.VDD = [
  ["M9", 24.646, 21.990], ["M9", 24.646, 71.990], ["M9", 24.646, 121.990], ["M9", 24.646, 171.990],
  ["M9", 24.646, 221.990], ["M9", 24.646, 271.990], ["M9", 24.646, 321.990], ["M9", 28.646, 21.990],
  ["M9", 28.646, 71.990], ["M9", 28.646, 121.990], ["M9", 28.646, 171.990], ["M9", 28.646, 221.990],
  ["M9", 28.646, 271.990], ["M9", 28.646, 321.990], ["M9", 32.646, 21.990], ["M9", 32.646, 71.990],
  ["M9", 32.646, 121.990], ["M9", 32.646, 171.990], ["M9", 32.646, 221.990], ["M9", 32.646, 271.990],
  ["M9", 32.646, 321.990], ["M9", 36.646, 21.990], ["M9", 36.646, 71.990], ["M9", 36.646, 121.990],
  ["M9", 36.646, 171.990], ["M9", 36.646, 221.990], ["M9", 36.646, 271.990], ["M9", 36.646, 321.990],
  ["M9", 124.646, 21.990], ["M9", 124.646, 71.990], ["M9", 124.646, 121.990], ["M9", 124.646, 171.990],
  ["M9", 124.646, 221.990], ["M9", 124.646, 271.990], ["M9", 124.646, 321.990], ["M9", 128.646, 21.990],
  ["M9", 128.646, 71.990], ["M9", 128.646, 121.990], ["M9", 128.646, 171.990], ["M9", 128.646, 221.990],
  ["M9", 128.646, 271.990], ["M9", 128.646, 321.990], ["M9", 132.646, 21.990], ["M9", 132.646, 71.990],
  ["M9", 132.646, 121.990], ["M9", 132.646, 171.990], ["M9", 132.646, 221.990], ["M9", 132.646, 271.990],
  ["M9", 132.646, 321.990], ["M9", 136.646, 21.990], ["M9", 136.646, 71.990], ["M9", 136.646, 121.990],
  ["M9", 136.646, 171.990], ["M9", 136.646, 221.990], ["M9", 136.646, 271.990], ["M9", 136.646, 321.990],
  ["M9", 224.646, 21.990], ["M9", 224.646, 71.990], ["M9", 224.646, 121.990], ["M9", 224.646, 171.990],
  ["M9", 224.646, 221.990], ["M9", 224.646, 271.990], ["M9", 224.646, 321.990], ["M9", 228.646, 21.990],
  ["M9", 228.646, 71.990], ["M9", 228.646, 121.990], ["M9", 228.646, 171.990], ["M9", 228.646, 221.990],
  ["M9", 228.646, 271.990], ["M9", 228.646, 321.990], ["M9", 232.646, 21.990], ["M9", 232.646, 71.990],
  ["M9", 232.646, 121.990], ["M9", 232.646, 171.990], ["M9", 232.646, 221.990], ["M9", 232.646, 271.990],
  ["M9", 232.646, 321.990], ["M9", 236.646, 21.990], ["M9", 236.646, 71.990], ["M9", 236.646, 121.990],
  ["M9", 236.646, 171.990], ["M9", 236.646, 221.990], ["M9", 236.646, 271.990], ["M9", 236.646, 321.990],
  ["M9", 324.646, 21.990], ["M9", 324.646, 71.990], ["M9", 324.646, 121.990], ["M9", 324.646, 171.990],
  ["M9", 324.646, 221.990], ["M9", 324.646, 271.990], ["M9", 324.646, 321.990], ["M9", 328.646, 21.990],
  ["M9", 328.646, 71.990], ["M9", 328.646, 121.990], ["M9", 328.646, 171.990], ["M9", 328.646, 221.990],
  ["M9", 328.646, 271.990], ["M9", 328.646, 321.990], ["M9", 332.646, 21.990], ["M9", 332.646, 71.990],
  ["M9", 332.646, 121.990], ["M9", 332.646, 171.990], ["M9", 332.646, 221.990], ["M9", 332.646, 271.990],
  ["M9", 332.646, 321.990], ["M9", 336.646, 21.990], ["M9", 336.646, 71.990], ["M9", 336.646, 121.990],
  ["M9", 336.646, 171.990], ["M9", 336.646, 221.990], ["M9", 336.646, 271.990], ["M9", 336.646, 321.990],
  ["M9", 424.646, 21.990], ["M9", 424.646, 71.990], ["M9", 424.646, 121.990], ["M9", 424.646, 171.990],
  ["M9", 424.646, 221.990], ["M9", 424.646, 271.990], ["M9", 424.646, 321.990], ["M9", 428.646, 21.990],
  ["M9", 428.646, 71.990], ["M9", 428.646, 121.990], ["M9", 428.646, 171.990], ["M9", 428.646, 221.990],
  ["M9", 428.646, 271.990], ["M9", 428.646, 321.990], ["M9", 432.646, 21.990], ["M9", 432.646, 71.990],
  ["M9", 432.646, 121.990], ["M9", 432.646, 171.990], ["M9", 432.646, 221.990], ["M9", 432.646, 271.990],
  ["M9", 432.646, 321.990], ["M9", 436.646, 21.990], ["M9", 436.646, 71.990], ["M9", 436.646, 121.990],
  ["M9", 436.646, 171.990], ["M9", 436.646, 221.990], ["M9", 436.646, 271.990], ["M9", 436.646, 321.990],
  ["M9", 524.646, 21.990], ["M9", 524.646, 71.990], ["M9", 524.646, 121.990], ["M9", 524.646, 171.990],
  ["M9", 524.646, 221.990], ["M9", 524.646, 271.990], ["M9", 524.646, 321.990], ["M9", 528.646, 21.990],
  ["M9", 528.646, 71.990], ["M9", 528.646, 121.990], ["M9", 528.646, 171.990], ["M9", 528.646, 221.990],
  ["M9", 528.646, 271.990], ["M9", 528.646, 321.990], ["M9", 532.646, 21.990], ["M9", 532.646, 71.990],
  ["M9", 532.646, 121.990], ["M9", 532.646, 171.990], ["M9", 532.646, 221.990], ["M9", 532.646, 271.990],
  ["M9", 532.646, 321.990], ["M9", 536.646, 21.990], ["M9", 536.646, 71.990], ["M9", 536.646, 121.990],
  ["M9", 536.646, 171.990], ["M9", 536.646, 221.990], ["M9", 536.646, 271.990], ["M9", 536.646, 321.990],
  ["M9", 624.646, 21.990], ["M9", 624.646, 71.990], ["M9", 624.646, 121.990], ["M9", 624.646, 171.990],
  ["M9", 624.646, 221.990], ["M9", 624.646, 271.990], ["M9", 624.646, 321.990], ["M9", 628.646, 21.990],
  ["M9", 628.646, 71.990], ["M9", 628.646, 121.990], ["M9", 628.646, 171.990], ["M9", 628.646, 221.990],
  ["M9", 628.646, 271.990], ["M9", 628.646, 321.990], ["M9", 632.646, 21.990], ["M9", 632.646, 71.990],
  ["M9", 632.646, 121.990], ["M9", 632.646, 171.990], ["M9", 632.646, 221.990], ["M9", 632.646, 271.990],
  ["M9", 632.646, 321.990], ["M9", 636.646, 21.990], ["M9", 636.646, 71.990], ["M9", 636.646, 121.990],
  ["M9", 636.646, 171.990], ["M9", 636.646, 221.990], ["M9", 636.646, 271.990], ["M9", 636.646, 321.990],
  ["M9", 724.646, 21.990], ["M9", 724.646, 71.990], ["M9", 724.646, 121.990], ["M9", 724.646, 171.990],
  ["M9", 724.646, 221.990], ["M9", 724.646, 271.990], ["M9", 724.646, 321.990], ["M9", 728.646, 21.990],
  ["M9", 728.646, 71.990], ["M9", 728.646, 121.990], ["M9", 728.646, 171.990], ["M9", 728.646, 221.990],
  ["M9", 728.646, 271.990], ["M9", 728.646, 321.990], ["M9", 732.646, 21.990], ["M9", 732.646, 71.990],
  ["M9", 732.646, 121.990], ["M9", 732.646, 171.990], ["M9", 732.646, 221.990], ["M9", 732.646, 271.990],
  ["M9", 732.646, 321.990], ["M9", 736.646, 21.990], ["M9", 736.646, 71.990], ["M9", 736.646, 121.990],
  ["M9", 736.646, 171.990], ["M9", 736.646, 221.990], ["M9", 736.646, 271.990], ["M9", 736.646, 321.990],
]
sources.VSS = [
  ["M9", 74.646, 21.990], ["M9", 74.646, 71.990], ["M9", 74.646, 121.990], ["M9", 74.646, 171.990],
  ["M9", 74.646, 221.990], ["M9", 74.646, 271.990], ["M9", 74.646, 321.990], ["M9", 78.646, 21.990],
  ["M9", 78.646, 71.990], ["M9", 78.646, 121.990], ["M9", 78.646, 171.990], ["M9", 78.646, 221.990],
  ["M9", 78.646, 271.990], ["M9", 78.646, 321.990], ["M9", 82.646, 21.990], ["M9", 82.646, 71.990],
  ["M9", 82.646, 121.990], ["M9", 82.646, 171.990], ["M9", 82.646, 221.990], ["M9", 82.646, 271.990],
  ["M9", 82.646, 321.990], ["M9", 86.646, 21.990], ["M9", 86.646, 71.990], ["M9", 86.646, 121.990],
  ["M9", 86.646, 171.990], ["M9", 86.646, 221.990], ["M9", 86.646, 271.990], ["M9", 86.646, 321.990],
  ["M9", 174.646, 21.990], ["M9", 174.646, 71.990], ["M9", 174.646, 121.990], ["M9", 174.646, 171.990],
  ["M9", 174.646, 221.990], ["M9", 174.646, 271.990], ["M9", 174.646, 321.990], ["M9", 178.646, 21.990],
  ["M9", 178.646, 71.990], ["M9", 178.646, 121.990], ["M9", 178.646, 171.990], ["M9", 178.646, 221.990],
  ["M9", 178.646, 271.990], ["M9", 178.646, 321.990], ["M9", 182.646, 21.990], ["M9", 182.646, 71.990],
  ["M9", 182.646, 121.990], ["M9", 182.646, 171.990], ["M9", 182.646, 221.990], ["M9", 182.646, 271.990],
  ["M9", 182.646, 321.990], ["M9", 186.646, 21.990], ["M9", 186.646, 71.990], ["M9", 186.646, 121.990],
  ["M9", 186.646, 171.990], ["M9", 186.646, 221.990], ["M9", 186.646, 271.990], ["M9", 186.646, 321.990],
  ["M9", 274.646, 21.990], ["M9", 274.646, 71.990], ["M9", 274.646, 121.990], ["M9", 274.646, 171.990],
  ["M9", 274.646, 221.990], ["M9", 274.646, 271.990], ["M9", 274.646, 321.990], ["M9", 278.646, 21.990],
  ["M9", 278.646, 71.990], ["M9", 278.646, 121.990], ["M9", 278.646, 171.990], ["M9", 278.646, 221.990],
  ["M9", 278.646, 271.990], ["M9", 278.646, 321.990], ["M9", 282.646, 21.990], ["M9", 282.646, 71.990],
  ["M9", 282.646, 121.990], ["M9", 282.646, 171.990], ["M9", 282.646, 221.990], ["M9", 282.646, 271.990],
  ["M9", 282.646, 321.990], ["M9", 286.646, 21.990], ["M9", 286.646, 71.990], ["M9", 286.646, 121.990],
  ["M9", 286.646, 171.990], ["M9", 286.646, 221.990], ["M9", 286.646, 271.990], ["M9", 286.646, 321.990],
  ["M9", 374.646, 21.990], ["M9", 374.646, 71.990], ["M9", 374.646, 121.990], ["M9", 374.646, 171.990],
  ["M9", 374.646, 221.990], ["M9", 374.646, 271.990], ["M9", 374.646, 321.990], ["M9", 378.646, 21.990],
  ["M9", 378.646, 71.990], ["M9", 378.646, 121.990], ["M9", 378.646, 171.990], ["M9", 378.646, 221.990],
  ["M9", 378.646, 271.990], ["M9", 378.646, 321.990], ["M9", 382.646, 21.990], ["M9", 382.646, 71.990],
  ["M9", 382.646, 121.990], ["M9", 382.646, 171.990], ["M9", 382.646, 221.990], ["M9", 382.646, 271.990],
  ["M9", 382.646, 321.990], ["M9", 386.646, 21.990], ["M9", 386.646, 71.990], ["M9", 386.646, 121.990],
  ["M9", 386.646, 171.990], ["M9", 386.646, 221.990], ["M9", 386.646, 271.990], ["M9", 386.646, 321.990],
  ["M9", 474.646, 21.990], ["M9", 474.646, 71.990], ["M9", 474.646, 121.990], ["M9", 474.646, 171.990],
  ["M9", 474.646, 221.990], ["M9", 474.646, 271.990], ["M9", 474.646, 321.990], ["M9", 478.646, 21.990],
  ["M9", 478.646, 71.990], ["M9", 478.646, 121.990], ["M9", 478.646, 171.990], ["M9", 478.646, 221.990],
  ["M9", 478.646, 271.990], ["M9", 478.646, 321.990], ["M9", 482.646, 21.990], ["M9", 482.646, 71.990],
  ["M9", 482.646, 121.990], ["M9", 482.646, 171.990], ["M9", 482.646, 221.990], ["M9", 482.646, 271.990],
  ["M9", 482.646, 321.990], ["M9", 486.646, 21.990], ["M9", 486.646, 71.990], ["M9", 486.646, 121.990],
  ["M9", 486.646, 171.990], ["M9", 486.646, 221.990], ["M9", 486.646, 271.990], ["M9", 486.646, 321.990],
  ["M9", 574.646, 21.990], ["M9", 574.646, 71.990], ["M9", 574.646, 121.990], ["M9", 574.646, 171.990],
  ["M9", 574.646, 221.990], ["M9", 574.646, 271.990], ["M9", 574.646, 321.990], ["M9", 578.646, 21.990],
  ["M9", 578.646, 71.990], ["M9", 578.646, 121.990], ["M9", 578.646, 171.990], ["M9", 578.646, 221.990],
  ["M9", 578.646, 271.990], ["M9", 578.646, 321.990], ["M9", 582.646, 21.990], ["M9", 582.646, 71.990],
  ["M9", 582.646, 121.990], ["M9", 582.646, 171.990], ["M9", 582.646, 221.990], ["M9", 582.646, 271.990],
  ["M9", 582.646, 321.990], ["M9", 586.646, 21.990], ["M9", 586.646, 71.990], ["M9", 586.646, 121.990],
  ["M9", 586.646, 171.990], ["M9", 586.646, 221.990], ["M9", 586.646, 271.990], ["M9", 586.646, 321.990],
  ["M9", 674.646, 21.990], ["M9", 674.646, 71.990], ["M9", 674.646, 121.990], ["M9", 674.646, 171.990],
  ["M9", 674.646, 221.990], ["M9", 674.646, 271.990], ["M9", 674.646, 321.990], ["M9", 678.646, 21.990],
  ["M9", 678.646, 71.990], ["M9", 678.646, 121.990], ["M9", 678.646, 171.990], ["M9", 678.646, 221.990],
  ["M9", 678.646, 271.990], ["M9", 678.646, 321.990], ["M9", 682.646, 21.990], ["M9", 682.646, 71.990],
  ["M9", 682.646, 121.990], ["M9", 682.646, 171.990], ["M9", 682.646, 221.990], ["M9", 682.646, 271.990],
  ["M9", 682.646, 321.990], ["M9", 686.646, 21.990], ["M9", 686.646, 71.990], ["M9", 686.646, 121.990],
  ["M9", 686.646, 171.990], ["M9", 686.646, 221.990], ["M9", 686.646, 271.990], ["M9", 686.646, 321.990],
]
