Eighth pass: full sign-off of tops B and C, data slew by threshold-voltage swaps
================================================================================

Run on 2026-12-24. The partition is record 12's, unchanged. Two tops:

- top B, record 14's rebuild with the test_mode tree (commit 159d494), now
  through a full sign-off run with drc, coverage and mutants,
- top C, top B's ECO database with the slew swaps of the threshold-voltage
  stage, then finished (commit ed7bd4c). Two earlier forms of the slew fix
  in the ECO were stopped in detailed routing and are not in the flow.

The layout tools ran at the pinned thread counts (8, ECO route 8).

Top B: full sign-off run
------------------------

``signoff run signoff/gconv_engine.toml -j 6 --record`` on top B, 2 h 7 min
(drc 7,620 s of it):

.. code-block:: text

   PASS  slack        63 of 63 items passed, 3424 s
   PASS  clocks       18 of 18 items passed, 4077 s
   PASS  ir           2 of 2 items passed, 3661 s
   PASS  drc          3 of 3 items passed, 7620 s
   PASS  coverage     3 of 3 items passed, 3375 s
   PASS  mutants      2 of 2 items passed, 4773 s
   PASS  gatesim      22 of 22 items passed, 3785 s
   OPEN  electrical   10 of 19 items passed, 3421 s
           fail slew/func/SS: 29 pins over; worst u_weight_load_port/_06224_/Y 0.3875 ns (at most 0.32)
           fail slew/func/TT: 5 pins over; worst u_weight_load_port/place19393/A 0.3484 ns (at most 0.32)
           fail slew/func/FF: 5 pins over; worst u_weight_load_port/place19393/A 0.3326 ns (at most 0.32)
   FAIL  levels       0 of 1 items passed, 0 s
           fail group_bank: no run of its own has judged this GDS; see 'signoff help levels'
   figures: setup_slack_ns=0.007315 hold_slack_ns=0.005252 cell_area_um2=5798.8 wire_length_um=8.5579e+05
   SIGNOFF FAIL gconv_engine (not signed off): 26 passed; failed: levels; open: electrical

The 20 other groups passed. This is the first top run with drc since record
07, and the routes of this flow pass it. The levels failure is the build
folder's: it held only a copy of the partition's parasitics, not a
partition run, and the check reads that run's verdict on the same GDS. So
``make signoff`` now runs the partition's sign-off before the top's.

Data slew: the cause
--------------------

The pins over 320 ps are loads of long spine nets, and their slew at global
route was within that stage's 15% margin. The estimate leaves out the
coupling between parallel spine wires, which the extraction has
(global-route estimate on top B's ``9_groute.odb``, SS, against top B's
sign-off):

.. code-block:: text

   pin                                driver at global route   global route   sign-off SS
   u_weight_load_port/_06224_/Y       INVx1                        282.2 ps      387.5 ps
   u_weight_load_port/place19393/A    BUFx5                        268.5 ps      380.8 ps
   u_weight_load_port/_11248_/A       BUFx5                        268.2 ps      380.2 ps
   u_weight_load_port/_10335_/A1      BUFx5                        265.5 ps      375.4 ps
   u_weight_load_port/place19997/A    BUFx6f                       208.9 ps      362.5 ps
   u_weight_load_port/_06243_/Y       INVx1                        279.9 ps      359.5 ps
   place19279/Y                       BUFx2                        277.5 ps      356.3 ps

The three north-edge inputs (hold28093/A on tile_in_data[2], hold28237/A
on weight_load_data[26], and weight_load_data[62]) cross the upper-row
partition to the spine, 124 um with no row to stand a buffer in. In the
ECO's extraction tile_in_data[2] carries 33.2 fF, of which 13.6 and 13.8 fF
couple to two neighbouring nets over the partition, against 14.1 fF for
tile_in_data[3].

Data slew: three tries on the routed database
---------------------------------------------

1. The ECO's functional pass ran repair_design on its own extraction (310 ps
   limit) and gave the north-edge inputs a spacing rule of three times the
   minimum on M6 and M7 (commit eedcac1). repair_design inserted 143 buffers
   in 99 nets and resized 4 cells. The detailed route left 5,814 violations
   after its first pass and 3,432 halfway through its second, against 126
   and 50 for top B's ECO. It was stopped.
2. The same without the spacing rule: 146 buffers in 102 nets, 4 resized,
   and 5,311 violations after the first pass. So the buffers stall the
   router, not the spacing rule. Each new buffer splits a long spine net,
   and both halves are routed again across the crowded spine. It was
   stopped, and both forms were withdrawn from the ECO (its script is again
   that of record 14).
3. The threshold-voltage stage swaps each cell that drives a pin over
   310 ps to LVT, then SLVT, on the ECO's extraction (commit ed7bd4c). A
   swap keeps footprint and wires, so nothing is routed again:

