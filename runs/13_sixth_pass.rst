Sixth pass: flat timing traced, the test modes' clocks timed from the port
===========================================================================

Run on 2026-12-24. The partition is record 12's, unchanged; its hand-off
views and reports were written from it. The top was rebuilt from placement
with the flow of commit 99aa720 (threads pinned at 8, detailed routing at 12).

Flat timing on record 12's netlists
-----------------------------------

Record 12 left flat timing failing and untraced: func setup -80 ps at SS,
hold -9 ps at FF in func and -6 ps in shift and capture. Both were read on
record 12's final netlists and sign-off parasitics.

Setup. The worst path runs inside partition 6, from the sequencer into its
weight bank. Read alone, the partition meets it by 67.9 ps; read flat, the
same cells are slower from one NOR2 on:

.. code-block:: text

   partition alone (SS)                          flat (SS)
   Slew   Delay  pin                              Slew   Delay
    96.7   70.8  _1887_/Y (NOR2x1)               879.3   70.8
    62.4   40.6  u_load_port/_1604_/Y (INVx1)    246.9  130.9
    42.3   42.5  u_load_port/_1607_/Y (NOR2x1)    80.5   81.6
                 slack                            -79.8 (alone +67.9)

The NOR2's other input is the partition's test_mode pin, which reads
3,622.8 ps of rise slew flat. The top drove test_mode into seven partitions
from the ECO's one slew buffer (736 ps at its own output at sign-off), and
inside each partition the net runs on unbuffered. test_mode is a constant in
func, but the timer carries its slew into the output slew of every gate that
it feeds, and the view-based sign-off has no such arc. So the flat miss comes
from the top's test_mode net, which is also the worst item of the top's open
electrical row. The rebuild below repairs that net on global-route parasitics
(the func repair had left it out, since case analysis holds it), and the
ECO's slew buffer now takes only nets with one or two far loads.

Hold. Every failing hold path starts at an input port (tile-in and
weight-load data). The port budgets count from the register nearest the
mean clock arrival, which the sign-off's SDC helper picks among the
registers that it sees. At sign-off the partitions are views and the pick is
a top register; read flat, every partition register counts too, and the
pick fell inside a partition:

.. code-block:: text

   326.3 ^ u_bank5/u_mac_array/accumulator_slot[1]$_DFF_P_/CLK   (reference, FF)
   393.1 ^ u_tile_in_port/beat_data[122]$_DFF_P_/CLK             (capture)
    -9.3   slack (VIOLATED)

The flat script now judges the paths between registers and macros, across
and inside the levels, and reports the port paths on their own without
judging them (commit 2f09116); sign-off judges the ports against the views.
On record 12's netlists it then reads:

.. code-block:: text

   func fast hold: WNS 0.007 ns, register paths
   func fast hold: WNS -0.009 ns, port (not judged here) paths
   PASS flat timing func fast: register paths setup WNS 0.251, hold WNS 0.007 ns
   func slow setup: WNS -0.080 ns, register paths
   FAIL flat timing func slow: register paths setup WNS -0.080, hold WNS 0.024 ns; failing: setup

The setup FAIL on record 12's netlists is the script failing on a real miss.
Its test of a partition SPEF without parasitics still fails as before.

The test modes' clocks
----------------------

The first tree of this pass gave test_clk a run of buffers to the divider
(118.6 ps of clock slew in record 12). Shift's hold repair then stopped on
the phase gates' enables (RSZ-3009), where the timer read:

.. code-block:: text

   7500.0 7500.0   clock scan_ph_enable (rise edge)
      0.0 7500.0   clock source latency
          7500.0 ^ u_scan_clock_divider/scan_en_retimed$_DFFE_PP_/CLK
          7551.0 v u_scan_clock_divider/gen_phase[2].u_phase_gate/u_icg/ENA
          7557.4 ^ u_scan_clock_divider/gen_phase[2].u_phase_gate/u_icg/CLK  (test_clk)
     -1.2   slack (VIOLATED)

scan_ph_enable started at 0 ps at the register's clock pin, which test_clk
reaches at 49.0 ps. The shift and capture SDC stopped test_clk at the phase
gates' outputs and at the retiming register's clock pin
(``set_sense -stop_propagation``), the source pins of the generated clocks,
and OpenSTA then finds no path from the master to them (STA-1062): every
phase clock started at 0 ps at its gate's output. That hid the gates' own
delay. A trial sign-off on record 12's database with the stop moved to the
muxes' phase inputs (``--only sdc,constrained,exceptions,slack``) read:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time
      4   12.8783 0.2044  0.1535  0.1855 ^ .../gen_phase[0].u_phase_gate/u_icg/GCLK
      1    0.3708 0.0129  0.0600  0.0862 ^ .../gen_phase[2].u_phase_gate/u_icg/GCLK
   fail hold/capture/SS: -0.047039 ns, u_bank5/read_data[24] to
        u_gather_crossbar/crossbar_in[664]$_DFFE_PP_/D; 247 of 20083 endpoints miss

