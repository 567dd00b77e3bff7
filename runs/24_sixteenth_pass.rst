Sixteenth pass: the phase-0 branches set after routing (top E2)
===============================================================

Run on 2026-12-27 on the machine and build folder of record 23. Top E
missed the skew limit in scan shift at SS (record 23): scan_ph0 spread
146.0 ps against 100 ps, because the phase-0 marker register and the APB
registers arrived 80 ps and 38 ps after the latest core register. The
tree stage pads both branches to the core tree's depth on placement
estimates. We now measure them again in the ECO's first functional pass,
on the route stage's extraction, and move both onto the core registers'
mean with BUFx2 delay cells (``flow/gconv_engine/phase0_balance.tcl``,
commits 3c590da and 038d10f). Every stage up to the route stage was up to
date by the content of its inputs and did not run again, so top E2 is
top E's routed database of record 22 taken through the changed ECO.

The estimate and the routed tree
--------------------------------

The tree stage's log and the routed top differ mostly in the core tree.
At the tree stage (func, SS, placement estimate, ``logs/8_cts.log``) the
5,779 core registers came at a mean of 690.2 ps and the APB registers at
615.3 ps. On top E's final database of record 23 with the ECO's
extraction, a scratch session in func read 614.6 ps and 587.6 ps (its
scan_ph0 figures, which match the functional pass's below within 0.3 ps,
less each mux's phase lead of 108.6 and 187.4 ps). The core registers came
76 ps earlier than their estimate and the APB registers only 28 ps, so
the branches that had been matched to the core tree on the estimate were
late. The ECO makes the same correction on the column clocks
(``flow/gconv_engine/column_balance.tcl``).

The ECO's first round
---------------------

The first start of the chain stopped in the functional pass on the name of
a net that the removal of the delay cells had destroyed (commit 038d10f
mends it). The run below is the second start. The functional pass
(``reports/eco.txt``) maps each register behind a mux onto scan_ph0 by the
phase input's lead over the functional input:

.. code-block:: text

   scan_ph0 core registers: 5783, mean 722.9 ps, 676.0 to 741.5 ps
   scan_ph0 apb: mean 775.0 ps, 770.9 to 780.2 ps, +52.0 ps from the core registers' mean, 23 delay cells
   scan_ph0 marker: mean 819.8 ps, 819.8 to 819.8 ps, +96.9 ps from the core registers' mean, 34 delay cells
   scan_ph0 apb: -3 delay cells of 19.7 ps
   scan_ph0 marker: -5 delay cells of 19.6 ps
   after the phase-0 delay cells: setup WNS 6.2 ps, hold WNS -3.9 ps

It then took the same column cells out as in record 22 and repaired hold
to setup +11.9 ps and hold +5.7 ps on its estimate. The shift pass at SS
reported the branches as they are, on the extraction with the changed nets
estimated: core registers 673.8 to 739.3 ps, APB -8.3 ps and the marker
-4.1 ps from the core mean. Neither shift pass nor the capture passes
changed a net, where in record 23 the shift pass at SS changed 172 nets
for hold. The round's last pass routed the 11 nets without wires, over the
whole die as before:

.. code-block:: text

   iteration   violations after it   time
   0                  99             47 min 55 s
   1                  70             44 min 42 s
   2                  70                    51 s
   3                   2                    55 s
   4                   2                     4 s
   5                   0                    28 s
   wire 841,114 um, 449,667 vias; after the detailed route: 0 nets without wires

The second round
----------------

Every pass read the first round's extraction, found its mode met and
passed the database on unchanged, so there was no second route. Its shift
passes give the branches on that extraction:

.. code-block:: text

   pass          core registers         APB registers          marker
   shift, SS     673.8 to 739.4 ps      710.1 to 719.4 ps      715.3 ps
   shift, FF     410.8 to 458.1 ps      401.4 to 409.7 ps      399.4 ps

``10_eco_wires`` found no net without wires. The threshold-voltage stage
read slow setup +8.0 ps and hold +24.9 ps, fast setup +200.8 ps and hold
+4.5 ps in func, with no pin over 310 ps, and made no swap. Finish and
GDS followed (14:24). The top's ``final.odb`` has the MD5 sum
1b7b6cf92a9d03b827d0d513cedf66b9. The chain from the functional pass to
GDS took 1 h 57 min.

Sign-off
--------

``make -k -j 4 views signoff-run-gconv_engine scan-shift
SIGNOFF_TOP_AFTER=`` ran the top's sign-off (``-j 8 --record``) from 14:26
to 16:13 on the files of commit 038d10f, beside the hand-off views and the
scan shift simulation:

.. code-block:: text

   PASS  crossings    13 of 13 items passed, 2271 s
   PASS  lvs          7 of 7 items passed, 2515 s
   PASS  slack        63 of 63 items passed, 3464 s
   PASS  bench        17 of 17 items passed, 3603 s
   PASS  ir           2 of 2 items passed, 4060 s
   PASS  routing      6 of 6 items passed, 4357 s
   PASS  mutants      2 of 2 items passed, 4764 s
   PASS  drc          3 of 3 items passed, 6424 s
           note: the deck ran on 539 of the die's 2695 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS gconv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed as well. From ``report.json``, against record 23:

.. code-block:: text

   figure                      top E (record 23)      top E2
   setup, func SS              +8.3 ps                +8.3 ps
   hold, worst                 +6.7 ps (shift SS)     +4.9 ps (func FF)
   hold, shift and capture     +6.7 (SS), +7.7 (FF)   +24.3 (SS), +5.3 (FF)
   hold, func                  +24.9 (SS), +7.7 (FF)  +24.9 (SS), +4.9 (FF)
   IR drop                     1.52% (10.63 mV)       1.52% (10.63 mV)
   power                       357.2 mW               357.2 mW
   cell area                   6,107.7 um2            6,099.7 um2
   placed cells                43,121                 43,011
   wire                        841,169 um             841,114 um

The mutants' survivors are the two that the README lists (22 and 91).
The check levels read the partition's sign-off run of record 22. The
worst hold is now func at FF, from the input weight_load_data[62] to
u_weight_load_port/buffer_data[1][62] (+4.9 ps), where top E's func hold
at FF read +7.7 ps. We did not trace the difference. The worst shift hold at
SS, +24.3 ps, is from the input core_rst_n into the core reset
synchronizer; record 23 does not give the path of its +6.7 ps.

Own checks
----------

Run with ``make own-checks OWN_CHECKS_SKIP="scan-shift test-checks"`` once
sign-off had written its parasitics. The scan shift simulation ran beside
sign-off, and ``make test-checks`` ran earlier the same day on the
project's scripts of commit 015a128 (every script fails on its planted
fault). The skew check now counts the lockup latches' clock pins with the
flops' (commit 015a128):

