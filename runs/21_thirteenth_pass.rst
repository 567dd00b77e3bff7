Thirteenth pass: the route stage's layers and the ECO's parasitics (top E)
==========================================================================

Run on 2026-12-26 from top E's global-route database of record 20, which
is unchanged (the stages before the route stage have the same inputs). The
partition is record 20's.

Why setup fell by 53 ps at the route stage
------------------------------------------

Record 20's detailed route read -96.5 ps at SS on its extraction, where the
global-route stage had read -43.5 ps on its estimate. The worst path, from
u_swap_control/running_phase[1] to u_swap_control/layer_source_bank[3],
was not near the limit at global route at all. Timed on top E's
global-route database with a fresh global route (as the global-route stage
times it), and on record 20's extraction of the routed database:

.. code-block:: text

                                  global-route estimate   extraction
   launch clock                          706.5              610.8
   OR4x2 u_swap_control/_0875_           119.4              199.8
   OR3x2 u_swap_control/_0876_            85.8              171.7
   data path, clock pin to D             768.6              932.0
   slack                                 +89.0              -96.5

The two gates drive nets of 110 and 160 um. The router's wires of the net
from _0875_ (read from the routed database) run 109.8 um on M2, which the
extraction gives 3.26 kOhm; the global-route stage's guide had put the same
net on M6 (115.7 um), about 1.2 kOhm at the kit's 11.9 Ohm/um. The
route stage routes the design globally once more, to give the north-edge
inputs their spacing rule, and its log has:

.. code-block:: text

   [WARNING GRT-0300] Timing is not available, setting critical nets percentage to 0.

That global route ran without a timer, so it had no way to keep the
critical nets off the lowest layers. Four trials of that global route on
top E's global-route database, each with the spacing rule, compared on the
48 nets of the paths that miss at the route stage (guide length by layer)
and on the global-route estimate at SS:

.. code-block:: text

   trial                                     M2 (um)  M4 (um)  M6 (um)  WNS (ps)  path above  overflow  time
   as the stage ran (no timer)                 1,338      455      226      --          --          0     0.8 min
   func SDC and both corners loaded            1,173      614      226    -48.7        -1.6         0     0.8 min
   the same, -critical_nets_percentage 10/30   1,173      614      226    -48.7        -1.6         0     0.8 min
   the same, -resistance_aware                 1,053      286      713    -14.8      +114.2         0     3.4 min

The M2 figures include the pins' M1 and M2 access guides. The route stage
now loads the functional SDC at both corners and routes with
``-resistance_aware`` (``flow/gconv_engine/route.tcl``).

The ECO's parasitics
--------------------

Record 20's ECO pass repaired on wire load models (EST-0027). Trials on
record 20's routed database and extraction, at SS alone unless stated, all
in scratch sessions that wrote no database:

.. code-block:: text

   trial                                                    reading at the start   after repair_timing
   placement estimate for every net                         -50.1 (TNS -2,388.7)    crashed in the rebuffering (no global route)
   extraction over a global-route estimate                  -96.5                   -90.4
   extraction over a placement estimate                     -96.5                   -90.4
   the nets of the failing paths routed globally anew,
     extraction over their estimate, capacitance x1.0       -96.5                   +10.7 (on estimates the nets do not have once routed)
     the same, resistance x1.5, capacitance x1.5            -96.5                   -152.4
     the same, resistance x2.0, capacitance x1.3            -96.5                   -171.5
   the eco.tcl of this pass, both corners, no detailed route -96.5                  -21.7 (hold +5.3)

The repairs on a mixed estimate give back less than the figures say, since
a net that a move touches and the undo restores is estimated from then on,
not extracted. The pass now estimates at placement and reads the extraction
over it; the changed nets are routed globally by a full global route, which
leaves every net that has wires as it is (31 of 31 changed nets routed in
the last trial). Two stops had to be found first: the placement estimate
was refused in an incremental session, and once the fillers were taken out
(EST-0104, "inconsistent parasitics state"), until the estimate was made
again.

Route stage
-----------

``make build/gconv_engine/9_route.odb`` at commit 3d2ca56, from top E's
global-route database of record 20. The stage's global route
(``reports/9_route_spacing_timing.rpt``, global-route estimate, both
corners loaded):

.. code-block:: text

   worst slack max -14.85
   worst slack min 0.80
   tns max -38.38

Detailed route at 12 threads:

.. code-block:: text

   violations after each pass: 12,409, 1,424, 751, 8, 0
   Total wire length = 841136 um (M2 316,635, M3 202,255, M4 205,511, M5 21,106, M6 49,227, M7 46,401)
   cpu time = 08:38:32, elapsed time = 00:50:19, peak = 23930.25 (MB)

On its extraction (the ECO's functional pass, ``reports/eco_setup_before.txt``
and ``eco_hold_before.txt``) the worst setup path at SS is now an output,
u_result_out_port/_10031_ to result_out_data[44], at +6.2 ps, and the swap
control's paths that missed by 96.5 ps in record 20 are off the list of the
worst. The worst hold at FF is +2.9 ps. Record 20's route of the same
database read -96.5 ps and -8.9 ps.

