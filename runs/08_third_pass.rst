Third pass: latch tree, port buffers, ECO margins, crossings
=============================================================

Run on 2026-12-23 from commit 5fea267 on. The partition is that of record
07. Record 07's top database was signed off a second time (SIGNOFF OPEN, see
that record). The top was then built again from its tree stage on (``make
gconv_engine-gds``, 8 threads) with the changes below, in a second checkout
with its own build folder. That build ended with 242 routing markers, so
only the crossing entries went into the project; the flow change that was
tried is kept beside this record as ``08_third_pass.diff`` (against commit
80c4363), and the flow stays that of record 07.

Changes tried
-------------

* The lockup latches' clock nets now get a tree. Each column's latches hang
  on one net behind a BUFx4, as before, and that net is listed to the tree
  builder with the strip nets, so the builder buffers it across the column.
  The tree stage then pads the latch branch to the column's core registers,
  measured at the latches themselves:

  .. code-block:: text

     column 1: lockup latches 664.9 ps
     lockup latches, column 1     8 sinks  mean 668.3  min 661.1  max 684.9 ps

* Every output port that a gate still drives gets a BUFx2 beside its pin
  in the tree stage, by odb, as the partition's tree stage does for its
  scan_out ports. That is the 32 scan_out ports and scan_phase0, the 33
  ports of record 07's port_buffers miss.
* The ECO stage repairs setup with 10 ps of margin, since sign-off read
  setup 7 ps worse than the stage's own extraction in record 07. Hold keeps
  its 5 ps (below).

Crossing entries
----------------

