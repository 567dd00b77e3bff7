Fifteenth pass: the ECO's rounds, GDS and sign-off of top E
===========================================================

Run on 2026-12-27 on the machine and build folder of record 22, from
commit 95751c0 on (the flow's files are those of commit 8da07fe; the later
commits change documents alone). Every stage before the ECO's last pass of
its first round was up to date by the content of its inputs and did not
run again. The partition is record 22's (``final.odb``
155a5bfdddba60cefc0d821e9b5d639c, and its sign-off run of record 22 on
the same database, which the top's check levels read).

The ECO's first round, its last pass
------------------------------------

The pass (capture at FF, ``logs/10_eco_capture_fast.log``) began again
from its start. Its repairs gave the figures of record 22 (hold -32.1 ps
to +5.4 ps on its estimate, two nets changed). Its global route took the
207 nets without wires, and its detailed route (8 threads) then took
1 h 50 min, almost all of it in the first two iterations, which each went
over the whole die:

.. code-block:: text

   iteration   violations after it   time
   0                 121             54 min 19 s
   1                  70             53 min 03 s
   2                  70                    54 s
   3                   2             1 min 11 s
   4                   2                     5 s
   5                   0                    38 s
   wire 841,169 um (841,136 um after the route stage), 450,098 vias
   after the detailed route: 0 nets without wires

The ECO's second round
----------------------

Each pass of the second round read a new extraction of the first round's
database (``eco/10_eco_a.spef``) and found its mode met, so none changed
a net and the round's last pass did not route (``reports/eco*_b.txt`` and
``reports/eco_b.txt``):

.. code-block:: text

   pass          routed (extraction)                          result
   func          setup +10.9 ps (SS), hold +7.7 ps (FF)       unchanged
   shift, SS     hold +10.8 ps                                unchanged
   shift, FF     hold +5.2 ps                                 unchanged
   capture, SS   hold +10.8 ps                                unchanged
   capture, FF   hold +5.2 ps                                 unchanged

The five passes took 7 minutes in all. The stage ``10_eco_wires`` found no
net without wires, the threshold-voltage stage read slow setup +8.1 ps,
hold +24.9 ps and fast setup +200.8 ps, hold +7.7 ps in func with no pin
over 310 ps and made no swap, and finish and GDS followed
(07:23). The top's ``final.odb`` has the MD5 sum
0cf1c4928e09aab4d1185eebbfa6c416.

Sign-off
--------

``make -k -j 4 views signoff-run-gconv_engine scan-shift
SIGNOFF_TOP_AFTER=`` ran the top's sign-off (``-j 8 --record``) from 07:24
to 09:38 on the files of commit 3582cf9, beside the hand-off views and the
scan shift simulation:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1891 s
   PASS  slack        63 of 63 items passed, 2910 s
   PASS  bench        17 of 17 items passed, 3894 s
   PASS  crossings    13 of 13 items passed, 4162 s
   PASS  ir           2 of 2 items passed, 4686 s
           note: static, with ideal supplies: VDD at the 224 points of power.sources; VSS at the 196 points of power.sources
   PASS  routing      6 of 6 items passed, 4944 s
   PASS  mutants      2 of 2 items passed, 5461 s
   PASS  drc          3 of 3 items passed, 8002 s
           note: the deck ran on 539 of the die's 2695 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS gconv_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed as well (lock, size, design, structure,
placement, grid, equiv, macros, parasitics, electrical, corners, power,
coverage, clocks, exceptions, constrained, sdc, gatesim, rtl, goals).
From ``report.json``:

.. code-block:: text

   setup  func SS +8.3 ps, TT +131.9, FF +200.5; shift and capture SS +855.3
   hold   shift and capture SS +6.7 ps (worst), func SS +24.9, func FF +7.7, shift FF +7.7
   IR drop 1.52% (10.63 mV) at 1.0 times functional peak, limit 2.0%
   power 357.2 mW (each partition at the 40.45 mW of its own run)
   utilization 69.7%, cell area 6,107.7 um2, 43,121 cells placed
   wire 841,169 um, 0 router violations, 0 drc violations in the windows run

