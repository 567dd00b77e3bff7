Twelfth pass: APB bridge mend and the shared bump array (top E), first part
===========================================================================

Run on 2026-12-26 at commits c11ad01 (RTL and bench) and 827f501 (power
grid), on a new machine with an empty build cache. The partition was built
again from the same files and came out byte for byte the database that
records 15 and 19 signed off:

.. code-block:: text

   group_bank/final.odb   155a5bfdddba60cefc0d821e9b5d639c

Its sign-off run (``make signoff-run-group_bank`` at 6 cores, beside the
top's flow) on the files of commit c11ad01, whose bench has the new run
``core_reset_sweep``, ended as record 15's did:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 3932 s
   figures: ... cell_area_um2=7711.6 ... power_mw=40.448 period_ns=0.943 setup_slack_ns=0.012446 hold_slack_ns=0.004073 ...
   SIGNOFF PASS group_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top changes in two ways, and is called top E here.

APB bridge
----------

A COMMAND write cut by a core reset of three core edges was performed after
the reset at some positions of the reset, because the core side's request
synchronizer was cleared by the core reset and read the request low for
two edges after it. The APB side also took a flag that the core reset port
cleared asynchronously (core_alive) straight into its flops. The mend is
in the RTL (commit c11ad01): the request synchronizer and the acknowledge
keep running through a core reset, and the core side answers a request that
it has not seen low since its reset with an error and does not perform it.
The APB side no longer has any copy of the core reset, and every access ends
through the handshake.

The new bench run ``core_reset_sweep`` cuts a TILE_IN and a LAYER at 48
positions each, one core cycle apart, over the whole access:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL
     - positions that fail
     - writes that end with PSLVERR
   * - before the mend
     - 40 of 96 (TILE_IN 0-4, 7-14, 18-25; LAYER 0-4, 8-14, 18-24)
     - not counted
   * - after the mend
     - 0 of 96
     - 2 of 96

Before the mend the bench stops at its limit of 10 failures. The full list
comes from a scratch copy of the bench with the limit raised. After the
mend, most cut writes end without PSLVERR because the core side had
performed them before the reset, which then cleared them. The existing run
``core_reset`` now sees an access during a core reset end with PSLVERR
after 4 wait states rather than at once, and its limit follows the
interface specification. ``signoff run --only
lock,design,bench,coverage,mutants`` on c11ad01 passed, with the same two
mutant survivors (22 and 91) as before. Top synthesis gives 31,496 cells.

Bump array and grid
-------------------

Top D's grid was analysed with a bump array for each supply at 50 um
pitch, offset by 25 and 23 um, 105 sites a supply, which is about twice the
bumps of one array at 50 um pitch. The grid was redrawn for one array,
15 columns by 7 rows, shared by the two supplies.

Each candidate was drawn on the top's floorplan by the power-grid stage's
script and solved with OpenROAD's ``analyze_power_grid`` (the platform's
layer values, M8 and M9 at 0.01) with the eight partitions at their
sign-off power, 40.448 mW each, and the top's own cells left out. These are
scratch runs, not in the flow. On top D's grid and sites this solver gives
1.843% on VSS, where top D's sign-off read 1.84% (record 18), so it is used
to compare grids. Figures are the worst drop at 1.0 times, in percent of
0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 56 14 14 16

   * - grid and sites
     - VDD
     - VSS
     - feed points (VDD, VSS)
   * - top D: two arrays, three straps a column, M8 1.6 um at 10 um
     - 1.771
     - 1.843
     - 315, 315
   * - top D's sites, M8 at 6 um
     - 1.714
     - 1.657
     - 315, 315
   * - shared array, supplies alternating along rows and columns, two
       straps of each supply a column, M8 at 10 um
     - 3.629
     - 2.371
     - 106, 104
   * - shared array, columns alternating, four straps a column, M8 at 10 um
     - 2.757
     - 2.314
     - 224, 196
   * - alternating rows and columns, M8 at 6 um
     - 2.186
     - 1.986
     - 106, 104
   * - columns alternating, M8 at 6 um
     - 1.771
     - 1.929
     - 224, 196
   * - columns alternating, M8 2.0 um at 6.4 um
     - 1.786
     - 2.000
     - 224, 196
   * - alternating rows and columns, M8 at 6 um, six M9 straps between columns
     - 1.857
     - 1.686
     - 106, 104
   * - columns alternating, M8 at 6 um, six M9 straps between columns
     - 1.500
     - 1.643
     - 224, 196
   * - columns alternating, M8 at 6 um, eight M9 straps between columns
     - 1.443
     - 1.571
     - 224, 196
   * - the same with M8 1.8 um at 6 um (commit 827f501)
     - 1.416
     - 1.500
     - 224, 196

