Ninth pass: data slew at global route, slew across the levels, the partition from an empty folder
==================================================================================================

Run on 2026-12-24 and 25. Three things:

- the top's data slew, the class left open by record 15, fixed where it
  arises: at global route, before the detailed route, on top C's tree
  database (top D),
- a probe of slew across the levels, read flat, which found pins inside the
  partitions that neither level's sign-off judges,
- the first steps of the release run: both levels built from an empty build
  folder up to the top's tree in a clone of commit b990d79, then the top's
  global route at commit 89cb87d.

The layout tools ran at the pinned thread counts (8, route 12, ECO route 8).

Data slew: the global-route estimate against sign-off
-----------------------------------------------------

The global-route estimate on top C's ``9_groute.odb`` (the same database as
top B's), read again in a session of its own with the flow's layers, SDC and
wire settings, and then with the kit's M2 to M7 wire capacitance at 1.5
times (``set_layer_rc`` on the values of the platform's ``setRC.tcl``),
against top B's sign-off at SS (top B has the drivers that global route
saw; top C's sign-off is after the threshold-voltage swaps):

.. code-block:: text

   pin                               estimate   estimate, C x 1.5   sign-off SS (top B)
   u_weight_load_port/place19393/A   268.5 ps   388.0 ps            380.8 ps
   u_weight_load_port/_11248_/A      268.2 ps   387.6 ps            380.2 ps
   u_weight_load_port/_10335_/A1     265.5 ps   383.9 ps            375.4 ps
   u_weight_load_port/place19997/A   208.9 ps   306.4 ps            362.5 ps
   u_gather_crossbar/place23358/A    258.2 ps   380.4 ps            (top C: 346.8 ps)
   hold28093/A (tile_in_data[2])     215.0 ps   318.2 ps            (top C: 347.3 ps)

   pins over         320 ps   272 ps   224 ps
   estimate              82      154    2,007
   estimate, C x 1.5  1,345    3,612    7,776

So the scaled estimate matches sign-off on the long spine nets within 2.5%,
but over the whole design it puts 1,345 pins over 320 ps where sign-off has
14: it holds for long nets beside other long nets, not for all. A flat
margin would repair thousands of pins as well: ``repair_design
-slew_margin 40`` on that database (a target of 192 ps, with 4,642 pins
over it) had not ended after 20 minutes, and was stopped.

Data slew: the fix at global route (top D)
------------------------------------------

Two changes to the top's global-route stage, both made before any detailed
route, so that the buffers are placed and routed by the normal route:

1. Each repair round now runs ``repair_design`` twice. The first is the
   flow's own, on the kit's estimate with the 15% margin. The second takes
   only the long nets, the nets with a load over 181 ps on the kit's
   estimate and a bounding box of at least 80 um (the pins over 320 ps at
   sign-off were on nets of 88 to 205 um), and repairs them on the estimate
   with 1.5 times the wire capacitance, with every other net held by
   dont_touch. 181 ps is 272 ps (320 ps less the margin) over 1.5, below
   which no net can miss on the scaled estimate.
2. The north-edge inputs (195 nets) take a spacing rule of three times the
   minimum on M6 and M7, where they cross the upper-row partition with no
   row for a buffer, and are left out of the second repair.

A design-wide limit of 320 ps was added as well, after the probe below:
the repairs now see the partitions' input pins, which the partitions'
views leave without a limit.

First try, stopped. With the spacing rule given before the first global
route, round 1 ran as planned up to its hold repair:

.. code-block:: text

   north-edge inputs: 195 nets take north_input_spacing (M6, M7 at three times the minimum spacing)
   [INFO RSZ-0034] Found 384 slew violations.
   [INFO RSZ-0038] Inserted 591 buffers in 362 nets.
   repair round 1: 1067 long nets, 1501 pins over the slew limit on the coupling estimate
   [INFO RSZ-0039] Resized 195 instances.
   [INFO RSZ-0038] Inserted 1775 buffers in 947 nets.
   repair round 1: 246 pins over the slew limit on the coupling estimate after its repair
   setup repair: WNS -95.8 ps to -23.3 ps
   [INFO RSZ-0046] Found 385 endpoints with hold violations.

The hold repair had not ended after 36 minutes. Stack samples (gdb) put
every sample in the global router's overflow iterations, run again for
each hold buffer through the incremental global route. The second try
legalized the buffers and routed in full before the timing repair; its
hold repair ran the same way, and it was stopped after 18 minutes of it.
Two probes on top C's tree database then ran ``repair_timing -hold`` on a
fresh global route, alike but for the spacing rule:

.. code-block:: text

   without the rule: 553 hold buffers, 355 s
   with the rule:    545 hold buffers, 2,902 s

So the rule is now given at the route stage, after the repairs, with one
more full global route so that the detailed route's guides leave its room
(``flow/gconv_engine/north_inputs.tcl``, commit 89cb87d).

Top D at global route
---------------------

The third try (commit 89cb87d) on top C's tree database, from
``9_groute.log`` and the mode sessions' logs:

.. code-block:: text

   round 1, kit's estimate:      [INFO RSZ-0034] Found 449 slew violations.
                                 [INFO RSZ-0038] Inserted 763 buffers in 433 nets.
   round 1, long nets:           repair round 1: 921 long nets, 1335 pins over the slew limit on the coupling estimate
                                 [INFO RSZ-0038] Inserted 1459 buffers in 813 nets.
                                 [INFO RSZ-0032] Inserted 579 hold buffers.
                                 repair round 1: setup -34.0 ps, hold 9.9 ps
   round 2, long nets:           repair round 2: 131 long nets, 215 pins over the slew limit on the coupling estimate
                                 [INFO RSZ-0038] Inserted 91 buffers in 64 nets.
                                 repair round 2: setup -22.8 ps, hold 12.5 ps
   shift, capture (SS, FF):      setup 860.9 ps and over, hold 14.9 ps and over
   func guard:                   before detailed routing: setup -17.6 ps, hold 14.9 ps
   global routes with a report:  0 overflow in all 8 (stage and route stage)
   cells after round 2:          43,921

Top B's global route gave setup -29.5 ps and hold +14.8 ps before detailed
routing (record 14), so the long-net buffers cost no setup; they shorten
the wires that limit it. The round-1 repair of the kit's estimate found 65
more violations than top B's (449 against 384) and repaired 71 more nets
(433 against 362); the design-wide limit, which now covers the partitions'
pins, is the one change to that repair, though the nets were not listed. Each round took
about 20 minutes in its long-net repair, whose every repeater updates the
incremental global route.

The same estimates as above, on top D's ``9_groute.odb`` (pins of the
partitions included, under the design-wide limit):