.. code-block:: text

   floorplan: group_bank 30 passed, gconv_engine 53 passed, 0 failed
   SLVT share: group_bank 27.3%, gconv_engine 20.1% (8661 of 43011 standard cells), limit 28%
   hold buffers: group_bank 1.01%, gconv_engine 2.98% of cell area (2493 buffers, 181.7 of 6099.7 um2), limit under 10%
   scan chains: group_bank 4 chains of 1304 to 1305 flops (0.08%); gconv_engine 32 chains of 1487 to 1488 flops, balance 0.07%, longest shift 1488 cycles
   PASS group_bank skew: func 29.4 ps (SS), 22.6 ps (FF); shift the same (scan_clk)
   PASS gconv_engine skew func slow: worst skew 86.8 ps (core_clk), limit 100 ps
   PASS gconv_engine skew func fast: worst skew 49.9 ps (core_clk), limit 100 ps
   PASS gconv_engine skew shift slow: worst skew 65.8 ps (scan_ph0), limit 100 ps
   PASS gconv_engine skew shift fast: worst skew 58.7 ps (scan_ph0), limit 100 ps
   scan enable settles in 1346 ps (SS) and 883 ps (FF), limit 2000 ps at SS
   scan shift group_bank (SS and FF): PASS, 4 of 4 chains
   scan shift gconv_engine (SS): PASS, 32 of 32 chains (compile 83 s, simulation 4705 s)
   scan shift gconv_engine (FF): PASS, 32 of 32 chains (compile 83 s, simulation 4653 s)
   flat timing func slow:    register paths setup WNS 0.012, hold WNS 0.024 ns; 0 pins over their slew limit (0 inside partitions)
   flat timing func fast:    register paths setup WNS 0.330, hold WNS 0.007 ns; 0 pins over (0 inside partitions)
   flat timing shift slow:   register paths setup WNS 0.857, hold WNS 0.024 ns; 0 pins over (0 inside partitions)
   flat timing shift fast:   register paths setup WNS 0.986, hold WNS 0.007 ns; 0 pins over (0 inside partitions)
   flat timing capture slow: register paths setup WNS 0.857, hold WNS 0.024 ns; 0 pins over (0 inside partitions)
   flat timing capture fast: register paths setup WNS 0.986, hold WNS 0.007 ns; 0 pins over (0 inside partitions)
   group_bank shift IR drop: worst 0.133% (0.933 mV, VSS) at 1.25x shift power, limit 0.50%
   gconv_engine shift IR drop: worst 0.702% (4.913 mV, VSS) at 1.25x shift power, limit 2.50%
   four-state group_bank final: PASS (12 s); gconv_engine final: PASS (148 s)
   scan-enable launch proof: PASS, and it fails on both broken dividers

