Tenth pass: top D's ECO, a crash on the spacing rule, and the slew left after global route
==========================================================================================

Run on 2026-12-25. Top D (record 16: top C's tree database, with the
long-net slew repair at global route and the north-edge spacing rule at
the route stage) was taken on from its routed database through the ECO
stage. The layout tools ran at the pinned thread counts (8, route 12, ECO
route 8).

The ECO stage at commit 444d260
-------------------------------

The stage's five passes ran in turn on ``9_route.odb``, each on its own
extraction of the pass before. From ``reports/eco*.txt`` and the passes'
logs:

.. code-block:: text

   func (SS, FF)    routed: setup WNS -16.8 ps, TNS -24.0 ps, hold WNS -8.3 ps, 6 pins over 310 ps
                    column 0: partition pins plus view 42.9 ps from the core registers (609.9 ps), -2 delay cells of 19.2 ps
                    column 1: partition pins plus view 52.7 ps from the core registers (592.6 ps), -3 delay cells of 19.7 ps
                    [INFO RSZ-0051] Resized 16 instances: 8 up, 0 up match, 0 down, 8 VT
                    [INFO RSZ-0032] Inserted 5 hold buffers.
                    nets rerouted: 47
                    detailed route: 237 violations after its first pass, 0 at the end, 1 h 15 min
   shift (SS)       routed: setup WNS 863.1 ps, TNS 0.0 ps, hold WNS -31.7 ps, 6 pins over 310 ps
                    [INFO RSZ-0046] Found 39 endpoints with hold violations.
                    [INFO RSZ-0032] Inserted 49 hold buffers.
                    nets rerouted: 98
                    detailed route: 1 h 6 min
   shift (FF)       u_weight_load_port/_10961_/A          310.0  391.4  -81.4 (VIOLATED)
                    u_weight_load_port/place19865/A       310.0  390.1  -80.1 (VIOLATED)
                    [INFO RSZ-0046] Found 4 endpoints with hold violations.
                    [CRITICAL ODB-0445] No undo_updateField support for type dbTechNonDefaultRule

The hold repair of the shift pass at FF stopped the session. The
resizer's undo journal cannot restore a change to a non-default rule, and
the only such rule in the database is the north-edge inputs' spacing
rule, which record 16 gave at the route stage. The functional pass and
the shift pass at SS repaired hold too, but undid no move.

For the first quarter of its detailed route the functional pass shared the
machine with the release clone's detailed route (12 threads): the two
sessions held 21 and 19 GB of the 47 GB, and the route's own peak had been
21.7 GB, so the clone's route was stopped.

The fix (commit 932f033)
------------------------

``flow/gconv_engine/eco.tcl``:

- The spacing rule is taken off its nets before the repairs and given back
  to the same nets before the changed nets are routed again, so the
  journal never holds a change that touches it. Run with this script on
  the input of the failed pass (``10_eco_shift_slow.odb`` and its
  extraction, in a scratch folder), the hold repair ended without the
  error:

  .. code-block:: text

     [INFO RSZ-0046] Found 4 endpoints with hold violations.
             0 |       0 |       0 |            0 |    +0.0% |   3.119 |   0.000 | u_weight_load_port/buffer_data[0][17]$_DFFE_PP_/D
         final |       0 |       0 |            0 |    +0.0% |   5.145 |   0.000 | u_tile_in_port/beat_data[72]$_DFF_P_/D

  That session was stopped at the start of its detailed route. Its
  table shows no buffer, but a later probe (below) found that this repair
  inserts three hold buffers.
- A pass that changes no net now skips the detailed route, which routes
  the whole block again (below). Its comment in ``eco.tcl`` gives the
  shift pass at FF as a repair that changed no cell; that is wrong (below),
  and is left until the file next changes, since any edit redoes every ECO
  pass of top D (about five hours).
- Slew is repaired in the functional pass again, by ``repair_design`` on
  the nets of the pins over the limit alone, every other net held by
  dont_touch. The one net far over the limit (394.9 ps at
  u_weight_load_port/_10961_/A) has its far loads 180 um from its BUFx16f
  driver, so neither a swap nor a buffer beside the driver can mend it; a
  repeater along the wire can. On top B's 102 long spine nets the same
  repair had left the detailed route at 5,311 violations (record 15); here
  it takes three nets:

  .. code-block:: text

     [INFO RSZ-0034] Found 3 slew violations.
     [INFO RSZ-0038] Inserted 3 buffers in 3 nets.

``flow/gconv_engine.mk``: each ECO pass is a make target of its own, so that
a stopped run resumes at the pass it stopped in.

Why the ECO takes an hour a pass
--------------------------------

The ECO's detailed route costs about as much as routing the block from its
guides, however few nets changed:

.. code-block:: text

                          route stage (12 threads)   ECO shift pass at SS (8 threads)
   top C  cpu, elapsed    5:10:47, 36 min            4:11:07, 35 min
   top D  cpu, elapsed    9:33:05, 55 min            8:23:44, 66 min

Top D's routes take nearly twice top C's processor time. What makes the
difference (the spacing rule's 195 nets, or the 1,550 long-net buffers and
their wires) was not measured.

The slew left after global route
--------------------------------

