Release run from a clean checkout, first part
=============================================

Run on 2026-12-25. The machine was new: its build cache was empty, so the
release clone of records 16 to 18 and top D's build folder were gone. A
new clone of commit d6d0237, with an empty build folder, ran ``make
signoff`` from 17:09. That commit changes only the order of ``make
signoff``: the partition's sign-off run now goes beside the top's flow, on
6 cores, in place of after it. The layout tools ran at the pinned thread
counts (8, the top's detailed route 12, the ECO's route 8). The run had not
ended when this record was written, and is taken on in a later session from
the stage it reached, since each stage reruns only when its inputs'
content changes.

The partition
-------------

The partition's stages took 76 minutes to its final views
(``build/group_bank/logs/times.txt``). Its database is the one that top D
was built on and that record 15 signed off:

.. code-block:: text

   group_bank/final.odb   155a5bfdddba60cefc0d821e9b5d639c   (records 16 to 18: the same)

Its sign-off run, beside the top's flow at ``-j 6``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3542 s
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3616 s
   PASS  rtl          6 of 6 items passed, 3630 s
   figures: ... cell_area_um2=7711.6 ... power_mw=40.448 period_ns=0.943 setup_slack_ns=0.012446 hold_slack_ns=0.004073 ...
   SIGNOFF PASS group_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures are record 15's. ``signoff run signoff/group_bank.toml
--release -j 6`` on the same database, with a folder of its own, took 64
minutes:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS group_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

At the release bars the mutants count the design's own bench alone, the
top's bench reaching the partition through the top, and list five
survivors (4, 6, 8, 95 and 101), against the two (4 and 8) that the README
gives as equivalent at the partition's ports. The check passed all the
same. Survivors 6, 95 and 101 are killed by the partition's bench
(``group_bank_tb``, listed as an extra bench), which a normal run counts
and the release bars leave out. The top's bench does not kill them.

The check lock was not applicable in the clone, since the tool found no
locked limits beside it to compare with. The
limits in ``signoff/`` are the locked ones (``signoff lock`` compares them
in the working checkout).

The top up to its detailed route
--------------------------------

The top's global-route database is top D's as well:

.. code-block:: text

   gconv_engine/9_groute.odb   4cd8ffb6488c8606261ad13baa17af36   (records 16 to 18: the same)

Its detailed route repeated record 16's, violation for violation:

.. code-block:: text

   violations after each pass: 11,310, 1,441, 709, 31, 1, 1, 0
   Total wire length = 860479 um
   cpu time = 10:46:02, elapsed time = 01:03:32, peak = 22129.55 (MB)

It took 9 minutes longer than on record 16's machine. The partition's
release run shared the cores with it.

Where the run stands
--------------------

The ECO's functional pass repeated record 17's (the run at commit 932f033),
line for line in ``reports/eco.txt`` and its log:

.. code-block:: text

   routed: setup WNS -16.8 ps, TNS -24.0 ps, hold WNS -8.3 ps, 6 pins over 310 ps
   column 0: partition pins plus view 42.9 ps from the core registers (609.9 ps), -2 delay cells of 19.2 ps
   column 1: partition pins plus view 52.7 ps from the core registers (592.6 ps), -3 delay cells of 19.7 ps
   slew: repair_design on the 3 nets of those pins, 0 pins over 310 ps after it
   [INFO RSZ-0051] Resized 16 instances: 8 up, 0 up match, 0 down, 8 VT
   nets rerouted: 53
   detailed route: 285 violations after its first iteration, 0 at the end, cpu 9:15:27, elapsed 1 h 13 min

The two shift passes then repeated records 17 and 18 (``reports/eco_*.txt``
and the passes' logs):

.. code-block:: text

   shift (SS)   routed: setup WNS 863.1 ps, TNS 0.0 ps, hold WNS -31.7 ps, 0 pins over 310 ps
                [INFO RSZ-0032] Inserted 49 hold buffers.
                nets rerouted: 98
                detailed route: 0 violations, cpu 8:14:34, elapsed 1 h 05 min
   shift (FF)   routed: setup WNS 995.4 ps, TNS 0.0 ps, hold WNS 3.1 ps, 0 pins over 310 ps
                nets rerouted: 6
                detailed route: 0 violations, cpu 8:17:42, elapsed 1 h 06 min

The session ended in the capture pass at SS, which runs again from its
start in the next. Not run yet: the two capture passes, the stage
``10_eco_wires``, the threshold-voltage stage, finish and GDS, the views,
the top's sign-off, the scan shift simulation and the own checks. Release
1.0 is not marked.

No layout picture was made: the databases that this run has written so
far match top D's (the MD5 sums above, and the same reports after), whose
pictures records 16 and 18 hold.