This is the first sign-off run of the top with the mended APB bridge
(crossings passes with the bridge's new entries) and fed from one bump
array at 50 um pitch shared by the two supplies (ir passes at 1.52%
against the top's share of 2.0%). The mutants' survivors are the two that
the README lists (22 and 91). The limits of this verdict, as the run
states them: drc ran its deck on 539 of the die's 2,695 windows, and the
check levels read the partition's sign-off run of record 22 (on the files
of commit 4f0ea7d; the partition's inputs have not changed since).

Own checks
----------

Run with ``make own-checks OWN_CHECKS_SKIP=scan-shift`` once sign-off had
written its parasitics, and the scan shift simulation beside sign-off:

.. code-block:: text

   floorplan: group_bank 30 passed, gconv_engine 53 passed, 0 failed
   SLVT share: group_bank 27.3%, gconv_engine 20.1% (8661 of 43121 standard cells), limit 28%
   hold buffers: group_bank 1.01%, gconv_engine 3.10% of cell area (2595 buffers, 189.2 of 6107.7 um2), limit under 10%
   scan chains: group_bank 4 chains of 1304 to 1305 flops (0.08%); gconv_engine 32 chains of 1487 to 1488 flops, balance 0.07%, longest shift 1488 cycles
   skew group_bank: func 29.4 ps (SS), 22.6 ps (FF); shift the same (scan_clk); limit 100 ps
   skew gconv_engine: func 71.5 ps (SS), 49.9 ps (FF), core_clk
   FAIL gconv_engine skew shift slow: worst skew 146.0 ps (scan_ph0), limit 100 ps
   skew gconv_engine: shift 55.3 ps (FF), scan_ph0
   scan enable settles in 1346 ps (SS) and 883 ps (FF), limit 2000 ps at SS
   scan shift group_bank (SS and FF): PASS, 4 of 4 chains
   scan shift gconv_engine (SS): PASS, 32 of 32 chains (compile 134 s, simulation 6897 s)
   scan shift gconv_engine (FF): PASS, 32 of 32 chains (compile 126 s, simulation 7313 s)
   flat timing func slow:    register paths setup WNS 0.012, hold WNS 0.024 ns; 0 pins over their slew limit (0 inside partitions)
   flat timing func fast:    register paths setup WNS 0.330, hold WNS 0.007 ns; 0 pins over (0 inside partitions)
   flat timing shift slow:   register paths setup WNS 0.857, hold WNS 0.011 ns; 0 pins over (0 inside partitions)
   flat timing shift fast:   register paths setup WNS 0.986, hold WNS 0.007 ns; 0 pins over (0 inside partitions)
   flat timing capture slow: register paths setup WNS 0.857, hold WNS 0.011 ns; 0 pins over (0 inside partitions)
   flat timing capture fast: register paths setup WNS 0.986, hold WNS 0.007 ns; 0 pins over (0 inside partitions)
   group_bank shift IR drop: worst 0.133% (0.933 mV, VSS) at 1.25x shift power, limit 0.50%
   gconv_engine shift IR drop: worst 0.702% (4.913 mV, VSS) at 1.25x shift power, limit 2.50%
   four-state group_bank final: PASS (15 s); gconv_engine final: PASS (179 s)
   scan-enable launch proof: PASS, and it fails on both broken dividers
   test-checks: every check fails on its planted fault (9 scripts; run on its own, beside the rest)

Every own check passed but the top's skew, below. ``make own-checks``
therefore fails.

The skew miss in scan shift at SS
---------------------------------

The top's skew check reads the flat design (both levels' final netlists
with sign-off's parasitics) and takes the spread of the late arrivals at
every register clock pin of a clock. For scan_ph0 at SS, by the group
that the pins lie in (a scratch copy of ``scripts/check_skew.tcl`` that
prints each group's range):

.. code-block:: text

   column 0's two partitions          10438 pins   709.6 to 739.6 ps
   u_gather_crossbar                   2057 pins   673.8 to 739.4 ps
   u_weight_load_port                  1308 pins   673.8 to 738.9 ps
   u_swap_control                       291 pins   674.1 to 738.4 ps
   the top's other core-tree registers 2090 pins   696.5 to 739.1 ps
   u_apb_core_bridge                     85 pins   712.7 to 774.0 ps
   u_apb_registers, u_apb_reset_sync     37 pins   771.1 to 778.0 ps
   u_scan_clock_divider (marker)          1 pin    819.8 ps

At FF the same groups span 402.8 to 458.1 ps: the marker arrives at
456.4 ps and the APB block's registers at 433.4 to 442.0 ps, inside the
core tree's range, and the spread is 55.3 ps. The marker's chain of small
buffers and the APB tree's padding slow down more from FF to SS than the
core tree does (the marker's arrival grows by a factor of 1.80, the core
tree's latest sink by 1.61).

In scan shift scan_ph0 reaches the core tree through the core clock mux,
the APB tree through the APB mux, and the phase-0 marker register
(``u_scan_clock_divider/phase0_toggle``) through a chain of 34 BUFx2 that
the tree stage adds behind phase 0's buffer. The tree stage
(``flow/gconv_engine/cts.tcl``) sets the length of that chain and of the
APB tree's padding on placement estimates, to the core tree's depth. After
routing, at SS, the marker lands 80 ps and the APB registers 38 ps after
the core tree's latest sink, so the spread is 146.0 ps; without the marker
it would be 104.2 ps, still over. Top D read 99.3 ps here (record 18).
The marker's path to itself holds by +59.8 ps at SS, and sign-off's slack
check passes in shift and capture at every corner, so the miss costs no
timing that sign-off judges; it breaks the specification's skew limit,
which the project's own check holds.

Not mended here: a change of the tree stage reruns every later stage
(about six hours), and a scripted ECO that shortens the marker's chain and
the APB tree's padding on the routed database needs a detailed route (about
two hours, as above) and a new sign-off run (2 h 14 min here).

Hand-off views
--------------

``make views`` wrote every view of both levels from the final databases
(11 files a level, none empty), one corner a session for the timing
models. ``make -j 3 handoff-reports-gconv_engine``
then wrote the top's reports (12 files, none empty). Its hold reports find
no endpoint below zero: func +7.7 ps at FF and +24.9 ps at SS (14,425
endpoints), shift +7.7 ps at FF and +6.7 ps at SS (20,298 endpoints). Its
IR reports, with a toggle rate of 0.2 on every input and register output
in func (heavier than sign-off's bench workload) and 0.5 at scan_ph0 in
shift, fed at the shared bump sites:

.. code-block:: text

   func   651.0 mW   VDD 2.74% (19.2 mV)   VSS 2.93% (20.5 mV)   worst node u_bank1 (92.5, 62.1)
   shift  125.3 mW   VDD 0.53% (3.7 mV)    VSS 0.56% (3.9 mV)

The routed picture is ``gconv_engine/23_final.png`` (a copy of the
hand-off's ``routed.png``), and the IR maps at VSS are
``gconv_engine/23_ir_func_VSS.png`` and ``gconv_engine/23_ir_shift_VSS.png``.

.. image:: gconv_engine/23_final.png
   :width: 640

What was not run
----------------

- The partition's sign-off was not run again: its database is that of
  records 12 to 22. Its own checks, scan shift and four-state simulations
  ran (above).
- ``make ci`` was not run here; the commits of this record change
  documents and run records alone.
- ``make signoff`` from an empty build folder did not run; its parts ran
  as above on the build of record 22.

Next
----

- Mend the skew of scan_ph0 at SS: read the marker's and the APB tree's
  padding on the routed top at both corners, shorten each by a scripted
  stage after the ECO (its detailed route included), and run sign-off and
  the own checks again; then carry the same targets into the tree stage
  for the next build from an empty folder.
- Run ``make signoff`` from an empty build folder on the release commit
  and mark release 1.0.
