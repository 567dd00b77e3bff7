# Grouped-convolution engine

The grouped-convolution engine of the Kangaroo-NPU runs chains of 1x1 grouped
convolutions on one image tile held on chip. Eight group banks (`group_bank`,
one hardened partition placed eight times, the lower row mirrored) sit on
either side of a gather spine (`gconv_engine`) with an 8x8 byte-lane
crossbar, the command and swap control, three DMA streams and an APB3
register block. Each partition holds 16 channels of the tile in two
256x128 activation banks, its weights in a 256x64 bank, and computes with a
16-lane INT8 MAC array and an 8-lane requantizer. The target is ASAP7 at
1.06 GHz (943 ps) with staggered-clock scan.

<img src="runs/gconv_engine/6_place.png" width="640" alt="Placed top: eight partitions around the spine">

The specification is [doc/plan.rst](doc/plan.rst), the ports, registers and
commands are in [doc/interface.rst](doc/interface.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst). Run records are in
[runs/](runs/README.rst).

## Targets and results

The flow at the present commit is not the one that made the signed-off
top. Its tree stage estimates clock wires at the values that sign-off's
extraction gave the routed clock trunks and pads the clock branches with
SLVT BUFx4 delay cells, and its ECO also sets the lockup latches' runs
after routing (run record 25). Top F, laid out with it from the tree
stage on, is routed and through its ECO's first round, but has no final
database or sign-off run yet, so the figures below are those of top E2,
built at commit 038d10f.

Both levels are signed off. The partition (`group_bank`) passed in run
record 15 on its database of record 12; the same database comes out of
every build since (records 20 and 22), and it passed again in record 22
with the present bench. The top (`gconv_engine`), top E2 (top E's routed
database through the present ECO), passed in run record 24 (SIGNOFF PASS,
29 checks) and every own check passes on it. It has the APB bridge mended
at a core reset (commit c11ad01) and is fed from one bump array at 50 um
pitch shared by the two supplies (commit 827f501): setup +8.3 ps (func,
SS), hold +4.9 ps (func, FF), IR drop 1.52% against the top's share of
2.0%, and flat skew at most 86.8 ps. Its route stage routes globally with
the functional constraints loaded and layers chosen by resistance (record
21). Its ECO runs in two rounds with one detailed route a round (records
22 and 23), and its first functional pass sets the phase-0 marker's clock
and the APB tree onto the core registers on the routed extraction (record
24).

