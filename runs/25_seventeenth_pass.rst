Seventeenth pass: the tree stage on extracted clock wires and SLVT delay cells (top F)
======================================================================================

Run on 2026-12-27 on the machine of record 24. Top E2 (record 24) passed
sign-off and every own check, but its tree stage still set the padded
branches on placement estimates, and the ECO's first functional pass
corrected only the phase-0 marker and the APB tree after routing. On
E2's final database at SS the lockup latches lay 22.5 ps before to
33.8 ps after their column's target, and in scan shift at FF the marker
register (399.4 ps), the APB registers (from 401.4 ps) and the earliest
registers of column 0's partitions (402.8 ps) came before the earliest
core register (410.8 ps). This record measures why on E2's final database,
changes the tree stage and the ECO (commits 55165ab and 68707f1), and
lays the top out again from the tree stage as top F, in a build folder of
its own that starts from E2's stitched database (``7_stitch.odb``, whose
inputs did not change).

Estimate and extraction on top E2
---------------------------------

Scratch sessions outside the flow (4 threads, nothing committed) read
E2's ``final.odb`` in func at one corner, each with one estimate of the
wires, and then with sign-off's extraction of the same corner. The error
is the estimate's clock arrival less the extraction's at each register
clock pin (core: the 5,746 top registers outside the APB block; apb: the
122 registers of the APB block on either clock; partition: the eight
``clk`` pins, without the views' insertion; latch: the 24 lockup
latches):

.. code-block:: text

   SS, mean error (min, max) in ps   core               apb                partition          latch
   M5 layer values (the flow)        +75.7 (55.6, 98.1) +29.0 (8.2, 75.1)  +64.0 (24.6,108.1) +85.5 (45.1,129.6)
   global route, platform layers     +44.0 (32.2, 66.4) +28.2 (20.7, 44.5) +43.6 (23.9, 64.0) +62.8 (40.6, 89.3)
   17.0 ohm/um, 0.130 fF/um          -7.9 (-27.9, 19.6) -5.5 (-9.3, -1.7)  +26.1 (11.2, 45.6) +22.2 (2.1, 41.2)
   13.6 ohm/um, 0.130 fF/um          -27.2 (-46.5, 1.1) -12.3 (-28.2,-2.7) +15.4 (8.6, 26.3)  +6.7 (-7.6, 18.9)

   FF
   M5 layer values (the flow)        +44.3 (23.0, 63.5) +14.3 (0.4, 44.7)  +46.6 (17.2, 80.4) +56.4 (26.3, 87.0)
   17.0 ohm/um, 0.130 fF/um          -6.4 (-27.1, 15.8) -5.1 (-7.2, -2.4)  +21.9 (9.7, 37.6)  +17.1 (2.7, 30.5)

The global route (a full ``global_route`` of the final database, 93 s)
takes the layers and detours, but with the platform's layer values
(M6: 11.9 ohm/um, 0.176 fF/um) it still read the core registers 44 ps
late. Sign-off's SS extraction against the routed lengths in
``final.def`` gives the trunk and run nets of the core and column clocks
(197 nets, 7,357 um, 96.6% of it on M6 and M7) a length-weighted
17.1 ohm/um and 0.132 fF/um, vias and coupling included, and the tool's
strip-tree nets (382 nets, 15,479 um, 51% on M6 and M7) 46.5 ohm/um and
0.136 fF/um. Per trunk net the capacitance ranges from 0.097 fF/um
(column trunks) to 0.233 fF/um (core trunk nets in the spine, with more
coupling). The tree stage now estimates clock wires at 17.0 ohm/um and
0.130 fF/um, the trunks' values, since the trunks' long segments carry
most of the wire delay: its error at the core registers
falls from +75.7 to -7.9 ps and at the APB registers from +29.0 to
-5.5 ps, so the two trees' gap, which made the APB registers late, falls
from 46.7 to 2.4 ps. The column clocks' trunks (segments of 97 um with
less capacitance than the core trunk's) stay 31 to 46 ps over their
extraction at the partitions of columns 2 and 3, which is left to the
ECO's column and latch passes. The
value 13.6 ohm/um, that of the long M6 trunk segments alone, moves every
group 7 to 19 ps earlier and widens the gap between the core registers
and the partitions from 34.0 to 42.6 ps, so it was not taken.