Every own check passed, so ``make own-checks`` passes on top E2 and the
pending row of the skew miss is removed.

The skew against record 23, flat across both levels on sign-off's
parasitics:

.. code-block:: text

   clock, mode, corner        top E (record 23)   top E2
   core_clk, func, SS          71.5 ps             86.8 ps (latches counted; 71.5 ps for the flops alone, by the check of commit 3c590da)
   core_clk, func, FF          49.9 ps             49.9 ps
   scan_ph0, shift, SS        146.0 ps             65.8 ps
   scan_ph0, shift, FF         55.3 ps             58.7 ps
   scan_ph1 to 3, shift, SS    29.4 to 29.8 ps     37.2 to 45.1 ps (latches counted)
   scan_ph1 to 3, shift, FF    22.6 to 23.0 ps     22.7 to 29.6 ps (latches counted)

By group, for scan_ph0 at SS (a scratch copy of ``scripts/check_skew.tcl``
that prints each group's range):

.. code-block:: text

   column 0's two partitions          10438 pins   709.6 to 739.6 ps
   u_gather_crossbar                   2057 pins   673.8 to 739.4 ps
   u_weight_load_port                  1308 pins   673.8 to 738.9 ps
   u_apb_core_bridge                     85 pins   710.1 to 715.9 ps
   u_apb_registers, u_apb_reset_sync     37 pins   712.6 to 719.4 ps
   u_scan_clock_divider (marker)          1 pin    715.3 ps

At FF the marker is now the earliest pin (399.4 ps) and the latest is in
the crossbar (458.1 ps). The latest clock pin of core_clk at SS is a
lockup latch (scan_lockup_11, 654.0 ps, against 638.8 ps for the latest
flop): the tree stage pads the latch runs on placement estimates too, and
nothing measures them again after routing. They stay inside the limit.

Hand-off views
--------------

``make views`` wrote every view of both levels from the final databases
(11 files a level, none empty), beside sign-off. ``make -j 3
handoff-reports-gconv_engine`` then wrote the top's reports (12 files,
none empty). Its hold reports find no endpoint below zero: func +4.9 ps at
FF and +24.9 ps at SS (14,425 endpoints), shift +5.3 ps at FF and +24.3 ps
at SS (20,298 endpoints). Its IR reports read as in record 23: func
651.0 mW, VDD 2.74% and VSS 2.93%, worst node in u_bank1; shift 125.3 mW,
VDD 0.53% and VSS 0.56%.

The routed picture is ``gconv_engine/24_final.png`` (a copy of the
hand-off's ``routed.png``), and the IR maps at VSS are
``gconv_engine/24_ir_func_VSS.png`` and ``gconv_engine/24_ir_shift_VSS.png``.

.. image:: gconv_engine/24_final.png
   :width: 640

A probe of the tree stage
-------------------------

The router puts 97.5% of the core trunk's wire (``core_clock_root`` and
``core_clock_l*`` in ``9_route.odb``) on M6, while the tree stage
estimates clock wires on M5 (11.9 against 19.3 ohm/um in the platform's
layer values). A scratch run of the tree stage on record 22's
``7_stitch.odb`` with clock wires estimated on M6 (4 threads, outside the
flow, nothing committed) gave the core registers a mean of 647.0 ps and
the APB registers 575.6 ps after padding (func, SS), against 614.6 ps and
587.6 ps on top E's final database:

.. code-block:: text

   clock wire estimate     core registers    APB registers    core error - APB error
   M5 (the flow)           690.2 (+75.6)     615.3 (+27.7)    47.9 ps
   M6 (probe)              647.0 (+32.4)     575.6 (-12.0)    44.4 ps

The core tree's error falls by 43 ps, but the APB tree's falls with it,
so the gap that made the APB registers late stays at 44 ps. A change of
the estimate's layer alone does not mend the tree stage, and the probe
does not show where the rest of the gap comes from.

What was not run
----------------

- The partition's sign-off was not run again: its database is that of
  records 12 to 23.
- ``make ci`` was not run on the commits of this record; CI runs it on the
  landing.
- ``make signoff`` from an empty build folder did not run.
- The tree stage was not changed, so a build from an empty folder gets
  the same estimates and relies on the ECO's pass to set the two branches.

Next
----

- Find where the tree stage's estimate of the APB tree and the marker
  chain differs from the routed one beyond the core trunk's layer (probe
  above), mend it in the tree stage and lay the top out again from the
  tree stage; measure the latch runs after routing as well.
- Run ``make signoff`` from an empty build folder on the release commit
  and mark release 1.0.