The worst point is over a partition in every case. With the bumps of each
supply 100 um apart the drop grows mostly in M8 and M9 between the bump
columns, so M8 straps every 6 um and M9 straps between the columns took
most of it back. Four straps of one supply under each pad feed a bump at
four points, against two where the supplies alternate along a column as
well. pdngen dropped M9 straps at 1.2 um of space (all but one VDD strap
in a trial with six straps 3.0 um apart under each column), so the straps
stand 2.2 um apart. With top D's sites on M8 at 6 um the drop is still
1.7%, which puts most of what is left below M8. VSS has seven columns
against eight of VDD, and is the worse rail.

The project's own shift check (``scripts/ir_shift.tcl``) on top E's tree
database, at 1.25 times shift power:

.. code-block:: text

   group_bank shift IR drop: worst 0.135% (0.944 mV, VSS) at 1.25x shift power, limit 0.50%
   VDD            125            4.613            0.659       2.50  u_bank1 (92.7240, 62.1000)
   VSS            125            4.913            0.702       2.50  u_bank1 (92.5320, 62.1020)

Top D read 0.854% on its final database (record 18).

Top E through global route
--------------------------

The top's stages ran at the pinned thread counts. Global route ended with
no overflow:

.. code-block:: text

   repair round 1: setup -43.2 ps, hold 1.4 ps
   repair round 2: setup -42.9 ps, hold 1.7 ps
   repair round 3: setup -43.7 ps, hold 13.6 ps
   before detailed routing: setup -43.5 ps, hold 15.0 ps
   Total wirelength: 915773 um, overflow 0 on every layer

Top D's rounds read -34.0 and -22.8 ps, and -17.6 ps after the guard
(record 16). The worst paths of top E run from weight_load_valid into the
weight-load port's credit counters (credit[2], credit[14], -43.5 and -43.4
ps) and accept_remaining[7] (-40.8 ps): five gates after the input buffer.
In top E's netlist the select by weight_load_valid is folded into the
credit increment and decrement, although the RTL works out both counts from
registers. Top D's netlist was not compared. A scratch session that reads
the global-route database as the stage's guard does gives the same -43.8
ps, and shows where the path loses its time:

.. code-block:: text

   726.6  reference clock pin (u_gather_crossbar/crossbar_in[259]), late delays
   470.0  input external delay
   243.2  weight_load_valid to credit[2]/D, port driver and five gates
   633.4  capture clock at credit[2], early delays
     0.0  clock reconvergence pessimism
   -43.8  slack

The credit register's own clock arrival is 728.2 ps against a mean of
726.1 ps over 5,815 core registers, so the tree is balanced. The input
delay counts from the reference register's clock pin, whose path shares
the core tree's trunk down to core_clock_l1_0_2 (497 ps) with the capture
path, but the timer gives no reconvergence credit between the two, so the
capture side loses the full OCV spread of the trunk (about 90 ps). Whether
top D's netlist had a shorter path here was not checked.