Delay cells and corners
-----------------------

Along the clock paths of E2 at SS and FF on sign-off's extraction, every
cell's delay grows 1.73 to 2.04 times from FF to SS and every wire's
0.92 to 1.07 times. The core tree's registers get 85 to 110 ps of their
arrival from wires, so the whole path grows 1.61 times; the marker's
path, 29 BUFx2 behind its clock gate, grows 1.79 times. A branch of
delay cells set to the core registers at SS therefore comes early at FF.
In a chain the delay cells take (mean over each branch's cells):

.. code-block:: text

   cell           SS        FF        SS/FF
   BUFx2 LVT      19.5 ps   10.8 ps   1.81
   BUFx4 SLVT     22.1 ps   14.1 ps   1.57

A scratch session read each branch of E2's final database at both
corners on sign-off's extraction, swapped every LVT BUFx2 delay cell for
an SLVT BUFx4 (same connections) and read each cell's delay again. From a
branch's arrival less its delay cells, and the two cells' delays, the
count that sets the branch on the core registers' mean at SS (the core
tree as routed, its own leaf cells unchanged) gives it these offsets from
that mean at FF:

.. code-block:: text

   branch                  LVT BUFx2      SLVT BUFx4
   marker (scan_ph0)       -40.7 ps       +11.2 ps
   APB registers (ph0)     -31.2 ps        +4.6 ps
   lockup latches          -24.0 to -3.0   -6.0 to -0.2 ps
   partitions + views      -22.8 to +2.0   +0.6 to +2.7 ps

The core registers spread 47.3 ps at FF in func (352.8 to 400.1 ps) and
47.3 ps in shift (410.8 to 458.1 ps), so with LVT BUFx2 the marker and
the APB registers cannot lie inside the core tree's range at both
corners. The tree stage's delay cells are now SLVT BUFx4 (commit
55165ab), and so are the ECO's (commit 68707f1). Top F has 231 of them
after its ECO's second round passes (``10_eco_b_capture_slow.odb``),
against about 43,000 placed cells at the top.

The ECO's latch pass
--------------------

The ECO's functional pass now also sets each lockup latch's run within
12 ps of its column's target (the mean of the core registers in the
column's quarter of the core, as for the partitions), by delay cells in
front of the run's first buffer. A scratch session of its procedures on
E2's final database with sign-off's extraction (nothing written) read the
latches at -22.5 to +33.8 ps from their targets and changed 12 runs:
seven lost one or two cells, five got one.

The tree stage of top F
-----------------------

From ``logs/8_cts.log`` (func, SS, the new estimate), after the padding:

.. code-block:: text

   core registers, column 0 to 3     mean 634.0, 632.2, 635.2, 617.0 ps
   apb tree 465.7 ps behind its mux, core tree 547.5 ps, scan_ph0 82.1 ps later at the APB mux
   lockup latches, column 1 to 3     624.2 to 645.6, 608.3 to 634.4, 618.6 to 618.7 ps
   partitions, pin plus view         642.4 (column 0), 632.6, 636.8, 606.5 ps (column 3)
   phase inputs' lead                core 115.3, column 0 105.4, columns 1 to 3 122.1, 122.0, 120.0 ps

Column 3's partitions sit 10 ps before their core registers unpadded,
less than half a delay cell, and column 0's phase input 9.9 ps short of
the target for the same reason.

Global route of top F
---------------------

The global-route stage (``logs/9_groute.log``, ``reports/9_groute_*.txt``)
ended without overflow (917,063 um). Its repairs left, on the stage's own
estimate:

.. code-block:: text

   mode      corner   setup     hold      (top E, record 22)
   func      SS       -47.8     +34.4     -43.5, +34.3
   func      FF       +139.3    +11.1     +143.3, +15.0
   shift     FF       +1021.1   +1.3      +999.9, +14.1
   capture   FF       +1020.8   +3.7      +1002.2, +14.7

Setup at SS is 4.3 ps worse than top E's on the same estimate, and the
routed top E met it by +6.2 ps before its ECO (record 22).

Route and the ECO's first round on top F
----------------------------------------

