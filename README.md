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

The design is not signed off. Both levels are placed at full size. The
partition is routed to GDS and its full sign-off run ends SIGNOFF FAIL on the
items in `signoff/pending` (four hold misses of up to 5.3 ps, slew on scan
links, scan_out buffers, the rtl check, power and IR not run). The top has its
scan chains and clock tree and stopped at global route with setup at -77.4 ps.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| gather rate, standard shuffle | 100% | 100.00% | bench workload | 67c44bd |
| bubbles per tile swap | at most 64 cycles | 39 | bench workload | 67c44bd |
| gather latency, bank to staging | at most 6 cycles | 5 (RTL assertion, every run) | bench, all runs | 67c44bd |
| partition setup at SS, placed | WNS no worse than -47 ps at placement | +0.3 ps (ideal clocks) | 02 | 6171158 |
| top setup at SS, placed | WNS no worse than -47 ps at placement | -0.87 ps (ideal clocks) | 04 | c2bec2a |
| crossbar traversal from partition 7 | meets 943 ps | +97.5 ps slack | 04 | c2bec2a |
| partition utilization | 54% | 53.8% | 02 | 6171158 |
| partition cells (planned) | 24,000 | 57,847 at synthesis | 01 | 6171158 |
| top cells (planned) | 16,000 | 31,753 at synthesis | 04 | c2bec2a |
| SLVT share | at most 28% a level | 25.2% partition, 22.7% top (placed) | 02, 04 | c2bec2a |
| setup and hold in three modes, signed off | met | partition: setup +7.7 ps, hold -5.3 ps at FF; top: not routed | partition sign-off run | 78dd7af |
| skew within core_clk and each phase | at most 100 ps | partition 31 ps (SS); flat across levels not run on final netlists | partition clock tree | 78dd7af |
| hold buffers | under 10% of cell area | 1.01% partition, 2.59% top (own script) | clock tree | 78dd7af |
| static IR drop | 3% at 1.25x peak | not run yet | | |
| scan chains | within 2%, under 1,500 cycles | 1,482 to 1,483 cycles, 0.07%; shift simulation passes on both stitched netlists | stitch | 78dd7af |

The planned cell counts were missed by a factor of two: the requantizer's
eight 24 x 16-bit lanes alone take 32,758 cells. The lane count stays at 16,
as the specification requires, and sign-off's size check (1.5 times the
specification's `cells`) still holds for both levels.

## Open items

Every miss stands in `signoff/pending` or `tb/pending` with its figure. In
short: the clock trees, routing, GDS and the full sign-off of both levels,
the scan stitching and the scan shift simulation, the project's own scripts
for skew, hold-buffer area, IR drop in shift, flat timing and the scan-enable
window, and the second review's case of the scan-enable hold race (planned
as a timing script).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only `SIGNOFF PASS` from it counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout and Python 3.

## Building and testing

The test command is

    make ci

It runs the model's self-check, regenerates the bench cases and compares them
with the committed ones, runs `signoff run --only lock,design,bench` at both
levels and the mutants and coverage at the top, takes the partition through
placement (which fails on an unconstrained endpoint, an unmatched constraint,
an illegal macro or an unconnected supply), runs `signoff run --early` on the
placed partition and on the top's synthesized netlist, and holds the placed
partition to its floorplan targets. It ends with a line `N passed, M failed`.

Other targets: `make group_bank-place`, `make gconv_engine-place` (and every
stage before them by name), `make cases`, `make model-test`. Every result
is built under `build/`, and a stage reruns only when the content of its
inputs changes.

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