The top's flow has, besides, a second repair of the long nets at global
route on an estimate with 1.5 times the wire capacitance and a design-wide
320 ps slew limit that covers the partitions' input pins (record 16), a
spacing rule for the north-edge inputs at the route stage (record 16),
the ECO's slew repair of the nets still over the limit after routing
(record 17), and a stage after the ECO that routes any net left without
its wire (record 18).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| gather rate, standard shuffle | 100% | 100.00% | bench workload | 2ff9f8c |
| bubbles per tile swap | at most 64 cycles | 40 | bench workload | 2ff9f8c |
| gather latency, bank to staging | at most 6 cycles | 5 (RTL assertion, every run) | bench, all runs | 67c44bd |
| partition setup and hold, signed off | met in three modes | setup +12.4 ps (func, SS), hold +4.1 ps (FF), SIGNOFF PASS | 11 | 97842eb |
| top setup and hold, signed off | met in three modes | top E2: setup +8.3 ps (func, SS), hold +4.9 ps (func, FF), worst mode and corner; SIGNOFF PASS | 24 (top E2) | 038d10f |
| top timing at global route (flow's own) | met | top E: setup -43.5 ps (func, SS) after the test-mode repairs' guard, hold +15.0 ps (worst of the three modes, FF), no overflow; the routed design meets it (next row) | 20, 22 (top E) | 827f501, 8da07fe |
| top timing after detailed route (flow's own extraction) | met | top E2: setup +6.2 ps and hold -3.9 ps (func, SS) before the ECO; after its two rounds setup +10.9 ps (SS) and hold +5.7 ps in func, and hold +7.7 ps in shift and capture (FF), no pin over 310 ps | 22 and 24 (top E2) | 038d10f |
| partition die area | at most 21,700 um2 | 21,608.6 um2 | 11 | 97842eb |
| partition utilization | 54% | 53.9% (sign-off) | 11 | 97842eb |
| partition cells | 57,689 (specification, by unit) | 57,689 at synthesis | synthesis (scripts/unit_cells.sh) | 7a78053 |
| top cells | 31,496 (specification, by unit) | 31,496 at synthesis | synthesis (scripts/unit_cells.sh) | c11ad01 |
| SLVT share | at most 28% a level | 27.3% partition (12), 20.1% top | 24 (top E2) | 038d10f |
| skew within core_clk and each phase | at most 100 ps | partition 22.6 to 29.4 ps (12); flat across the levels with the lockup latches, worst clock of each mode: func 86.8 ps (SS) and 49.9 ps (FF), core_clk; shift 65.8 ps (SS) and 58.7 ps (FF), scan_ph0 | 24 (top E2) | 038d10f |
| hold buffers | under 10% of cell area | 1.01% partition (12), 2.98% top | 24 (top E2) | 038d10f |
| static IR drop, functional peak | 0.4% partition, 2.0% top, fed from one bump array at 50 um pitch | partition 0.121% (12), top 1.52% (10.63 mV, sign-off) | 24 (top E2) | 038d10f |
| static IR drop, 1.25x shift | 0.5% partition, 2.5% top | partition 0.133%, top 0.702% (own check) | 24 (top E2) | 038d10f |
| scan chains | within 2%, under 1,500 cycles | partition 1,304 to 1,305 flops, 0.08% (12); top 1,487 to 1,488 cycles, 0.07% | 24 (top E2) | 038d10f |
| scan shift simulation, final netlists | every chain | with SDF at SS and FF: partition 4 of 4 chains, top 32 of 32 chains | 24 (top E2) | 038d10f |
| four-state reset simulation, final netlists | no unknown control output | PASS at both levels | 24 (top E2) | 038d10f |
| internal scan-enable settling | 2.0 ns at SS | 1,346 ps at SS, 883 ps at FF; column-3 hold +225.2 ps (SS) and +158.9 ps (FF) | 24 (top E2) | 038d10f |

The planned cell counts of the specification now come from synthesis of the
RTL, with a table by unit (specification, section Cell counts, made
by `scripts/unit_cells.sh`). The lanes stay at 16.

## Open items

No item is pending in `signoff/pending`: both levels end SIGNOFF PASS and
every own check passes. Still open:

- On top E2, whose tree stage padded the branches on M5's wire values with
  LVT BUFx2 delay cells, the latest core_clk pin at SS is a lockup latch,
  15.2 ps after the latest flop, and in scan shift at FF the phase-0 marker
  (399.4 ps), the APB registers (from 401.4 ps) and the earliest registers
  of column 0's partitions (402.8 ps) come before the earliest core register
  (410.8 ps; records 24 and 25). On top F, routed with the present tree
  stage, the APB registers and the marker came within 6 ps of the core
  registers' mean at SS and inside their range at SS and FF in scan shift,
  but the column clocks and the latch runs came 5 to 41 ps early at SS
  and are set by the ECO (record 25). Top F's branches have not yet been
  read on sign-off's extraction. The tree stage pads only upward in steps
  of about 22 ps, so a branch less than half a step early stays as it is
  (column 3's partitions by 10 ps, column 0's phase input by 9.9 ps), and
  the muxes' phase inputs are not set again after routing.
- At global route top E read -43.5 ps, 26 ps worse than top D, on paths
  from weight_load_valid into the weight-load port's credit counters, where
  the input delay counts from a reference register's clock pin at late
  delays and the capture clock takes early delays over the same trunk with
  no reconvergence credit (record 20). The route stage's new global route
  (record 21) read -14.8 ps on its estimate, and the routed design +6.2 ps
  on extraction. The global-route stage itself still routes without
  `-resistance_aware`, so its estimate reads long nets on lower layers than
  the route stage gives them.
- Release 1.0 is not marked: `make signoff` from an empty build folder has
  not run to its end on the present commit (about 15 hours, run record
  19).
- The bench run `core_reset_sweep` judges bank B only where the cut write
  ended with PSLVERR, which at the rated clocks is its first position
  alone: from its second position on the core has answered before the
  reset, the command may have started and been cut, and the words it
  writes are not valid (interface specification, Resets). There a LAYER
  performed again after the reset shows only in STATUS, which the run
  reads from about 166 core cycles after the reset until an uncut LAYER's
  1,114 core cycles have passed (run record 22). Its bound on a cut
  write's wait states is the most that any access without a reset took in
  the same run, which the specification states only as the usual number.
- The ECO's test for a changed net missed a net that an incremental
  global route left without its wire (record 18, design review case R).
  The ECO no longer routes incrementally: in the last pass of each round a
  full global route takes every net without wires (records 21 and 22). The
  stage `10_eco_wires` after the ECO still routes any net left without
  wires.
- Four pins stay over 320 ps on the global-route estimate of top D,
  because their nets come over the limit after the stage's last long-net
  repair; one more repair at the end of the stage mended them in a probe
  (record 17), but is not in the flow. The ECO's slew repair takes them
  after routing.
- Each detailed route of the ECO still goes over the whole block in its
  first two iterations, however few nets changed: 1 h 35 min at 8 threads
  for the 11 nets of top E2's first round (record 24). The ECO runs in two
  rounds of one pass a mode with one detailed route a round (records 22
  and 23); within a round, the nets that earlier passes changed are timed
  on placement estimates until the round's route, and a round whose
  passes change no net does not route.
- Top mutants 22 and 91 are not visible at any top port, and partition
  mutants 4 and 8 are equivalent at the partition's ports (run record 09).
  At the release bars, which count the top's bench alone, partition
  mutants 6, 95 and 101 survive as well, and the check still passes
  (record 19); the partition's own bench kills them.

## RTL freeze

The RTL was frozen at commit 6d2d36c. Four changes have been made since, each
named in its commit with the report behind it: the APB block starts a
transfer in the access phase (d60c5b0, structure check of record 07), the
tile-in data register loads every cycle (d60c5b0, setup -7.1 ps in record
07), the weight-load port's credits and beat buffer take values worked
out from registers (2ff9f8c, setup -62.8 ps at global route in record 11),
and the APB bridge's core side answers a request left over from a core
reset with an error instead of performing it, with no copy of the core
reset on the APB side (c11ad01, bench run `core_reset_sweep`, which fails
at 60 of its 144 positions on the RTL before it, record 22). The bench
passes on each.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only `SIGNOFF PASS` from it counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, SymbiYosys with Yices (for the scan-enable proof), Tcl and Python 3.

## Building and testing

The test command is

    make ci

It runs the model's self-check, proves the scan-enable launch edges
(`make proof-scan-enable`), regenerates the bench cases and compares them
with the committed ones, runs `signoff run --only lock,design,bench` at both
levels and the mutants and coverage at the top, takes the partition through
placement (which fails on an unconstrained endpoint, an unmatched constraint,
an illegal macro or an unconnected supply), runs `signoff run --early` on the
placed partition and on the top's synthesized netlist, and holds the placed
partition to its floorplan targets. It ends with a line `N passed, M failed`.

`make signoff` builds the partition to GDS and its final views, then the top
to GDS with `signoff run` on the partition beside it (6 cores). It then runs
the hand-off views (`make views`), `signoff run` on the top (whose check
`levels` reads the partition's verdict) and the scan shift simulation side
by side, and last the rest of
`make own-checks`, the project's own scripts for what sign-off does not
measure: floorplan targets,
SLVT share, hold-buffer area, chain balance and length, skew flat across the
levels, the scan-enable window, flat timing in every mode and corner, IR drop
in scan shift at 1.25 times, the four-state reset simulation, the scan shift
simulation through every chain, and `test-checks`, which shows each script
failing on a bad input. It takes hours and runs outside CI.

Other targets: `make group_bank-gds`, `make gconv_engine-gds` (and every
stage before them by name), `make cases`, `make model-test`. Every result
is built under `build/`, and a stage reruns only when the content of its
inputs changes. The layout tools run at fixed thread counts, so that a run
repeats exactly: `THREADS` 8 at both levels, `ROUTE_THREADS` 12 for the
top's detailed route and `ECO_ROUTE_THREADS` 8 for its ECO. Other counts
give other, equally valid, layouts.

Flat timing (`make flat-timing`) reads both levels' final netlists with
sign-off's parasitics, one mode and corner a session, and judges every path
between registers and macros, across and inside the levels. Paths from an
input port or to an output port are reported apart and not judged: read
flat, the port budgets' reference register falls inside a partition, and
sign-off judges the ports on the partitions' views. It also judges the slew
of every pin of both levels (record 16), since sign-off sees no limit at the
partitions' input pins.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of both levels, one module per file |
| tb/ | top-level testbench and the project's corrected fakeram models |
| model/ | bit-exact reference model and the generator of the bench cases |
| tests/cases/ | generated bench cases (generated by model/make_cases.py) |
| constraints/ | SDC by level and mode |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | run table, run records and layout pictures |
| build/LEVEL/handoff/ | hand-off views of each level from its final database, written by `make views` and never committed |
| build/LEVEL/handoff/reports/ | hand-off reports of each level, written by `make handoff-reports` |

## Hand-off views

`make views` writes the views of both levels from their final databases
into `build/group_bank/handoff/` and `build/gconv_engine/handoff/`, and `make
signoff` runs it after the GDS. `make handoff-reports` adds hold and IR-drop
reports and layout pictures in `reports/` of the same folders. Setting
`HANDOFF_BUILD` runs both on a copy of the build folder. A view that can't be
written fails the target. The functional IR report of the hand-off assumes
a toggle rate of 0.2 on every input and register output, which is heavier
than the bench workload that sign-off uses, so its figures are not the
sign-off's. Both targets ran on the signed-off top D and the partition in
run record 18 (on a folder of links to the build folder), and every view
and report was written.

| file in build/LEVEL/handoff/ | contents |
|---|---|
| LEVEL.gds | copy of the level's final GDS |
| LEVEL.lef | abstract: the partition's is the one the top was built with, the top's is written from its final database |
| LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib | timing models at SS, TT and FF from the final netlist and parasitics, under the func constraints without port drivers |
| LEVEL.v, LEVEL_pg.v | gate-level netlist without supply pins (no taps, decap or fill) and with them (every cell) |
| LEVEL_nominal.spef | parasitics from the platform's extraction rules, which hold one corner |
| LEVEL_func.sdc, LEVEL_shift.sdc, LEVEL_capture.sdc | mode constraints as read on the final database with propagated clocks |
| reports/hold_MODE_CORNER.txt | hold in func and shift at SS and FF: worst slack, endpoints in 25 ps bins, worst paths |
| reports/ir_MODE.txt, reports/ir_MODE_VDD.png, reports/ir_MODE_VSS.png | static IR drop at TT in func and shift, per rail, with a map |
| reports/placed.png, reports/routed.png | placed and routed layout |