This change went into the project. The [[crossing]] entries now name the
held registers by their output nets, which carry the bridge's port names in
the flat netlist (``u_apb_core_bridge/core_write`` for ``write_q``, and so
on), and the scan inputs have an entry of scheme other for the functional
mode. ``signoff run signoff/gconv_engine.toml --only crossings`` on record
07's database passed every crossing item. Its one failure was the pending
row, which had nothing left under it and was removed:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed, 42 s
           fail pending/*: nothing fails under the pending row gconv_engine:crossings:*: remove the row
           note: listed with a reason, and not verified: other/core_rst_n, other/scan_in

IR drop at the partitions
-------------------------

Record 07's functional drop (3.63% on VSS) lies at the partitions only. The
top's own cells see at most 6.2 mV (0.9%); the eight partitions read 18.4
to 25.4 mV, the lower row worse than the upper. The check's current table
(``ir/VSS.current.csv``) shows how a partition is fed: each of its 61 M5
VSS pin stripes takes its share of the partition's current at one node, the
stripe's middle, and carries it to the nearest crossings with the top's M6
straps, 5 um away on either side.

.. code-block:: text

   M5,670.7400,57.1600,M5,670.7400,62.1000,6.055e-04
   M5,670.7400,62.1000,M5,670.7400,67.9600,5.172e-04

At 0.463 ohm a square, 4.9 um of a 0.12 um stripe is 19 ohm, so about 11 mV
of the 25.4 mV lies in the pin stripe alone, and the rest mostly in the M6
straps, 0.288 um wide and 10.8 um apart, that cross the partition.

One change of the feed model was tried on record 07's database with the
check's own script (``ir/VSS.tcl``, sources edited). It was not made in this
pass:

==================================================================  ========
feed model                                                          VSS drop
==================================================================  ========
one 1.8 um point on each strap under a bump (sign-off, record 07)   3.63%
five points along each strap under a 16 um pad                      3.02%
==================================================================  ========

The pad model halves the average drop (1.41 to 0.65 mV) but leaves the
partitions' nodes at 21.1 mV. Its feed points also leave the core on the
top VSS row, whose bumps sit 2.2 um from the core's edge, so the bump rows
themselves must move first. The fix needs the power-grid stage: M6 straps
over the partitions at a quarter of the pitch (2.7 um), which brings the
stripe's node within 1.35 um of a crossing, and bump rows kept half a pad
inside the core. Both change the grid and so need a rebuild from that stage.

ECO stage: hold margin and a capture pass
-----------------------------------------

The first ECO run of this pass repaired hold with 10 ps of margin and then
ran a second pass on the capture constraints, which time the scan inputs
into the partitions and the APB bridge's held fields into the core
registers on one clock. The functional mode leaves those paths without a
hold check, and they were record 07's hold misses in shift and capture
(-43.8 ps at SS, -11.7 ps at FF). Neither part served:

.. code-block:: text

   routed: setup WNS -16.8 ps, TNS -20.2 ps, hold WNS -38.4 ps, 282 pins over 310 ps
   [INFO RSZ-0032] Inserted 1342 hold buffers.
   attempt 1: u_gather_crossbar/crossbar_in\[698\]$_DFFE_PP_/SE had no access point, wires of 7 nets removed
   [INFO DRT-0199]   Number of violations = 299.      (the last 61 iterations)
   [ERROR GRT-0232] Routing congestion too high.       (capture pass, incremental global route)

The 1,342 hold buffers (578 with 5 ps in record 07) crowd the spine, where
the 299 markers lie (113 shorts and 91 spacing markers, 172 of all on M2,
every one between y = 122 and 222 um). The stage wrote its database with
them, since its detailed route did not count what was left (see the guard
below); sign-off's routing check would have failed it. The capture pass then found the spine too congested for its
incremental global route. The ECO stage was run again from the same routed
database with 5 ps of hold margin and the functional pass alone. In the
tried change, eco.tcl keeps the capture pass (ECO_MODE) and the Makefile
leaves it out.

Second ECO run
--------------

With 5 ps of hold margin the functional pass still added 836 hold buffers
(the routed database read hold -38.4 ps, against -29.3 ps in record 07) and
225 slew buffers. Its detailed route stopped on DRT-1231 at the same pin in
its second iteration, freed the pin's neighbours and started again, and then
stalled at 242 markers for 60 iterations:

.. code-block:: text

   Number of violations = 5834, 257, (DRT-1231) 12695, 1473, 828, 264, 242, 242, ...
   90 Metal Spacing, 73 Short, 48 Lef58CutSpacingTable, 24 Lef58EolKeepOut, 7 Lef58SpacingEndOfLine
   srcs: net:VDD net:clknet_0_core_clock_l4_4_1_net

The markers lie along the spine again (y = 122 to 222 um, 136 of them on
M2), and 63 of them are between a supply net and a signal or clock net, 49
with the strip trees' root nets, which the ECO stage does not mean to
touch. Record 07's ECO routed clean with no setup margin, the old
tree stage, 578 hold buffers and a retry at other pins. We have not found
which of these differences causes the stall. No clock cell moved in the ECO
(a comparison of the routed and ECO databases finds 717 cells moved or
resized, fillers and resized logic only), and 51 of the supply markers are
M2 spacing between a rail and a strip tree's root net at y = 191 to 193 um,
where those roots leave the spine; those nets had routed clean in the route
stage.

Partial sign-off of the second build
------------------------------------

The second build's final database, markers and all, was timed with
``signoff run signoff/gconv_engine.toml --only
parasitics,slack,clocks,electrical,structure -j 8`` in a folder of its own,
to see what the changes tried had done. Its parasitics come from wires with
242 markers, so these figures are a guide, not a sign-off:

==========================================  ===================  ===================
item                                        record 07            second build
==========================================  ===================  ===================
setup, func SS                              -7.1 ps              +0.3 ps
hold, func FF                               -1.5 ps              +3.0 ps
hold, shift and capture SS                  -43.8 ps             -36.0 ps (scan_in[7])
hold, capture FF                            -11.7 ps, 226 ends   -5.8 ps, 23 ends
pulse width, lockup latches                 -328 ps              met
output hold, apb_prdata                     -0.8 ps              met
clock slew at TT (limit 60 ps)              705.9 ps, 27 pins    135.8 ps, 18 pins
slew at SS (limit 320 ps)                   33 pins, 790 ps      9 pins, 488 ps
port_buffers                                33 ports             met
==========================================  ===================  ===================

.. code-block:: text

   fail slew/func/TT: 135.84 ps (at most 60), scan_lockup_24/CLK; 18 of 5898 pins over
   fail slew/func/SS: 9 pins over; worst eco_slew_buffer_69/Y 0.4878 ns (at most 0.32), scan_lockup_21/D 0.3601 ns
   fail hold/shift/SS: -0.035953 ns (at least 0), scan_in[7] to u_bank1/scan_in[3]; 9 of 14215 endpoints miss

The port buffers, the setup margin and the latch tree do what they were for,
though the latches' clock pins still read 136 ps of slew, against 60 ps,
behind the tree that the builder made for them. That tree is two levels of
BUFx12f a column, and each leaf buffer drives four latches spread over up to
80 um by 90 um (column 1: x = 134 to 216 um, y = 126 to 217 um), since the
latches sit beside their chains' first top flops. Next, in this order: find
what stalls the ECO's detailed route, give the latch branch a stronger tree,
and bring the capture pass back once the spine has room.

What was not run
----------------

The second build had no full sign-off run and no own checks: its routing
markers fail it before either would say more. The own checks of record 07
stand for the project's flow, which did not change.

ECO stage guard
---------------

The ECO stage's detailed route now counts the markers in the router's
report (``eco_route_markers`` in ``flow/eco_slew.tcl``) and stops when any
are left, or when the report is missing, instead of writing the database.
On the second build's report it counts 242; ``scripts/tests/
test_eco_route_markers.sh`` shows it passing an empty report and stopping on
one marker and on a missing report. Record 07's ECO left no marker, so the
guard changes no result, but the ECO stages of both levels will run again at
the next ``make`` since their script changed.
