Fourteenth pass: a new machine, the core-reset sweep and the ECO in rounds (top E)
==================================================================================

Run on 2026-12-26 and 2026-12-27. The machine was new and its build cache
empty, so record 21's databases were gone, and both levels were built
again from commit 4f0ea7d on, with the pinned thread counts (8, the top's
detailed route 12, the ECO's route 8).

The partition
-------------

The partition's stages took 76 minutes from synthesis to its final views
(``build/group_bank/logs/times.txt``: placement 456 s, global route 409 s,
detailed route 1,745 s). Its database is the one that record 15 signed off:

.. code-block:: text

   group_bank/final.odb   155a5bfdddba60cefc0d821e9b5d639c   (records 15 to 20: the same)

Its sign-off run (``make signoff-run-group_bank`` at ``-j 6``, beside the
top's flow, on the files of commit 4f0ea7d, whose bench has the new
core-reset sweep below) ran from 22:59 to 00:48:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 5277 s
   PASS  drc          3 of 3 items passed, 5311 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 5956 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
   figures: ... cell_area_um2=7711.6 ... power_mw=40.448 period_ns=0.943 setup_slack_ns=0.012446 hold_slack_ns=0.004073 ...
   SIGNOFF PASS group_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are record 15's. The survivors are the two that the README
gives as equivalent at the partition's ports (4 and 8).

The bench run core_reset_sweep
------------------------------

The run (``tb/gconv_engine_tb.sv``, commit 4f0ea7d) cuts a COMMAND write
by a core reset of three core edges lying between two apb_clk edges, at
48 positions one core cycle apart over the access, and now cuts three
commands at each: a TILE_IN of bank A (P = 4), a LAYER into bank B, which
holds a known tile (g = 16, identity, source A, W = 0, P = 64), and a LOAD
of partition 0 (8 words). Tile-in and weight beats are offered from the end
of each reset. At the start the run times an uncut run of each command,
from the end of its write until STATUS reads 0. After each reset it reads
STATUS at every access until the uncut run's length and 120 core cycles
more have passed, and every read must give 0; no handshake may rise; the
next access must end normally; the cut write may take no more wait states
than any access without a reset in the same run. Bank B is read back after
each LAYER position and judged where the write ended with PSLVERR, which
must have no effect. Where the core answered before the reset, the command
may have started and been cut, and the words that it writes are not valid
(interface specification, Resets), so a difference there is printed and
counted, not judged.

On the present RTL (the bench built with Verilator as sign-off builds it):

.. code-block:: text

   core reset sweep: uncut TILE_IN busy for 74 core cycles after its write
   core reset sweep: uncut LAYER busy for 1114 core cycles after its write
   core reset sweep: uncut LOAD busy for 74 core cycles after its write
   core reset sweep: 48 positions of each command, 30 moved after an apb_clk edge, 3 writes ended with PSLVERR,
     at most 4 wait states (4 without a reset), 960 STATUS reads after the resets,
     bank B changed after 0 layers answered before the reset, 0 failures
   BENCH PASS          (2.3 s of wall clock, 0.9 s before)

Only the writes cut at position 0 ended with PSLVERR: from position 1 on,
the core had answered before the reset. On the RTL before commit c11ad01
(``rtl/`` of c11ad01's parent, the same bench with its limit of ten
failures raised in a scratch copy), 60 of the 144 cuts fail, in three
windows, one in each apb_clk period of the access:

.. code-block:: text

   TILE_IN  21 positions: 0-4, 7-14, 18-25
   LAYER    20 positions: 0-3, 7-14, 18-25
   LOAD     19 positions: 0-3, 7-14, 18-24
   writes that ended with PSLVERR: 54; in the window 18 to 25 none did

   TILE_IN position 0, PSLVERR 1: 6 core cycles after the reset tile_in_ready 1, 32 tile-in beats taken
   LAYER position 0, PSLVERR 1: STATUS 00000003 167 core cycles after the reset;
     bank B lost its tile, 512 of 512 words differ
   LOAD position 0, PSLVERR 1: 6 core cycles after the reset weight_load_ready 1, 8 weight beats taken

In the third window the write ends without an error and the command, which
the reset cleared, runs a second time after it; STATUS and the handshakes
show it there. The bench itself, with its limit, stops after ten failures.

The ECO in rounds
-----------------

Each ECO pass had routed the whole die again, about an hour however few
nets it changed, and top E's four passes with a change took over four
hours (records 17 and 21). From commit 8da07fe the ECO runs in two rounds
of one pass a mode (func at SS and FF, then shift and capture at SS and at
FF, one corner a pass). The passes of a round work one after another on
the extraction of the round's first input; the nets that the passes before
changed have no wires, are left out of a copy of that extraction, and keep
their placement estimate. Only the round's last pass routes, once, every
net without wires. The second round reads the first's result on a new
extraction and routes again only if it changes a net.

The top
-------

The top's stages up to the global route have the inputs of records 20 and
21, but for a file of net procedures that the global-route stage now
shares with the ECO (``flow/gconv_engine/eco_nets.tcl``) for its long-net
repair, with the same commands. They took, from the partition's final views (22:58) on:

.. code-block:: text

   synthesis (beside the partition)       1 min
   floorplan, grid, taps, scan swap       1 min
   placement                               6 min
   stitch                                  1 min
   clock trees and mode repairs           16 min
   global route                           66 min
   its five mode sessions                 25 min

The global-route stage's figures are record 20's, to the tenth of a
picosecond (``reports/9_groute_guard.txt``):

.. code-block:: text

   func before repair: slow setup -43.8 hold 34.3, fast setup 143.8 hold 15.0,
   func after repair: slow setup -43.5 hold 34.3, fast setup 143.3 hold 15.0,

The route stage (12 threads, beside the top's bench check below at
``-j 3``) ended as record 21's did, with 0 violations and 841,136 um of
wire (12,409, 1,424, 751, 8 and 0 violations after its passes; record 21
does not give its passes' counts), setup -14.85 ps and hold
+0.80 ps on its global-route estimate (``reports/9_route_spacing_timing.rpt``),
in 1 h 20 min (50 min in record 21, with nothing beside it).

The ECO's first round
---------------------

On the route stage's extraction (``reports/eco*.txt``; each pass's hold
repair from its log, whose count of inserted buffers is lower than the
nets that the pass adds; the last pass was stopped before it wrote its
report, so its row comes from the repair's table in its log):

.. code-block:: text

   pass             wires missing   before the repairs                  after (mixed estimate)     nets changed   time
   func (SS, FF)         0          setup +6.2 ps, hold -3.9 ps         setup +11.9, hold +5.7           11        3 min
   shift, SS            11          hold -23.5 ps, 79 endpoints         hold +5.0                       172        2 min
   shift, FF           183          hold -27.7 ps, 15 endpoints         hold +5.1                        18        2 min
   capture, SS         201          hold -5.7 ps, 12 endpoints          hold +6.0                        10        2 min
   capture, FF         206          hold -32.1 ps, 14 endpoints         hold +5.4                        --        --

The functional pass began from record 21's figures (setup +6.2 ps, hold
-3.9 ps) and changed as many nets (11: the column delay cells, one
threshold-voltage swap and two hold buffers, from its log); its report was
not compared with record 21's line by line, since that database is gone. The shift pass
at SS read -23.1 ps in record 21 on a fresh extraction, and -23.5 ps here
with the functional pass's 11 nets on their estimate. Of the 206 nets
without wires before the last pass, 104 were left out of the extraction's
copy and 102 are new. The last pass's global route took 207 nets, and its
detailed route started at 02:34.

The bench check
---------------

The top's function checks as CI runs them (``signoff run
signoff/gconv_engine.toml --only lock,design,bench,coverage,mutants``, at
``-j 3`` beside the route) passed on the files of commit 4f0ea7d:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 4138 s
   PASS  coverage     3 of 3 items passed, 4141 s
   PASS  mutants      2 of 2 items passed, 4615 s
           note: survivor 22 (all): rtl/scan_clock_divider.sv:31: u_scan_clock_divider.scan_en_retimed stuck at 0
           note: survivor 91 (control): rtl/bank_sequencer.sv:177: u_bank4.u_sequencer.layer_start stuck at 0 ...

The survivors are the two that the README lists.

Where the run stands
--------------------

The first round's detailed route (8 threads) had not ended when the run
was stopped at 03:45, at the end of the session: its first iteration left
121 violations after about 54 minutes, and its second had reached 20% of
the die after 13 minutes. It runs again from the start of the round's last
pass. Not run yet: that route, the second round, the stage
``10_eco_wires``, the threshold-voltage stage, finish and GDS, the views,
the top's sign-off, the scan shift simulation and the own checks. No
layout picture was made: the databases that this run finished give the figures of
records 20 and 21 up to the route, and the ECO's first round has no
routed database yet.
