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

The design is not signed off. The partition (`group_bank`) ends SIGNOFF PASS,
run again in record 15 on its database of record 12. The top (`gconv_engine`,
record 15, top C) passes every sign-off check but one: it meets setup and
hold in every mode and corner (+7.3 ps, +5.3 ps), and passes drc, clocks, IR
drop, coverage and mutants. It is left open on data slew, 14 pins over 320 ps
at SS, each on a long spine net or a north-edge input (29 on top B before
the threshold-voltage swaps). Its full run reported FAIL on the check
`levels` as well, because it started before the partition's run had ended;
`levels` alone, run after it, passes, and `make signoff` now runs the levels
in turn. Flat setup and hold in every mode and corner, flat skew, the
scan-enable window and the scan shift simulation of both levels at SS and FF
pass, as did every other own check in that record's `make signoff` run. The
own flat-timing check has since (record 16) judged slew on every pin of both
levels read flat, and it fails on top C: 61 pins inside the partitions,
behind long top nets into their inputs, are over 320 ps (up to 3.0 ns),
where neither level's sign-off looks. Every sign-off miss stands in
`signoff/pending`.

Run record 16 moved the data-slew fix to global route (a second repair of
the long nets on an estimate with the wire capacitance at 1.5 times, a
spacing rule for the north-edge inputs at the route stage) and added a
design-wide slew limit that covers the partitions' input pins. That top (D),
rebuilt from top C's tree database, routed with no violation, and on the
flow's own extraction of the routed database 6 pins were over 310 ps,
against 126 on top B's. Its ECO stopped in its third pass (record 17): the
resizer cannot undo a change that touches the north-edge inputs' spacing
rule (ODB-0445). The ECO now takes the rule off its nets for the repairs
and gives it back before the reroute, and its functional pass repairs the
nets still over the limit after routing (three nets on top D). Run again
so, the functional pass left no pin over 310 ps on the next pass's
extraction, read in shift mode at SS. Each ECO pass routes the whole
block again, about an hour on top D. The ECO was stopped at the start of
the detailed route of its shift pass at FF (three hold buffers), so top D
still has no final database and no sign-off run.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| gather rate, standard shuffle | 100% | 100.00% | bench workload | 2ff9f8c |
| bubbles per tile swap | at most 64 cycles | 40 | bench workload | 2ff9f8c |
| gather latency, bank to staging | at most 6 cycles | 5 (RTL assertion, every run) | bench, all runs | 67c44bd |
| partition setup and hold, signed off | met in three modes | setup +12.4 ps (func, SS), hold +4.1 ps (FF), SIGNOFF PASS | 11 | 97842eb |
| top setup and hold, signed off | met in three modes | setup +7.3 ps, hold +5.3 ps, worst mode and corner; every other sign-off check passes but data slew (electrical) | 15 (top C) | ed7bd4c |
| top timing at global route (flow's own) | met | setup -17.6 ps (func, SS) after the test-mode repairs' guard (top B: -29.5 ps); hold +14.9 ps (worst of the three modes, FF), no overflow | 16 (top D) | 89cb87d |
| top timing after detailed route (flow's own extraction) | met | top B: setup -5.5 ps before the ECO, +7.9 ps after it (SS), hold +6.1 ps (FF), 14; top D: setup -16.8 ps and hold -8.3 ps before the ECO, +10.0 ps and +5.4 ps after its first pass's repairs, 6 pins over 310 ps (top B: 126), and none after the ECO's functional pass with the slew repair (shift pass's extraction at SS); top D's ECO did not finish | 14 (top B), 16 and 17 (top D) | 159d494, 89cb87d, 932f033 |
| partition die area | at most 21,700 um2 | 21,608.6 um2 | 11 | 97842eb |
| partition utilization | 54% | 53.9% (sign-off) | 11 | 97842eb |
| partition cells | 57,689 (specification, by unit) | 57,689 at synthesis | synthesis (scripts/unit_cells.sh) | 7a78053 |
| top cells | 31,564 (specification, by unit) | 31,564 at synthesis | synthesis (scripts/unit_cells.sh) | 7a78053 |
| SLVT share | at most 28% a level | 27.3% partition (12), 20.7% top | 15 (top C) | ed7bd4c |
| skew within core_clk and each phase | at most 100 ps | partition 22.6 to 29.4 ps (12); flat across the levels: core_clk 57.7 ps (SS) and 64.4 ps (FF), scan_ph0 96.3 ps (SS) and 63.0 ps (FF), phases 1 to 3 at most 29.6 ps | 15 (top C) | ed7bd4c |
| hold buffers | under 10% of cell area | 1.01% partition (12), 2.98% top | 15 (top C) | ed7bd4c |
| static IR drop, functional peak | 0.4% partition, 2.0% top | partition 0.121% (12), top 1.84% (VSS) and 1.78% (VDD) | 14 (top A) | 7d0ca57 |
| static IR drop, 1.25x shift | 0.5% partition, 2.5% top | partition 0.133%, top 0.854% | 15 (top C) | ed7bd4c |
| scan chains | within 2%, under 1,500 cycles | partition 1,304 to 1,305 flops, 0.08% (12); top 1,487 to 1,488 cycles, 0.07% | 15 (top C) | ed7bd4c |
| scan shift simulation, final netlists | every chain | with SDF at SS and FF: partition 4 of 4 chains, top 32 of 32 chains | 15 (top C) | ed7bd4c |
| four-state reset simulation, final netlists | no unknown control output | PASS at both levels | 15 (top C) | ed7bd4c |
| internal scan-enable settling | 2.0 ns at SS | 1,196 ps at SS, 794 ps at FF; column-3 hold +124.6 ps (SS) and +79.2 ps (FF) | 15 (top C) | ed7bd4c |

The planned cell counts of the specification now come from synthesis of the
frozen RTL, with a table by unit (specification, section Cell counts, made
by `scripts/unit_cells.sh`). The lanes stay at 16.

## Open items

The main ones, each in `signoff/pending` with its figure:

- Data slew at the top (record 15, top C): 14 pins over 320 ps at SS, 5 at
  TT and 2 at FF (worst 351.7 ps). They are loads of long spine nets whose
  drivers are already SLVT, one net from a partition pin, and two
  north-edge inputs that cross the upper-row partition packed beside their
  neighbours. The global-route estimate leaves out that coupling (282 ps
  there, 388 ps at sign-off on one net). Buffering the nets in the ECO
  stalled its detailed route. Record 16 moved the fix to global route: a
  second repair of the long nets on an estimate with 1.5 times the wire
  capacitance (within 2.5% of sign-off on the worst spine pins) and a
  spacing rule for the north-edge inputs at the route stage. On top D's
  global route the worst spine pins read 76 ps (268 ps on top C's) and
  setup is -17.6 ps before detailed routing (top B: -29.5 ps). Routed,
  the flow's extraction put 6 pins over 310 ps (126 on top B), 2 of them
  on one weight-load net at 394.9 ps. The ECO's functional pass now
  repairs those nets, and left none over 310 ps in shift mode at SS
  (record 17). Four pins
  stay over 320 ps at global route because their nets come over the limit
  after the stage's last long-net repair; one more long-net repair at the
  end of the stage mended them in a probe (record 17), but is not in the
  flow, since it would redo top D's route. Top D has not been finished or
  signed off.
- Each ECO pass on top D routes the whole block again (about an hour, 8
  threads), and the ECO has up to five passes (record 17). Each pass is
  now a make target of its own, so a stopped run resumes at its pass.
- Slew across the levels (record 16): read flat, 61 cell pins inside the
  partitions are over 320 ps on top C, each behind a partition input that a
  long top net drives (gather_data 25, scan_in 15, load_data 10,
  read_address 8, others 3; worst 2,998 ps behind u_bank7's scan_in[2]).
  The own flat-timing check fails on it. The top's repairs now carry a
  design-wide 320 ps limit that covers those pins; no top built with it has
  been finished yet.
- The top's last full run failed the check `levels` only because it started
  before the partition's run had ended; `levels` alone passes afterwards,
  and `make signoff` now runs the levels in turn. No full top run has yet
  been made in that order.
- Release 1.0 is not marked: the design is not signed off, and `make
  signoff` from an empty build folder (both levels from synthesis) has not
  been run.
- Top mutants 22 and 91 are not visible at any top port, and partition
  mutants 4 and 8 are equivalent at the partition's ports (run record 09).

## RTL freeze

The RTL was frozen at commit 6d2d36c. Three changes have been made since, each
named in its commit with the report behind it: the APB block starts a
transfer in the access phase (d60c5b0, structure check of record 07), the
tile-in data register loads every cycle (d60c5b0, setup -7.1 ps in record
07), and the weight-load port's credits and beat buffer take values worked
out from registers (2ff9f8c, setup -62.8 ps at global route in record 11).
The bench passes on each.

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
to GDS. It then runs the hand-off views (`make views`), `signoff run` on the
partition and then on the top (whose check `levels` reads the partition's
verdict), and the scan shift simulation side by side, and last the rest of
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
sign-off's. Neither target has yet run on a signed-off top.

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

