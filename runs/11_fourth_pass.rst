Fourth pass: partition signed off, top rebuilt to global route
==============================================================

Run on 2026-12-23. The partition was rebuilt from its chain stage at commit
0ccc0a8 (views rewritten at 97842eb) and signed off. The top was rebuilt from
synthesis at commit 2ff9f8c with the flow of 7c67593. Its global route
passed the routing gate, and detailed routing was still running when this
record was written. It routed without violations, and its ECO stage was
running when the pass ended, so the top has no sign-off run in this pass.

Partition
---------

Three changes went into the partition.

- Chains by strip. Each chain takes a vertical strip with a quarter of the
  flops, climbs its west half and comes down its east half, and a windowed
  2-opt pass on squared link length closes the gaps around the banks. The
  longest flop-to-flop link fell from 74 um to 21.3 um, which removes the SI
  pin of record 07 (329.6 ps against 320 ps).
- A scan-enable tree. repair_design had buffered scan_en as one chain of
  about 40 slew buffers, which reached the last SE pin 1.8 ns after the pin.
  ``flow/fanout_tree.tcl`` builds a tree of equal depth instead (327 buffers,
  5 levels, 377 ps from the pin at placement). Shift and capture no longer
  hold scan_en by case analysis. It has 900 ps of the 2.0 ns window from its
  pin, so the partition's own sign-off times the network.
- Views with their wires. The views were written after ``extract_parasitics``
  in the same session, which leaves the timer without wires. The slow view
  gave the tree 109.5 to 130.1 ps of insertion, and 151.2 to 191.8 ps once
  the extraction is written out and read back. test_mode's pin load went from
  5.0 fF to 18.6 fF. The flat analysis below found this.

The first sign-off run failed on ``record`` alone, since the run table still
held record 07's figures. The run with ``--record`` then ended:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS group_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========================================  ===========  ===========
partition figure                          record 07    this pass
========================================  ===========  ===========
setup, func SS                            +5.7 ps      +12.4 ps
hold, FF (every mode)                     +4.2 ps      +4.1 ps
setup, shift SS (scan_en timed now)       \-           +370.9 ps
slew pins over 320 ps                     1            0
static IR drop, functional peak           0.147%       0.121%
cell area                                 7,832 um2    7,712 um2
die area (goal at most 21,700 um2)        21,608.6     21,608.6
verdict                                   OPEN         PASS
========================================  ===========  ===========

The own checks on this database: floorplan 30 of 30, SLVT share 27.3%,
hold buffers 1.01% of cell area, chains of 1,304 to 1,305 flops (balance
0.08%), skew 22.6 to 29.4 ps, shift IR at 1.25x 0.133% against 0.5%. All
pass.

Flat timing of record 07
------------------------

The flat misses of record 07 were traced on its netlists and SPEF, each path
compared stage by stage with the partition alone. None of them came from
the flat scripts.

=====================================  ==================  =====================================
miss                                   flat figure         cause
=====================================  ==================  =====================================
func setup, u_bank6 sequencer to       -119.4 ps SS        3.07 ns slew on the partitions'
weight bank ce_in                                          test_mode, merged into a data gate
func hold, swap control into           -69.6 ps SS,        partition clock tree 202 ps flat,
partition 1's layer registers          -19.8 ps FF         119.8 ps in the view
skew, core_clk and scan_ph0            175.3 / 175.2 SS    the same, plus the column trunks
=====================================  ==================  =====================================

.. code-block:: text

   partition alone, SS
     6    5.18   96.46   73.37  868.63 v _1887_/Y (NOR2x1_ASAP7_75t_R)
   flat, SS
     6    5.18  758.84   73.37 1287.42 v u_bank6/_1887_/Y (NOR2x1_ASAP7_75t_R)

``_1887_`` is NOR2 of sequencer_read and test_mode. test_mode is held at 0
in func, but OpenSTA still takes that input's slew into the gate's output
slew. The top's ECO drove test_mode into seven partitions from one BUFx4,
because the views showed 5 fF a pin. With the corrected views the top's
repair sees 18.6 fF a pin. The partitions' tree ran 79 ps later flat than the
view said, which the top's tree then failed to match. The tree stage now
matches the view's late insertion, and the ECO's functional pass balances
the columns again on extracted wires (``flow/gconv_engine/column_balance.tcl``).
On record 07's ECO database with the corrected views that pass would take
out 6, 3, 3 and 1 delay cells and bring the columns from +109.5, +66.4,
+54.0 and +28.2 ps to within 9.1 ps. ``flat_timing.tcl`` now keeps the
partition's 10% derate on the fakerams, which changes none of the figures.
The SS, TT and FF SPEF files that sign-off writes are one extraction under
three names, so the flat checks vary cells with the corner but not wires.