.. code-block:: text

   pin                               top C's groute   top D's groute   (kit's estimate)
   u_weight_load_port/place19393/A   268.5 ps          76.4 ps
   u_weight_load_port/_11248_/A      268.2 ps          76.0 ps
   u_weight_load_port/_10335_/A1     265.5 ps          71.4 ps
   u_gather_crossbar/place23358/A    258.2 ps          41.1 ps

   pins over 320 ps      kit's estimate   C x 1.5
   top C's groute                    82     1,345
   top D's groute                     4       203

Four pins stay over 320 ps on the kit's estimate: two loads of one
weight-load net (459.6 ps at u_weight_load_port/_10961_/A) and the
read_address[5] pins of u_bank6 and u_bank7 (356.9 and 395.9 ps). Read
from the database, each of the two nets has a BUFx16f repeater at one end
(u_weight_load_port/wire27975 and wire23806) and loads at both ends, 180
to 195 um apart, and neither net is held by dont_touch; which session left
them so was not traced. Of the
203 on the scaled estimate, 119 are in the crossbar, 31 in the weight-load
port and 20 are partition pins. Which of them sign-off reads over 320 ps is
not known until top D is extracted: the scaled estimate matched sign-off on
long nets beside other long nets and overstated most others (above).

The layout picture of top D's global-route database is
``gconv_engine/16_groute.png`` (``scripts/layout_png.tcl`` on
``9_groute.odb``): the long-net buffers sit in the spine with the rest, and
no partition outline or channel changed.

Slew across the levels
----------------------

Sign-off times the top with the partitions as Liberty views, whose input
pins carry no slew limit, and each partition alone with a BUFx2 driving
each input and no wire. Neither sees a pin inside a partition that a long
top net feeds. A flat read of top C at SS (both netlists, sign-off's SPEF
of each level, each partition copy under its path), with
``report_check_types -max_slew``:

.. code-block:: text

   75 pins over 320 ps in func and in shift: 14 at the top (as many as sign-off's),
   61 inside the partitions, each the first cell behind a partition input
   input            pins  worst
   gather_data        25  1,164 ps
   scan_in            15  2,998 ps (u_bank7/hold16450/A, behind scan_in[2])
   load_data          10    657 ps
   read_address        8    550 ps
   gather_valid        2    345 ps
   read_enable         1    391 ps

The scan inputs are the worst: a top scan link to u_bank7 has a bounding
box of 541 um and one BUFx6f to drive it. At FF the same pin reads
2,954 ps (the check's own test run on top C's FF parasitics). Flat setup and hold pass with these slews (record 15),
since the timer computes the delays with them, but the pins break the
kit's limit. The own flat-timing check now judges slew on every pin, read
flat, and fails on top C:

.. code-block:: text

   FAIL flat timing shift slow: register paths setup WNS 0.875, hold WNS 0.005 ns;
        failing: slew, 75 pins over their slew limit (61 inside partitions),
        worst u_bank7/hold16450/A 2998.0 ps

Its test now also runs it with a limit of 20 ps, which most pins break, and
expects the failure.

The partition from an empty folder
----------------------------------

A clone of commit b990d79 with an empty build folder ran ``make
group_bank-gds group_bank-final-views`` and then ``make gconv_engine-cts``
at low priority beside the other runs (partition: 1 h 5 min to its views).
Against the build folder that every record since 12 signed off:

.. code-block:: text

   group_bank/final.odb, final.v, views (Liberty, LEF)   identical (MD5)
   group_bank/final.gds   8,758,224 records; only the 193 date stamps differ (BGNLIB, BGNSTR)
   gconv_engine/2_floorplan.odb to 8_cts.odb             identical (MD5)

So at the pinned thread counts both levels rebuild the same database from
the committed files, up to the top's tree.

Top D after detailed routing
----------------------------

The route stage gave the north-edge inputs their spacing rule and routed
globally once more (no overflow), then routed in detail with 12 threads:

.. code-block:: text

   north-edge inputs: 195 nets take north_input_spacing (M6, M7 at three times the minimum spacing)
   violations after each pass: 11,310, 1,441, 709, 31, 1, 1, 0
   Total wire length = 860479 um   (top B: 855,767 um)
   elapsed time = 00:54:48          (top B: about 38 minutes)

The ECO stage's functional pass then extracted the routed database and
read it at SS and FF before any change (the first figures of its log;
top B's routed database in the same place read 126 pins over 310 ps):

.. code-block:: text

   max slew (limit 310 ps, design-wide, so the partitions' pins too)
   u_weight_load_port/_10961_/A          310.0  394.9  -84.9 (VIOLATED)
   u_weight_load_port/place19865/A       310.0  393.7  -83.7 (VIOLATED)
   u_gather_crossbar/_13542_/B           310.0  324.3  -14.3 (VIOLATED)
   u_gather_crossbar/_17604_/B           310.0  324.1  -14.1 (VIOLATED)
   u_weight_load_port/place18495/A       310.0  320.1  -10.1 (VIOLATED)
   u_weight_load_port/place18496/A       310.0  320.1  -10.1 (VIOLATED)
   setup repair:  WNS -16.825 ps, 12 endpoints (result_out_data ports) -> +10.019 ps, 16 cells resized
   hold repair:   WNS -8.335 ps (u_tile_in_port/beat_data[4]) -> +5.399 ps, 5 hold buffers

So on the flow's own extraction the pins over 310 ps fell from 126 to 6,
and no partition pin is among them. Four of the six are loads of the one
net that the global-route estimate also left over (u_weight_load_port's
_10961_ net, 459.6 ps there); the threshold-voltage stage comes after the
ECO for such pins. Setup before the ECO is 11.3 ps worse than top B's
(-5.5 ps) on output ports of the result port, and the ECO's resizing met
it. The ECO's detailed route left 237 violations after its first pass
(126 on top B's ECO) and was stopped at the end of the session in its
second; the later ECO passes, the threshold-voltage stage, the finish and
sign-off of top D did not run in this session.

The release clone (commit 89cb87d, from the partition and tree built
there from an empty folder) ran the global-route stage as well. Its
``9_groute.log`` has the same figures line for line (921 and 131 long
nets, setup -34.0 and -22.8 ps), and the stage's output, ``9_groute.odb``
and its guides, is identical to top D's (MD5), as are the test-mode
sessions' databases; only the functional session's intermediate file
differs in its bytes, while every session that reads it writes the same
database. So the release run reproduces top D up to global route.

What was not run
----------------

- Top D has no sign-off run and no flat run. Its figures above are the
  flow's own: estimates at global route and the ECO stage's extraction
  after detailed routing. Its ECO stage was stopped at the end of the
  session, so no final database exists.
- The design-wide limit is set only in the global-route stage's functional
  session. The placement, tree and test-mode repair sessions still see no
  limit at the partitions' pins; the global-route repair buffers those nets
  after them.
- No ``make signoff`` ran in this record. The release run from an empty
  folder stands at the top's global route (above).

Next
----

- Finish top D (ECO, threshold-voltage stage, finish, GDS), then sign it
  off after the partition's run, and run the own checks, flat slew among
  them.
- The weight-load net that stays over the limit through global route
  (u_weight_load_port/_10961_/A) and the read_address[5] pins: read why
  the repairs leave them.
- Continue the release run in the clone from its stamps once top D signs
  off, through ``make signoff``.