The route stage took 57 minutes to 0 violations (841,426 um, 454,549
vias). On its extraction the ECO's functional pass (``reports/eco.txt``)
read setup -14.9 ps (TNS -45.2 ps) and hold -8.0 ps, against +6.2 ps and
-3.9 ps on top E (record 22), and the padded branches at SS as follows:

.. code-block:: text

   branch                      top F, routed               top E, routed (record 24)
   APB registers (scan_ph0)    -1.5 ps from the core mean  +52.0 ps
   marker (scan_ph0)           +5.8 ps                     +96.9 ps
   partitions, columns 0 to 3  -13.9, -30.5, -28.4, -41.3 ps from their core registers
   lockup latches              -34.7 to -4.9 ps from their column's core registers

The tree stage now lands the two phase-0 branches within 6 ps of the core
registers. The column clocks and the latch runs came 5 to 41 ps early,
as the probe above foresaw from their trunks' estimate (the core
registers' error -7.9 ps, the partitions' +26.1 ps), so the pass added
one or two delay cells to each column and to 21 of the 24 latch runs.
The shift passes, on the same extraction with the changed nets
estimated, read the phase-0 branches at both corners:

.. code-block:: text

   pass        core registers        APB registers                  marker
   shift, SS   697.4 to 766.1 ps     740.2 to 749.6 ps (-1.6 ps)    753.8 ps (+8.0 ps)
   shift, FF   431.5 to 475.7 ps     455.0 to 463.5 ps (-2.8 ps)    472.6 ps (+11.0 ps)

Both lie inside the core registers' range at both corners, and the
marker's +11.0 ps at FF is the +11.2 ps that the swap probe foretold.

The first round's shift passes at SS and FF repaired hold on 14 and 52
nets and its capture pass at FF on 2 (the capture pass at SS changed
none), and its last pass routed the 165 nets without wires in 1 h 15 min (iterations 0 and 1 over the whole die, 37 and
35 minutes; 435, 89, 77, 2, 2 and 0 violations; 841,452 um).

The second round
----------------

On the first round's extraction (``reports/eco_b.txt``) the functional
pass read setup +2.4 ps and hold +5.0 ps, and the branches at SS:

.. code-block:: text

   partitions, columns 0 to 3   +6.9, -8.6, -7.3, +3.9 ps from their core registers
   lockup latches               -15.7 to +10.1 ps from their column's core registers
   APB registers (scan_ph0)     -1.7 ps from the core mean
   marker (scan_ph0)            +5.6 ps

One latch (scan_lockup_24, -15.7 ps) got one more cell, and setup was
repaired to +11.4 ps on the estimate, which changed 6 nets. The shift
passes at SS and FF and the capture pass at SS found their modes met
(shift hold +25.3 ps at SS and +5.4 ps at FF) and changed nothing, and
the capture pass at FF, the round's last, routes the 6 nets. On this
extraction in shift the APB registers read -1.7 and -3.1 ps and the
marker +7.8 and +10.8 ps from the core mean at SS and FF, inside the core
registers' 697.4 to 766.1 ps and 431.5 to 475.7 ps.

Top F after the second round's passes, ahead of that round's route
(``10_eco_b_capture_slow.odb``, ``scripts/layout_png.tcl``):

.. image:: gconv_engine/25_eco_b_capture_slow.png
   :width: 640

What was not run
----------------

- The second round's detailed route of its 6 changed nets had not ended
  when the session closed, so top F has no final database, no sign-off
  run and no own check, and its branches have not been read on sign-off's
  extraction.
- The lockup latches and the partitions were read only on the ECO's own
  extraction at SS, in func. No figure above gives them at FF.
- The tree stage still leaves the column clocks and the latch runs 5 to
  41 ps early at SS after routing, and relies on the ECO to set them.
- The partition was not laid out or signed off again: its database and
  views are those of records 12 to 24.

``.ci/run`` on a clean clone of commit 1b8e15b, with top F's ECO running
beside it, ended "11 passed, 0 failed" in 65 minutes. The later commits
of this record change documents alone.

Next
----

- Finish top F (the second round's route, then finish and GDS), run
  sign-off and every own check, and read every padded branch against the
  core registers' range at SS and FF on sign-off's extraction.
