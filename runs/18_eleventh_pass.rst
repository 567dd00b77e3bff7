Eleventh pass: top D finished, a net left without its wire, and sign-off
========================================================================

Run on 2026-12-25. Top D (records 16 and 17) was taken on from the ECO's
shift pass at FF, where record 17 stopped it, to GDS, and signed off. The
layout tools ran at the pinned thread counts (8, ECO route 8, the new
stage's route 12). The partition's sign-off run is the one of record 15
on the same partition database.

The rest of the ECO at commit 932f033
-------------------------------------

``make gconv_engine-gds`` resumed at the shift pass at FF. From
``reports/eco_*.txt`` and the passes' logs:

.. code-block:: text

   shift (FF)     routed: setup WNS 995.4 ps, TNS 0.0 ps, hold WNS 3.1 ps, 0 pins over 310 ps
                  nets rerouted: 6
                  detailed route: 0 violations, cpu 9:29:28, elapsed 1 h 16 min
   capture (SS)   routed: setup WNS 863.1 ps, TNS 0.0 ps, hold WNS 3.5 ps, 0 pins over 310 ps
                  [INFO RSZ-0046] Found 2 endpoints with hold violations.
                  [INFO RSZ-0032] Inserted 2 hold buffers.
                  nets rerouted: 4
                  detailed route: 0 violations, cpu 9:05:54, elapsed 1 h 12 min
   capture (FF)   routed: setup WNS 995.4 ps, TNS 0.0 ps, hold WNS 4.5 ps, 0 pins over 310 ps
                  [INFO RSZ-0046] Found 1 endpoints with hold violations.
                        0 |  0 |  0 |  0 | +0.0% | 4.535 | 0.000 | u_tile_in_port/beat_data[90]$_DFF_P_/D
                    final |  0 |  0 |  0 | +0.0% | 5.246 | 0.000 | u_tile_in_port/beat_data[72]$_DFF_P_/D
                  nets rerouted: 0
                  no net changed, so the detailed route is skipped

A net left without its wire
---------------------------

The threshold-voltage stage then stopped on its own hold check:

.. code-block:: text

   routed: slow setup -1.5 hold -8.5, fast setup 182.2 hold -31.9
   u_tile_in_port/beat_data[90]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  425.6  393.7  -31.9 (VIOLATED)
   Error: eco_vt.tcl, 110 hold missed after the swaps

A probe timed that endpoint in func at FF, one corner loaded, on the
functional pass's database and on the ECO's last one, each with its own
extraction. The path runs from the input ``tile_in_data[90]`` through
four buffers to the flop:

.. code-block:: text

                              port net load  port net delay  hold slack
   10_eco_func.odb             14.9 fF        25.3 ps          +5.3 ps
   10_eco.odb                   1.0 fF         1.5 ps         -32.0 ps

A second probe counted the nets of two pins or more without a wire: none
in ``10_eco_capture_slow.odb`` and one, ``tile_in_data[90]``, in
``10_eco.odb``. So the capture pass at FF took that net's wire. Its hold
repair worked on that path and its table shows no cell resized or added,
and the pass, which compares each net's pins and each cell's place, found
no changed net and skipped its detailed route. How the wire went was not
traced; a trial move that the repair took back, after which the
incremental global route routed the net again with its pins as before,
is the likely way. The earlier passes ran their detailed routes,
which route every net without wires, so they hid it.

The fix (commit 212ba27): a stage ``10_eco_wires`` after the ECO
(``flow/gconv_engine/eco_wires.tcl``) looks for every signal and clock net
of two pins or more without a wire. With none it writes the database
unchanged; otherwise it connects one pin of each such net anew inside an
incremental global route, so that the router routes it, runs the detailed
route, and fails if a net is still without its wire or markers are left.
The threshold-voltage stage reads its database. On top D:

.. code-block:: text

   nets without wires: 1
     tile_in_data[90]
   detailed route: 17 violations after its first iteration, 0 at the end, cpu 8:39:27, elapsed 46 min (12 threads)
   after the detailed route: 0 nets without wires

The fault's own place, ``eco.tcl``'s test for a changed net, is not
mended: an edit there redoes every ECO pass. After its incremental global
route it should count every net without a wire as changed.

Threshold-voltage stage, finish and GDS
---------------------------------------

``reports/eco_vt.txt``:

.. code-block:: text

   routed: slow setup -0.9 hold 34.3, fast setup 182.9 hold 5.2
   after the swaps: slow setup 8.3 hold 34.3, fast setup 185.0 hold 5.2
   slew round 1: 0 pins over 310 ps
   1 swaps        (u_result_out_port/_07224_ OA211x2_ASAP7_75t_L -> OA211x2_ASAP7_75t_SL)

Finish and GDS ended without an error, about 14:00: 3 h 40 min from the
start of the shift pass at FF, the stop on the hold check and the new
stage included.

Sign-off
--------

The first run (``signoff run signoff/gconv_engine.toml -j 11 --record``)
was stopped at 16 minutes, once its check electrical had failed on the
pending row alone: "nothing fails under the pending row
gconv_engine:electrical:slew/*: remove the row". Every pin of top D is
within its slew limit, so the row went (``signoff/pending`` had no other
row; commit 0e13f4d), and the run was made again from its start, in
full:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 202 s
   PASS  slack        63 of 63 items passed, 204 s
   PASS  lvs          7 of 7 items passed, 777 s
   PASS  ir           2 of 2 items passed, 2498 s
   PASS  routing      6 of 6 items passed, 2501 s
   PASS  mutants      2 of 2 items passed, 2871 s
   PASS  drc          3 of 3 items passed, 4100 s
           note: the deck ran on 539 of the die's 2695 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=6189 ... power_mw=356.56 period_ns=0.943 setup_slack_ns=0.008407 hold_slack_ns=0.00504 ...
   SIGNOFF PASS gconv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed as well (size, structure, placement, design,
equiv, grid, parasitics, crossings, corners, macros, bench, power,
coverage, exceptions, clocks, constrained, sdc, gatesim, rtl, goals). From
``report.json``: setup +8.4 ps (func, SS), hold +5.0 ps (shift and
capture, SS; func at FF +5.2 ps), IR drop 1.84% (12.9 mV), utilization
69.7%, no router violation and no drc violation in the windows run. The
power figure, 356.6 mW, counts each partition at the 40.45 mW of its own
run, as the power check's note says; ``runs/signoff.csv`` held 31.5 mW for
top C. The run took 68 minutes at 11 cores, drc being the last check.

Two limits of this verdict, as the run states them: drc ran its deck on
539 of the die's 2,695 windows, a draw that ``--seed`` changes, and the
check levels read the
partition's sign-off run in the build folder, which is record 15's run on
the same partition database (copied into this build folder; the
partition's database and GDS are unchanged since, see the release clone
below), not a run made in this record. The mutants' survivors are the
two of record 09 (22 and 91).

Own checks on top D
-------------------

Run after the sign-off run's parasitics were written (``make flat-timing
check-skew-gconv_engine check-scan-enable``, ``make check-slvt-gconv_engine
check-hold-gconv_engine check-chains-gconv_engine
check-floorplan-gconv_engine``, ``scripts/four_state_reset.sh gconv_engine
final``, ``SCAN_LEVELS=gconv_engine scripts/scan_shift_corners.sh`` and
``make ir-shift-gconv_engine``). Every one passed:

.. code-block:: text

   flat timing func slow:    register paths setup WNS 0.012, hold WNS 0.024 ns; 0 pins over their slew limit (0 inside partitions)
   flat timing func fast:    register paths setup WNS 0.326, hold WNS 0.007 ns; 0 pins over (0 inside partitions)
   flat timing shift slow:   register paths setup WNS 0.864, hold WNS 0.005 ns; 0 pins over (0 inside partitions)
   flat timing shift fast:   register paths setup WNS 0.995, hold WNS 0.007 ns; 0 pins over (0 inside partitions)
   flat timing capture slow: register paths setup WNS 0.864, hold WNS 0.005 ns; 0 pins over (0 inside partitions)
   flat timing capture fast: register paths setup WNS 0.995, hold WNS 0.004 ns; 0 pins over (0 inside partitions)
   skew func slow 61.3 ps, func fast 70.1 ps (core_clk); shift slow 99.3 ps, shift fast 67.8 ps (scan_ph0); limit 100 ps
   scan enable settles in 1166 ps (SS) and 768 ps (FF), limit 2000 ps; hold at column 3 +95.1 ps (SS), +55.8 ps (FF)
   SLVT share 19.7% (8715 of 44179 standard cells), limit 28%
   hold buffers 2.80% of cell area (2376 buffers, 173.2 of 6189.0 um2), limit under 10%
   scan chains: 32 chains of 1487 to 1488 flops, balance 0.07%, longest shift 1488 cycles
   floorplan: 53 passed, 0 failed
   four-state gconv_engine final: PASS (166 s)
   scan shift gconv_engine (SS): PASS, 32 of 32 chains (compile 96 s, simulation 4387 s)
   scan shift gconv_engine (FF): PASS, 32 of 32 chains (compile 96 s, simulation 4440 s)
   group_bank shift IR drop: worst 0.133% (0.933 mV, VSS) at 1.25x shift power, limit 0.50%
   gconv_engine shift IR drop: worst 0.854% (5.975 mV, VSS) at 1.25x shift power, limit 2.50%
   functional peak (signoff, 1.0x): 1.841% at 356.556 mW

The flat slew check, which failed on top C with 75 pins (61 inside the
partitions, record 16), passes: the design-wide limit at global route and
the ECO's slew repair left no pin over its limit on either level. The
shift-mode skew at SS, 99.3 ps, is 0.7 ps inside its limit (96.3 ps on
top C). The scan shift simulation ran at the top only, with SDF at SS
(each triplet's maximum) and FF (minimum), in Icarus, which performs no
timing checks; the partition's netlist is unchanged since record 15,
whose simulation of it passed at both corners.

The hand-off views and reports were written for both levels from these
databases (``make views handoff-reports`` with ``HANDOFF_BUILD`` on a
folder of links to the build folder, about 20 minutes): every view and report
is there and none is empty. From the top's hold reports: func at FF +5.2
ps and shift at FF +6.9 ps (14,430 and 20,303 endpoints, none below zero),
func at SS +34.3 ps and shift at SS +5.0 ps. Its functional IR report,
with a toggle rate of 0.2 on every input and register output (heavier
than the bench workload that sign-off uses), reads 3.43% (VDD) and 3.56%
(VSS); in shift, 0.66% and 0.68%. The routed picture is
``gconv_engine/18_final.png`` (a copy of the hand-off's ``routed.png``),
and the IR maps at VSS are ``gconv_engine/18_ir_func_VSS.png`` and
``gconv_engine/18_ir_shift_VSS.png``.

The release clone
-----------------

The release clone (a clean checkout at commit 444d260, built from an empty
folder since record 16) stands at the top's global route. Its partition
``final.odb`` and its top ``9_groute.odb`` have the same MD5 sums as top
D's (155a5bfd... and 4cd8ffb6...): an empty folder gave, byte for byte,
the databases that top D was built on. Its partition GDS and the top's
synthesized netlist differ from top D's in their dates and source paths
alone: with the dates of the GDS's library and structure records zeroed,
both GDS files have one MD5 sum, and with the checkout's path taken out of
the netlists' source attributes, ``diff`` finds no line. No stage of
the clone ran in this record.

What was not run
----------------

- ``make signoff`` did not run; its parts ran one by one on top D as
  listed above. The partition's sign-off and own checks were not run
  again: its database is that of records 12 and 15.
- ``make ci`` was not run here. ``test-checks`` and ``proof-scan-enable``
  were not run: no check script changed.
- The release clone did not run. It needs the top's route, the ECO, the
  new stage and sign-off, about nine hours.
- The ECO's test for a changed net (``eco.tcl``) is not mended (above).

Next
----

- Take the release clone on to the release commit and run it to its end
  (``make signoff``), then compare its figures with these and mark
  release 1.0.
- Mend ``eco.tcl`` (the changed-net test, the wrong comment, the repeated
  dont_touch loop and the rule's name) when the ECO is next run.