Phase 0's gate drove the core, APB and column-0 muxes and the phase-0 marker,
the APB mux 82 um away, and took 153.5 ps with 204 ps of slew; the other
gates drive one mux beside them in 60 ps. In capture all four phases pulse
together, so partitions on phases 1 to 3 launched about 100 ps before the
top's registers on phase 0 captured. A false path from test_clk through the
retiming register, tried in the same run, matched no path, so the timer
launches nothing from it on test_clk, and it was not kept.

The SDC now stops test_clk at the muxes' phase inputs and at the phase-0
marker (the gates' only loads, read from the database), and the tree stage
puts a BUFx12f behind each gate, a run of buffers to the APB mux, and
matches each mux's phase input to its functional input (commit dc30f3f):

.. code-block:: text

   u_clock_mux_core/u_mux: phase input 106.8 ps after the functional input, target 106.8 ps
   gen_column\[0\].u_clock_mux/u_mux: phase input 106.3 ps after the functional input
   gen_column\[1\].u_clock_mux/u_mux: phase input 101.4 ps after the functional input
   gen_column\[2\].u_clock_mux/u_mux: phase input 101.9 ps after the functional input
   gen_column\[3\].u_clock_mux/u_mux: phase input 99.9 ps after the functional input

All within half a delay cell, so none was padded.

One corner a session in the test modes
--------------------------------------

With the clocks now timed from the port, capture's hold repair on the new
tree found 1,597 endpoints and added 4,967 buffers. The path read:

.. code-block:: text

   Corner: fast
     63.4 ^ .../gen_phase[1].u_phase_gate/u_icg/GCLK   (launch, scan_ph1)
    129.1 ^ .../gen_phase[0].u_phase_gate/u_icg/GCLK   (capture, scan_ph0)
    -55.3   slack (VIOLATED)

The capture clock's path to its gate carried the slow corner's delays
(test_clk_port_buffer 23.8 ps against 11.0 ps in the launch). With both
corners in one session a generated clock's latency mixes them. The repair
sessions of the test modes now load one corner each, slow and then fast, at
the tree stage, at global route and in the ECO, as sign-off times them
(commit 99aa720). On the same tree capture at FF then read +7.1 ps before
repair, and 164 buffers were added.

Partition hand-off
------------------

``make views-group_bank handoff-reports-group_bank`` ran on the partition's
final database (record 12's, signed off). All 11 views and 12 reports were
written. Hold, from the hand-off's own extraction:

.. code-block:: text

   mode   corner  worst slack  endpoints  below zero
   func   SS        8.8 ps      10923      0
   func   FF        4.1 ps      10923      0
   shift  SS        8.8 ps      16165      0
   shift  FF        4.1 ps      16165      0

Static IR drop at TT, fed at every M5 supply wire (maps
``runs/group_bank/13_ir_func_VSS.png`` and ``13_ir_shift_VSS.png``):

.. code-block:: text

   mode   toggle  power     rail  drop    worst terminal
   func   0.20    78.3 mW   VDD   0.39%   u_requantizer/gen_lane[0].u_lane/_5016_/VDD (135.5, 15.9)
                            VSS   0.45%   FILLER_387_1266/VSS (69.5, 105.8)
   shift  0.50    15.0 mW   VDD   0.09%
                            VSS   0.11%

The functional figure assumes a toggle rate of 0.2 on every input and
register output each 943 ps cycle, heavier than the bench workload that
sign-off's power check uses (0.121% at sign-off, record 12), so it is not
the sign-off figure and exceeds the partition's 0.4% share only under that
assumption.

Top rebuild: tree, global route, detailed route
-----------------------------------------------

The tree stage's mode sessions, one corner each:

.. code-block:: text

   shift before repair: slow setup 878.8 hold -105.2,
   shift after repair: slow setup 878.8 hold 15.3,
   shift before repair: fast setup 1001.3 hold -41.7,
   shift after repair: fast setup 1001.3 hold 15.0,
   capture before repair: slow setup 878.8 hold 15.3,
   capture before repair: fast setup 1001.3 hold 7.1,
   capture after repair: fast setup 1001.3 hold 15.0,
   func after repair: slow setup -30.1 hold 35.7, fast setup 152.4 hold 15.0,

Global route, with repair_design at 15% slew and 10% capacitance margin and
test_mode and scan_en freed for it, took three rounds (setup -55.9, -69.7,
-24.1 ps; the first round's repair_design added 536 buffers in 332 nets).
The test modes then read hold +3.4 ps (shift, FF) and +7.0 ps (capture, FF)
before their repair, and the routing gate passed at setup -24.5 ps and hold
+15.0 ps (record 12: -44.0 ps and +14.3 ps), with no overflow (picture
``runs/gconv_engine/9_groute.png``). Detailed routing at 12 threads ended
with no violation. On the ECO's extraction of the routed top:

.. code-block:: text

   routed: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 6.7 ps, 122 pins over 310 ps
   column 0: partition pins plus view +46.9 ps from the core registers
   column 1: partition pins plus view +55.6 ps from the core registers

Record 12 read setup -39.4 ps and 206 pins over 310 ps at this point. The
test_mode net was not split by the margins: one BUFx24 repeater at
(91.7, 166.7) still drives the seven partitions' pins, spread over 576 um,
and the ECO now lists those pins and leaves them:

.. code-block:: text

   slew: u_bank1/test_mode is on a net with 7 far loads, left as it is
   slew: u_gather_crossbar/_19133_/A is on a net with 63 far loads, left as it is

The ECO's functional pass placed 60 slew buffers and then stopped in
detailed routing, in the router's third pass with 35 violations left and no
message from the router (``detailed route failed without a pin to free``,
the stage's own words when no pin lacks access). Run again at 8 threads it
stopped at the same point with the same counts (3,598, 146 and 89 violations
after the first three passes), so the stop follows the edit, not the thread
count. The ECO's slew buffers are now off by default (``GCONV_ECO_SLEW``),
and the ECO's detailed route keeps 8 threads (``ECO_ROUTE_THREADS``). The
router's error text is swallowed by the stage's retry loop, in the shared
script of both levels, which was left unchanged here since a change to it
would rebuild the signed partition; it is not known yet.

ECO without slew buffers
------------------------

With the slew buffers off, the functional pass only rebalanced the column
clocks (two and three delay cells out of columns 0 and 1), rerouted 12 nets,
and its detailed route ended with no violation:

.. code-block:: text

   nets rerouted: 12
   after the ECO (global-route estimate): setup WNS 76.7 ps, hold WNS -142.8 ps, 0 slew violations

The hold figure is the global-route estimate's, which record 12 showed to be
unrelated to the extraction that follows. The test-mode passes, one corner
each, on their own extractions:

.. code-block:: text

   shift, SS:   routed: setup WNS 888.4 ps, TNS 0.0 ps, hold WNS -28.4 ps, 122 pins over 310 ps
                nets rerouted: 102    (51 hold buffers)
   shift, FF:   routed: setup WNS 1012.9 ps, TNS 0.0 ps, hold WNS 7.3 ps, 59 pins over 310 ps
                timing met, slew left to sign-off: the routed database passes unchanged
   capture, SS: 4 endpoints under the 5 ps hold margin, 4 hold buffers, routing

The session ended while the capture pass at SS was routing, so the capture
pass at FF, the threshold-voltage stage and the final database were not
reached, and this record has no sign-off run, no own checks and no scan
shift simulation on the rebuilt top.

What was checked in this pass
-----------------------------

- ``signoff run --early`` on the top's synthesized netlist with the new
  constraints: lock, constrained 26 of 26, sdc 31 of 31 and exceptions 3 of
  3 pass.
- The trial sign-off on record 12's database (``--only
  sdc,constrained,exceptions,slack``), quoted above, with the constraints as
  committed except for the false path that it showed to match nothing.
- Flat timing in func at SS and FF on record 12's netlists with the new
  script, quoted above, and in capture with the corrected constraints on
  the same netlists, which shows record 12's layout missing capture hold
  between partition 5 and the crossbar, as the trial sign-off did on the
  views:

  .. code-block:: text

     capture slow hold: WNS -0.063 ns, TNS -8.091 ns, 433 violating endpoints, all paths
     u_bank5/u_lane_rotator/rotated[24]$_DFFE_PP_ to u_gather_crossbar/crossbar_in[664]$_DFFE_PP_: -62.8 ps
     capture fast hold: WNS -0.038 ns, TNS -7.940 ns, 445 violating endpoints, all paths

  Shift was not run with it.

Not run: a sign-off of the rebuilt top, drc, the own checks and simulations
on its netlists, and the hand-off views and reports of the top.

Next
----

- Finish the rebuilt top (the ECO's test-mode passes, the swap stage, GDS),
  then sign-off with ``--record``, drc in a run of its own, and the own
  checks on its netlists.
- Give the test_mode net a tree of its own in the tree stage, as the scan
  enable has, and find what stops the ECO's detailed route with slew
  buffers: the retry loop in ``flow/eco_slew.tcl`` discards the router's
  error text.
