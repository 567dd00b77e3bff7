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

The design is not signed off. Both levels are routed to GDS and both have had
a full sign-off run. The partition's run ends SIGNOFF OPEN: one SI pin is
9.6 ps over the slew limit (run records 05 and 07). The top's run on the
database of record 07 ends SIGNOFF OPEN as well. Its misses are the lockup
latches' clock slew and pulse width, hold and setup misses of up to 44 ps,
static IR drop at the functional peak (3.63% against the top's 1.8%),
scan_out port buffers and apb_penable, which the RTL does not read. The
crossing entries have since been rewritten, and sign-off's crossing check
now passes on that database. Every miss stands in `signoff/pending`.

A third pass (record 08) built the top again with a tree for the lockup
latches, output port buffers and more setup margin in the ECO stage. Timed
on that build, setup, pulse width, output hold and port buffers were met,
but its ECO stage left 242 routing markers in the spine, so the change is
kept beside the record and the flow stays that of record 07.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| gather rate, standard shuffle | 100% | 100.00% | bench workload | 6d2d36c |
| bubbles per tile swap | at most 64 cycles | 40 | bench workload | 6d2d36c |
| gather latency, bank to staging | at most 6 cycles | 5 (RTL assertion, every run) | bench, all runs | 67c44bd |
| partition setup and hold, signed off | met in three modes | setup +5.7 ps (SS), hold +4.2 ps (FF) | 05, 07 | 5955bbc |
| top setup and hold, signed off | met in three modes | setup -7.1 ps (func, SS), hold -43.8 ps (shift, SS), pulse width -328 ps at the lockup latches | 07 | 5955bbc |
| partition utilization | 54% | 54.0% (own script), 54.4% (sign-off) | 05, 07 | 5955bbc |
| partition cells (planned) | 24,000 | 57,689 at synthesis | 05 | 6a42d75 |
| top cells (planned) | 16,000 | 31,925 at synthesis | 06 | c17dbfd |
| SLVT share | at most 28% a level | 27.2% partition, 21.4% top (own script) | 07 | 5955bbc |
| skew within core_clk and each phase | at most 100 ps | partition 23.6 to 29.4 ps; flat across the levels 175.3 ps (core_clk, SS) | 05, 07 | 5955bbc |
| hold buffers | under 10% of cell area | 1.09% partition, 3.97% top (own script) | 07 | 5955bbc |
| static IR drop, functional peak | 3% (0.75% partition, 2.25% top; sign-off's bar 1.8% at the top) | partition 0.147%; top 3.63% (VSS), 3.18% (VDD) | 05, 07 | 5955bbc |
| static IR drop, 1.25x shift | 3% (0.75% partition, 2.25% top) | partition 0.138%, top 1.555% | 05, 07 | 5955bbc |
| scan chains | within 2%, under 1,500 cycles | 1,487 to 1,488 cycles, 0.07% | 07 | 5955bbc |
| scan shift simulation, final netlists | every chain | PASS at both levels (top: 32 chains, 2,366 s) | 07 | 5955bbc |
| four-state reset simulation, final netlists | no unknown control output | PASS at both levels | 07 | 5955bbc |
| internal scan-enable settling | 2.0 ns at SS | 4,222 ps (hold at column 3 +1,437.4 ps) | 07 | 5955bbc |

The planned cell counts were missed by a factor of two: the requantizer's
eight 24 x 16-bit lanes alone take 32,758 cells. The lane count stays at 16,
as the specification requires, and sign-off's size check (1.5 times the
specification's `cells`) still holds for both levels.

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones, from
records 07 and 08: the ECO stage's detailed route stalled at 242 markers
once the lockup latches had their own tree and the ECO added 836 hold
buffers, and that must be solved before the latch tree and the port buffers
can join the flow; the latch tree itself still gives 136 ps of clock slew
against 60 ps; the functional IR drop lies at the partitions' M5 pin stripes
and needs denser M6 straps over the partitions in the power-grid stage; hold
in shift and capture at the scan inputs (-36 to -44 ps at SS) needs the
ECO's capture pass, which found the spine too congested; the internal
scan-enable network settles in 4.2 ns against 2.0 ns; flat timing across the
levels misses setup by 119 ps inside the far partitions and hold by 72 ps at
their ports, with 175 ps of flat skew. At the partition, the ECO stage's
slew repair is off: each form tried stopped in detailed routing on DRT-1231
at one untouched pin.

## RTL freeze

The RTL is frozen at commit 6d2d36c. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Two candidates
stand: the tile-in beat's partition select reaches the load registers of the
far columns in one cycle (-40.1 ps at global route in records 06 and 07, met
after routing and the ECO stage), and sign-off's structure check finds
apb_penable read by no logic (record 07).

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only `SIGNOFF PASS` from it counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default
`/opt/orfs/flow`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Tcl and Python 3.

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

`make signoff` builds the partition to GDS and its final views, then the top
to GDS, runs `signoff run` on both levels and then `make own-checks`, the
project's own scripts for what sign-off does not measure: floorplan targets,
SLVT share, hold-buffer area, chain balance and length, skew flat across the
levels, the scan-enable window, flat timing in every mode and corner, IR drop
in scan shift at 1.25 times, the four-state reset simulation, the scan shift
simulation through every chain, and `test-checks`, which shows each script
failing on a bad input. It takes hours and runs outside CI.

Other targets: `make group_bank-gds`, `make gconv_engine-gds` (and every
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