.. code-block:: text

   routed: slow setup 7.9 hold 33.6, fast setup 193.6 hold 6.1
   slew round 1: 126 pins over 310 ps
   slew round 1: 93 drivers swapped
   slew round 2: 87 pins over 310 ps
   slew round 2: 64 drivers swapped
   slew: 82 pins over 310 ps after the swaps
   (6 of its 15 "left" lines)
     left: hold27889/A (a port drives it)
     left: hold28093/A (a port drives it)
     left: hold28237/A (a port drives it)
     left: u_bank6/read_address[4] (BUFx16f_ASAP7_75t_SL drives it)
     left: u_gather_crossbar/place23003/A (group_bank drives it)
     left: u_weight_load_port/_07929_/Y (AO21x1_ASAP7_75t_SL drives it)
   after the slew swaps: slow setup 7.9 hold 33.6, fast setup 193.6 hold 6.1
   93 swaps made, every net keeps its wires

So the faster flavour takes a third of the pins under 310 ps on the flow's
extraction. Of the 82 left, 15 have a driver that can't be swapped (a port,
a partition pin or a cell already SLVT), and the others stay over with the
SLVT driver of round 2, so their slew is set by the wire more than by the
driver.

Top C: sign-off
---------------

``make signoff`` ran on a fresh clone of commit ed7bd4c whose build folder
was top C's (so no stage was rebuilt). Its partition run stopped at once:
the build folder held a hand-copied parasitics folder that signoff had not
written (``SIGNOFF ERROR ... give another --out``). That folder was removed
and the partition's run started again by hand, while the top's run was
already going. The partition ends SIGNOFF PASS (27 passed, setup +12.4 ps,
hold +4.1 ps, drc 6,570 s), as in record 12. The top, 2 h 8 min at -j 6:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1967 s
   PASS  clocks       18 of 18 items passed, 3285 s
   PASS  ir           2 of 2 items passed, 3926 s
   PASS  drc          3 of 3 items passed, 7621 s
   OPEN  electrical   10 of 19 items passed, 1966 s
           fail slew/func/SS: 14 pins over; worst u_weight_load_port/place19393/A 0.3517 ns (at most 0.32)
           fail slew/func/TT: 5 pins over; worst u_weight_load_port/place19393/A 0.3339 ns (at most 0.32)
           fail slew/func/FF: 2 pins over; worst u_weight_load_port/place19393/A 0.3252 ns (at most 0.32)
   FAIL  levels       0 of 1 items passed, 0 s
           fail group_bank: no run of its own has judged this GDS; see 'signoff help levels'
   figures: setup_slack_ns=0.007315 hold_slack_ns=0.005252 power_mw=31.509 cell_area_um2=5798.8
   SIGNOFF FAIL gconv_engine (not signed off): 26 passed; failed: levels; open: electrical

The same pins fail in shift and capture. The 14 at SS: four loads of one
BUFx5 net and one BUFx6f net in the weight-load port, six AO21x1 nets
(already SLVT), one net from a partition pin (u_gather_crossbar/place23358)
and two north-edge inputs (tile_in_data[2] at 347.3 ps, weight_load_data[26]
at 329.1 ps). The check ``levels`` reads the partition's verdict when the
top's run starts; that run had not ended then. Run alone afterwards
(``--only levels``, its own ``--out``), it passes:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 10 s

So ``make signoff`` now runs the partition's sign-off before the top's
(commit 78667a0). The top's power (31.5 mW) and IR drop (0.73% on VDD) in
this run count no partition power for the same reason; record 14's top A,
with the partition's run in place, read 355.1 mW and 1.84%. Setup, hold
and drc are the same as top B's: the swaps touched no path that limits.

The layout picture is ``gconv_engine/final.png``, drawn from top C's final
database. The swaps change no shape, so it is also top B's.

Own checks on top C
-------------------