ECO, functional pass
--------------------

``reports/eco.txt`` and the log of the pass (commit 9a53d40):

.. code-block:: text

   routed: setup WNS 6.2 ps, TNS 0.0 ps, hold WNS -3.9 ps, 0 pins over 310 ps
   column 0: partition pins plus view 58.2 ps from the core registers (617.9 ps), -3 delay cells of 19.3 ps
   column 1: partition pins plus view 35.8 ps from the core registers (620.4 ps), -2 delay cells of 19.7 ps
   after the column delay cells: setup WNS 6.2 ps, hold WNS 2.9 ps
   repair_timing -setup: 1 endpoint, 1 cell swapped to a faster flavour
   repair_timing -hold: 1 endpoint, 2 hold buffers
   global route: 11 nets routed (the nets without wires)
   nets rerouted: 11
   detailed route: 104 violations after its first iteration, 0 at the end, cpu 8:14:59, elapsed 1 h 06 min (8 threads)
   after the repairs (placement estimate on the changed nets): setup WNS 71.6 ps, hold WNS -148.7 ps

The routed figures are on the route's extraction, both corners (hold -3.9 ps
is at SS; at FF it is +2.9 ps). The last line is not what its label says:
it is read after the detailed route, when the whole design is on an
estimate, and it repeats record 20's last line to the tenth of a picosecond.
It means nothing; the next pass's extraction gives the pass's result. The
label is left until the file next changes, since an edit redoes every ECO
pass.

The stage's own report (``flow/gconv_engine/report.tcl``) on the pass's
database, with the extraction that the next pass wrote, one corner a
session:

.. code-block:: text

   10_eco_func, mode func, corner slow: setup WNS 10.9 ps, TNS 0.0 ps, hold WNS 24.9 ps
   10_eco_func, mode func, corner fast: setup WNS 200.7 ps, hold WNS 5.7 ps

Record 20's pass left -105.1 ps at SS on the same report. The functional
miss is closed on the flow's extraction; sign-off has not read it.

Each pass with a change again took about an hour, nearly all of it in the
detailed route's first two iterations over the whole die, for 11 nets.

.. image:: gconv_engine/21_eco_func.png
   :width: 640
   :alt: Top E after the route stage's new global route and the ECO's functional pass

ECO, shift passes
-----------------

Shift pass at SS (``reports/eco_shift_slow.txt`` and its log):

.. code-block:: text

   routed: setup WNS 855.3 ps, TNS 0.0 ps, hold WNS -23.1 ps, 0 pins over 310 ps
   repair_timing -hold: 77 endpoints, WNS -23.141 ps, 1 hold buffer, after which its table read +5.2 ps on the mixed estimate
   legalization: 80 cells moved, 19.0 um in all
   global route: 165 nets routed; nets rerouted: 160
   detailed route: 42 violations after its first iteration, 0 at the end, cpu 8:26:44, elapsed 1 h 07 min

The global route found five nets without wires besides the 160 that the
pass changed, left by the functional pass, and routed them with the rest.
The stage's report on the pass's database, with the extraction that the
next pass wrote:

.. code-block:: text

   10_eco_shift_slow, mode shift, corner slow: setup WNS 855.3 ps, hold WNS 3.5 ps, TNS 0.0 ps

The shift pass at FF found 16 endpoints under its hold margin (worst
-5.9 ps on its extraction), inserted 17 hold buffers and routed 34 nets
globally, as many as it changed.

The shift pass at FF (``reports/eco_shift_fast.txt``):

.. code-block:: text

   routed: setup WNS 985.8 ps, TNS 0.0 ps, hold WNS -5.9 ps, 0 pins over 310 ps
   nets rerouted: 34
   detailed route: 37 violations after its first iteration, 0 at the end, cpu 7:42:15, elapsed 1 h 01 min

and the stage's report on its database, with the extraction that the next
pass wrote:

.. code-block:: text

   10_eco_shift, mode shift, corner fast: setup WNS 985.8 ps, hold WNS 5.4 ps, TNS 0.0 ps

Where the run stands
--------------------

The capture pass at SS read hold +3.3 ps at its worst (setup met), under
its margin of 5 ps, and inserted 2 hold buffers; the run was stopped in
that pass before its detailed route, to end the session between runs. Its
database was not written, so the next run starts at that pass. The capture
pass at FF, the stage for nets without wires, the threshold-voltage stage,
finish, GDS, the views, the top's sign-off (with its crossing check on the
mended bridge), the scan shift and four-state simulations and the other own
checks have not run on top E. The top is not signed off.

The functional figures above are the flow's own, on the extraction of the
routed database that each pass writes (``flow/gconv_engine/extract.tcl``);
sign-off's extraction read setup 7 ps worse than this one in record 07.