Record 16 left four pins over 320 ps on the global-route estimate of top
D: two loads of u_weight_load_port's net27974 and the read_address[5] pins
of u_bank6 and u_bank7. A probe on top D's ``9_groute.odb`` (global route
again, the flow's settings) read the stage's long-net reports: none of the
four pins is in the list of either round, so the nets were not over 181 ps
when the last round looked, and came over it in the steps after that
round's long-net repair (its full global route, the setup and hold repairs
and the last full global route). Run once more on that database, the
long-net repair mends them:

.. code-block:: text

   start: setup -15.9 ps, hold 14.9 ps, 4 pins over 320 (plain estimate)
   scaled: 124 long nets, 203 pins over 320
   scaled after repair (21 s): 193 pins over 320
   after the final long-net repair and a full global route: setup -17.0 ps, hold 14.3 ps, 0 pins over 320 (plain estimate)

A second probe gave ``repair_design`` the scaled signal wire
capacitance (``set_wire_rc -signal``) as well as the scaled layers; it
ended with the same 193 pins, so the repair's own wire model is not what
leaves them. The 193 are the pins that the scaled estimate overstates
(record 16). So the global-route stage would leave no pin over the limit
with one more long-net repair after its last round; that change is not
made, since it would redo top D's global route, detailed route and ECO.
The ECO's slew repair above takes the one such net that is still over the
limit after routing.

Top D's ECO at commit 932f033
-----------------------------

From ``reports/eco.txt`` and the passes' logs (the functional pass's first
lines are those of the first run, since the routed database and its
extraction are the same):

.. code-block:: text

   func (SS, FF)    routed: setup WNS -16.8 ps, TNS -24.0 ps, hold WNS -8.3 ps, 6 pins over 310 ps
                    column 0: -2 delay cells of 19.2 ps; column 1: -3 delay cells of 19.7 ps (as before)
                    [INFO RSZ-0034] Found 3 slew violations.
                    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
                    slew: repair_design on the 3 nets of those pins, 0 pins over 310 ps after it
                    [INFO RSZ-0051] Resized 16 instances: 8 up, 0 up match, 0 down, 8 VT
                    nets rerouted: 53
                    detailed route: 0 violations, cpu 8:00:10, elapsed 1 h 3 min
   shift (SS)       routed: setup WNS 863.1 ps, TNS 0.0 ps, hold WNS -31.7 ps, 0 pins over 310 ps
                    [INFO RSZ-0046] Found 39 endpoints with hold violations.
                    [INFO RSZ-0032] Inserted 49 hold buffers.
                    nets rerouted: 98
                    detailed route: 0 violations, cpu 7:35:29, elapsed 1 h 0 min
   shift (FF)       [INFO RSZ-0046] Found 4 endpoints with hold violations.
                        0 |       0 |       0 |            0 |    +0.0% |   3.119 |   0.000 | u_weight_load_port/buffer_data[0][17]$_DFFE_PP_/D
                    final |       0 |       0 |            0 |    +0.0% |   5.145 |   0.000 | u_tile_in_port/beat_data[72]$_DFF_P_/D
                    detailed placement: Total cells: 3, Diamond Move Success: 3
                    [INFO DRT-0195] Start 0th optimization iteration.   (stopped here)

The layout picture of the database after the shift pass at SS is
``gconv_engine/10_eco_shift_slow.png`` (``make
runs/gconv_engine/10_eco_shift_slow.png``): the ECO's buffers stand in the
spine, and no partition outline or channel changed.

The functional pass's slew repair held after routing: the shift pass's
extraction of its database, read at SS, has no pin over 310 ps, against 6
before it. Setup and hold in func after the ECO have no figure yet; the
threshold-voltage stage's extraction gives them.

The shift pass at FF ran past the point of the crash. Its hold repair
table shows no buffer, yet the legalization after it handled three cells
and the pass went on to a detailed route. A probe (the stage's script up to
its legalization, on the same input, in a scratch folder) listed the
instances that were new or had changed:

.. code-block:: text

   PROBE new hold30271 {152658 218970} BUFx2_ASAP7_75t_R MX
   PROBE new hold30270 {150930 218970} BUFx2_ASAP7_75t_R MX
   PROBE new hold30269 {150660 218970} BUFx2_ASAP7_75t_R MX

So the repair inserted three hold buffers, which took the worst hold slack
from 3.1 ps to 5.1 ps (its margin is 5 ps), and the detailed route is
needed. Why the table's buffer column reads 0 was not traced. The detailed
route would have ended after the session's landing time, so the run was
stopped at its start. The pass reruns from its start with ``make
gconv_engine-gds``; the two passes before it stand.

What was not run
----------------

- Top D has no final database, no sign-off run and no flat run. All its
  figures here are the flow's own, on the ECO stage's extraction. Its ECO
  stands after the shift pass at SS; the shift pass at FF, both capture
  passes, the threshold-voltage stage, finish and GDS did not run.
- The release clone's route was stopped (above) and not restarted; the
  release run stands at the top's global route, as in record 16.
- No ``make signoff`` ran in this record.

Next
----

- Finish top D (``make gconv_engine-gds`` resumes at that pass), sign
  it off after the partition's run, and run the own checks, flat slew
  among them.
- Add the long-net repair at the end of the global-route stage (probe
  above) in the next top built from its tree.
- Continue the release run in the clone once top D signs off.
- Mend the wrong example in ``eco.tcl``'s comment on the skipped detailed
  route when the file next changes.