.. code-block:: text

   PASS flat timing func slow: register paths setup WNS 0.012, hold WNS 0.024 ns
   PASS flat timing func fast: register paths setup WNS 0.232, hold WNS 0.007 ns
   PASS flat timing shift slow: register paths setup WNS 0.875, hold WNS 0.005 ns
   PASS flat timing shift fast: register paths setup WNS 1.001, hold WNS 0.007 ns
   PASS flat timing capture slow: register paths setup WNS 0.875, hold WNS 0.005 ns
   PASS flat timing capture fast: register paths setup WNS 1.001, hold WNS 0.007 ns
   PASS gconv_engine skew func slow: worst skew 57.7 ps (core_clk), limit 100 ps
   PASS gconv_engine skew func fast: worst skew 64.4 ps (core_clk), limit 100 ps
   PASS gconv_engine skew shift slow: worst skew 96.3 ps (scan_ph0), limit 100 ps
   PASS gconv_engine skew shift fast: worst skew 63.0 ps (scan_ph0), limit 100 ps
   PASS scan enable slow: settles in 1196 ps (limit 2000 ps at the slow corner)
   PASS scan enable fast: settles in 794 ps (limit 2000 ps at the slow corner)
   hold at column 3: worst slack 124.6 ps (SS), 79.2 ps (FF), 10438 SE pins
   PASS gconv_engine SLVT share 20.7% (8813 of 42517 standard cells), limit 28%
   PASS gconv_engine hold buffers 2.98% of cell area (2372 buffers), limit under 10%
   PASS gconv_engine scan chains: 32 chains of 1487 to 1488 flops, balance 0.07%
   PASS group_bank skew: 22.6 to 29.4 ps in func and shift at SS and FF
   PASS gconv_engine shift IR drop: worst 0.854% (5.975 mV, VSS) at 1.25x shift power, limit 2.50%
   PASS group_bank shift IR drop: worst 0.133% (0.933 mV, VSS) at 1.25x shift power, limit 0.50%
   four-state group_bank final: PASS (12 s)
   four-state gconv_engine final: PASS (146 s)

Flat timing, flat skew and the scan-enable window all pass, so the pending
rows flat_timing and flat_skew come out. scan_ph0 at SS is 3.7 ps inside
the limit, and its latest register is still the phase-0 marker (776.8 ps,
against 680.5 ps for the earliest).

The scan shift simulation of the top on top C's netlists first failed at
once: top C's build folder had no ``gconv_engine/reports/scan_chains.txt``,
the chain list of the stitch stage, since that folder was copied from a
build that had started at the tree stage. The list was taken from record
13's build, whose stitch database is byte for byte top C's (the same MD5
and the same stage stamp), and the top's simulation was started again at
SS and FF. The partition's passed:

.. code-block:: text

   scan shift group_bank (SS): PASS, 4 of 4 chains (compile 25 s, simulation 421 s)
   scan shift group_bank (FF): PASS, 4 of 4 chains (compile 22 s, simulation 449 s)

The top, both corners side by side (``scripts/scan_shift_corners.sh``), on
top C's final netlists with their SDF:

.. code-block:: text

   scan shift gconv_engine (SS): PASS, 32 of 32 chains (compile 93 s, simulation 4941 s)
   scan shift gconv_engine (FF): PASS, 32 of 32 chains (compile 87 s, simulation 5064 s)
   longest chain 1488 shift cycles for a full load (target under 1,500); lengths 1487 to 1488

Each corner took about 85 minutes of wall clock, with the two side by side
and sign-off running beside them.

Hand-off views and reports
--------------------------

``make views`` wrote the 11 views of each level from the final databases
(top: Liberty at SS, TT and FF in 51 to 60 s each, SDC per mode in 45 s).
``make handoff-reports-gconv_engine``, excerpts:

.. code-block:: text

   hold, func, FF:   worst slack 6.1 ps, 14430 endpoints, 0 below zero
   hold, shift, SS:  worst slack 5.3 ps, 20303 endpoints, 0 below zero
   IR, func, TT, 0.2 toggle on every input and register output, 650.3 mW:
     VDD 24.0 mV 3.43% at u_bank0/VDD, VSS 24.9 mV 3.56% at u_bank7/VSS
   IR, shift, TT, 0.5 toggle at scan_ph0, 125.1 mW:
     VDD 4.6 mV 0.66%, VSS 4.8 mV 0.68%

The functional figure assumes far more activity than sign-off's bench
workload (355.1 mW in record 14), so it is not the sign-off figure; its map
(``gconv_engine/15_ir_func_VSS.png``) puts the drop on the row where each
partition's current enters its M5 pins. The shift map is
``gconv_engine/15_ir_shift_VSS.png``.


What was not run
----------------

- No full top run was made after the partition's, so top C has no run
  whose only open item is data slew. Its figures above are from the run
  that failed levels, and levels alone passes.
- The ``make signoff`` run above ended with exit status 1 after 3 h 36 min.
  It failed on the partition's first sign-off attempt (the hand-copied
  folder), on the top's scan simulation (the missing chain list, both run
  again by hand above) and on the top's levels. Every own check in it
  passed: floorplan, SLVT, hold buffers, chains and skew at both levels,
  the scan-enable window, flat timing in every mode and corner, shift IR at
  both levels, the four-state simulation, the scan-enable launch proof, and
  test-checks (each check seen to fail on its bad input). The run started
  from top C's build folder, not from an empty one, so it rebuilt no stage.
- The spacing rule for the north-edge inputs was not tried before global
  routing, where the router plans for it.

Next
----

- Rebuild the top from global route with a spacing rule for the north-edge
  inputs and the long spine buses, and a slew margin that covers the
  coupling (about 40% on this record's table), judged at global route.
- Run ``make signoff`` from an empty build folder, both levels in turn.