A trial kept the two credit counts as nets in synthesis (a keep attribute
on credit_kept_count and credit_taken_count), in a scratch tree. Its
placement moved, and the worst path at placement became one in the swap
control (u_swap_control/layer_source_bank, -46.2 ps with ideal clocks,
against -0.03 ps for top E). It was dropped and is not in the flow.

.. image:: gconv_engine/20_groute.png
   :width: 640
   :alt: Top E after global route

Detailed route and the ECO's functional pass
--------------------------------------------

Detailed route at 12 threads ended clean:

.. code-block:: text

   violations after the first iteration 11,263, 0 at the end
   Total wire length = 842346 um
   cpu time = 09:02:16, elapsed time = 00:57:46, peak = 23002.00 (MB)

The ECO's functional pass (``reports/eco.txt`` and its log):

.. code-block:: text

   routed: setup WNS -96.5 ps, TNS -536.3 ps, hold WNS -8.9 ps, 1 pins over 310 ps
   column 0: partition pins plus view 57.2 ps from the core registers (620.3 ps), -3 delay cells of 19.3 ps
   column 1: partition pins plus view 43.2 ps from the core registers (617.8 ps), -2 delay cells of 19.7 ps
   column 2: partition pins plus view 35.0 ps from the core registers (594.7 ps), -2 delay cells of 20.3 ps
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   repair_timing: WNS -96.506 ps at the start, 11.137 ps at the end (5 resized, 1 cloned)
   [INFO RSZ-0032] Inserted 5 hold buffers.
   nets rerouted: 32
   detailed route: 0 violations, elapsed 1 h 03 min

The stage's own report (``flow/gconv_engine/report.tcl``) on the pass's
database with the extraction that the next pass wrote:

.. code-block:: text

   10_eco_func, mode func, corner slow: setup WNS -105.1 ps, TNS -623.2 ps, hold WNS 24.5 ps
   10_eco_func, mode func, corner fast: setup WNS 195.9 ps, hold WNS 4.0 ps

The worst paths run from u_swap_control/running_phase[1] to the per-column
layer_source_bank registers (-105.1, -103.9 and -102.5 ps), with the same
cells before and after the pass:

.. code-block:: text

   609.8  launch clock at running_phase[1]
    98.4  clock to output, then 52.9 in a wire buffer
   207.1  OR4x2 (SLVT) driving 25.7 fF
   171.6  OR3x2 (SLVT)
   349.7  eight more stages, four of them wire buffers
   509.9  capture clock at layer_source_bank[3], with 43.3 of reconvergence credit
  -105.1  slack

Two things make it: the capture clock of the column registers is 100 ps
earlier than the launch, and the ECO's column balance took two or three
delay cells of about 20 ps out of columns 0 to 2 for the partitions' pins.
The pass's setup repair then worked on wire load models (EST-0027), not on
the extraction, and read +11.1 ps where the database it left reads
-105.1 ps. Top D's pass had a routed WNS of -16.8 ps to repair (record 17),
so the same blind repair did not show there. The repair must work on
parasitics that follow the routing before top E can close. The miss stands
in ``signoff/pending`` until a sign-off run reads it. A probe on the
routed database shows where to start: after ``global_route
-start_incremental``, the global-route estimate reads -82.1 ps against the
extraction's -96.5 ps, but ``repair_timing`` on that estimate stopped with
GRT-0228 (edge usage 65535 against a limit of 3300 at one edge).

.. image:: gconv_engine/20_eco_func.png
   :width: 640
   :alt: Top E after the ECO's functional pass

Not run yet
-----------

The session ended in the ECO's shift pass at SS. The remaining ECO passes,
the threshold-voltage stage, finish and GDS, the top's sign-off (with its
crossing check on the mended bridge), the views, the scan shift and
four-state simulations and the other own checks have not run on top E, so
the top is not signed off on the mended RTL and the new grid. Its setup
miss after the functional pass is open.