Top
---

The top went in with the RTL changes of d60c5b0 and 2ff9f8c (access-phase
APB, and tile_in_valid and weight_load_valid selecting between values from
registers), and with these flow changes:

- Hold is repaired in every mode before routing. After the tree and again on
  global-route parasitics, one session a mode repairs shift, then capture,
  then func with setup guarded and the routing gate (``mode_repair.tcl``,
  15 ps of hold margin at both corners). The ECO stage runs one pass a mode.
- The internal scan enable is free in shift and capture and gets a tree of
  1,034 buffers in 7 levels.
- Every lockup latch has its own run of BUFx8 from its column's trunk, padded
  on its own. After the tree the latches arrive at 662 to 712 ps against 667
  to 676 ps for the core registers of their columns (706 ps of slew from one
  BUFx4 in record 07).
- Leaf padding no longer overshoots. Core registers now lie between 657 and
  693 ps in every column, against 637 to 705 ps for the leaves in record 07.
- The 32 scan outputs and scan_phase0 have port buffers.
- Over the partitions the M6 straps come every 2.7 um in the macro grid, and
  the bump rows keep half a 16 um pad inside the core.

Three runs of the top stopped and were started again in this pass:

- The tree stage had balanced to the views without wires (above). It was
  stopped at the tree, and the top started again from placement with the
  new views.
- The global-route gate rejected the database at -62.8 ps. Two causes were
  read from the paths. weight_load_valid reached the credit adders and the
  beat buffer's enables (fixed in RTL at 2ff9f8c). The repair sessions also
  read their SDC before any parasitics, and at_mean_arrival then chose as
  reference a register 56 ps after the mean (729.9 ps against 674.4 ps on
  the global-route estimate). They now read it again once the parasitics
  exist.
- The capture session at the tree stage ran 30 minutes in
  ``Search::findFilteredArrivals``, inside a ``find_timing_paths -from`` a
  scan input. That padding step had never found work, and it was removed.

Global route of the last run:

======================================  ==============  ==============  ==============
session (ps, before / after repair)     setup SS        hold SS         hold FF
======================================  ==============  ==============  ==============
shift                                   +860.4          +36.2 / +36.4   -5.3 / +14.6
capture                                 +860.4          +19.2 / +34.8   +2.3 / +12.4
func, with the routing gate             -22.0 / -27.5   +36.8           +13.9 / +14.3
======================================  ==============  ==============  ==============

Global route has no overflow on any layer (M2 20.9%, M3 11.1%, M4 15.8%,
M5 2.2%, M6 4.5%, M7 1.6% of the whole die's resource), and the picture
(``runs/gconv_engine/9_groute.png``) shows the cells packed at the spine's
west end, where the APB, control and tile-in logic sit.

Hold-buffer area misses its limit on this database:

.. code-block:: text

   FAIL gconv_engine hold buffers 11.63% of cell area (9987 buffers, 728.2 of 6261.0 um2; taps, fill, decap and macros left out), limit under 10%, build/gconv_engine/9_groute.odb

7,395 of the buffers came from the capture session at the tree stage, which
started from -160.6 ps at SS. With the internal scan enable free, the timer
launches it from the retiming register at every test_clk edge and checks
hold at every SE pin against the phase edge at the same time. The register
loads only at count 3, though, and in capture no phase pulses at a count-3
edge, so those hold checks have no real launch behind them. Only column 3 in
shift has a real same-edge check. The next pass must constrain this with a
proof, or clock the retiming so that the timer sees the real launch, before
the top's tree stage runs again.

Detailed route and the ECO's first pass
---------------------------------------

Detailed routing ended with no violation and no antenna violation. The
ECO's functional pass then read the routed database on its own extraction
and balanced the column clocks:

.. code-block:: text

   routed: setup WNS -33.3 ps, TNS -70.2 ps, hold WNS 6.5 ps, 223 pins over 310 ps
   column 0: partition pins plus view 42.2 ps from the core registers (616.5 ps), -2 delay cells of 19.2 ps
   column 1: partition pins plus view 51.8 ps from the core registers (598.3 ps), -3 delay cells of 19.7 ps

Columns 2 and 3 were within 7 ps. Its repairs and detailed route, and the
shift and capture passes after it, were still running when this record was
written.

What was not run
----------------

The top's ECO passes, GDS and sign-off did not finish in this pass. No own check of the top other than the hold-buffer area and SLVT share
(17.6%, pass) ran on the new database. The IR drop of the new grid, the
latch clock slew, flat skew and flat timing, and the scan-enable window are
therefore unmeasured for the new top. The ECO's column balancing has run on
record 07's database without routing only.
