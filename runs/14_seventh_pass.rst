Seventh pass: record 13's top finished and signed, test_mode tree
=================================================================

Run on 2026-12-24. The partition is record 12's, unchanged. Two tops were
built side by side at the pinned thread counts (8, detailed route 12, ECO
route 8):

- top A, record 13's database finished: its ECO, threshold-voltage and GDS
  stages on the flow of commit 7d0ca57,
- top B, rebuilt from the tree stage with a buffer tree for test_mode
  (commit 159d494).

Top A: sign-off under the corrected test-mode constraints
---------------------------------------------------------

The ECO passes on record 13's route, one corner a session in the test modes:

.. code-block:: text

   func:        routed: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 6.7 ps, 122 pins over 310 ps
   shift, SS:   hold WNS -28.4 ps, 51 hold buffers
   capture, SS: routed: hold WNS 1.9 ps, nets rerouted: 8
   capture, FF: timing met, slew left to sign-off: the routed database passes unchanged

Sign-off ran without drc, coverage, mutants and record (``--only``, -j 6).
For the first time the test modes are timed from the test_clk port through
the phase gates, and timing is met in every mode and corner:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed     drop/VSS 1.8407 % (at most 2), 12.9 mV at u_bank7
   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 20 pins over; worst u_weight_load_port/_06230_/Y 0.3948 ns (at most 0.32)
           fail slew/func/FF: 1 pins over; worst u_swap_control/_0875_/B 0.3504 ns (at most 0.32)
   FAIL  clocks       18 of 19 items passed
           fail pending/slew/*: nothing fails under the pending row gconv_engine:clocks:slew/*: remove the row
   figures: setup_slack_ns=0.010705 hold_slack_ns=0.00479 power_mw=355.08 cell_area_um2=5779.6
   SIGNOFF FAIL gconv_engine (not signed off): 23 passed; failed: clocks; open: electrical

The clocks failure is the pending row itself: record 13's tree took the
clock slew to 42.6 ps at worst (60 ps limit), so the row came out. The
worst hold is +4.8 ps in shift and capture at SS (apb_pwdata[19]), and
capture hold, -47.0 ps on record 12's layout, is met. Every remaining slew
pin is a long spine net from a weak driver, or an input port:

.. code-block:: text

   pin                               driver               wire (HPWL)
   u_weight_load_port/_06230_/Y      INVx2                172 um
   u_weight_load_port/_06243_/Y      INVx1                 88 um
   u_swap_control/_0875_/B           BUFx10               205 um
   hold28072/A                       port tile_in_data[2]  124 um
   input225/A                        port weight_load_data[62]  124 um

So the fix belongs where the nets are buffered, at global route, by a wire
length limit and a stronger driver on the long nets, not in the ECO. It was
not tried in this pass.

Own checks on top A's netlists and sign-off parasitics:

.. code-block:: text

   FAIL flat timing func slow: register paths setup WNS -0.071, hold WNS 0.024 ns; failing: setup
   PASS flat timing func fast, shift slow/fast, capture slow/fast (register hold +5 to +7 ps)
   FAIL gconv_engine skew shift slow: worst skew 100.0 ps (scan_ph0), limit 100 ps
        (latest u_scan_clock_divider/phase0_toggle$_SDFF_PN0_/CLK at 778.5 ps)
   PASS skew func slow 58.9 ps, func fast 66.9 ps, shift fast 64.0 ps
   PASS scan enable slow: settles in 1196 ps (limit 2000 ps); column-3 hold +124.1 ps (SS), +78.4 ps (FF)
   PASS gconv_engine shift IR drop: worst 0.854% at 1.25x shift power, limit 2.50%
   PASS SLVT share 20.6%, hold buffers 2.96% of cell area, chains 1487 to 1488 flops (0.07%)
   PASS four-state reset at both levels

The flat setup miss is record 13's path, inside partition 6 from its
sequencer into its weight bank through the NOR2 that test_mode feeds, so top
A still has the one repeater on test_mode. The shift skew at SS is the
phase-0 marker register, which the tree pads to the core mux, and lies on
the limit.

Top B: test_mode tree
---------------------

The tree stage built the test_mode tree beside the scan enable's:

.. code-block:: text

   scan enable tree: 1034 buffers, 7 levels
   test mode tree: 66 buffers, 7 levels

Global route took three rounds (setup -78.6, -36.7, -69.8 ps, no overflow).
The worst path at the third round was a read-address net of the schedule
generator, 1,223.7 ps of slew at u_bank7/read_address[4] from a BUFx16f
repeater, which is the same class as the slew pins above. After the
test-mode repairs the functional guard read setup -29.5 ps at SS and hold
+14.8 ps at FF, and detailed routing ended with no violation. The ECO:

.. code-block:: text

   func:        routed: setup WNS -5.5 ps, TNS -8.7 ps, hold WNS 7.5 ps, 126 pins over 310 ps
                nets rerouted: 14
   shift, SS:   routed: hold WNS -28.7 ps, 49 hold buffers, 98 nets rerouted, 0 routing violations
   capture, SS: routed: hold WNS 4.0 ps, 3 hold buffers, 0 routing violations
   shift, capture FF: timing met
   vt:          slow setup 7.9 hold 33.6, fast setup 193.6 hold 6.1; 0 swaps

Own checks on top B's database: SLVT share 20.6%, hold buffers 2.98% of
cell area (172.9 of 5,798.8 um2), 32 chains of 1,487 to 1,488 flops. The
layout picture is ``runs/gconv_engine/final.png``.

Top B: sign-off, in part
------------------------

Top B's full sign-off (``--record``, -j 11) was still running at the stop.
Its timing checks had ended, and one flat-timing corner was run by hand:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 898 s
   OPEN  electrical   10 of 19 items passed, 898 s
           fail slew/func/SS: 29 pins over; worst u_weight_load_port/_06224_/Y 0.3875 ns (at most 0.32)
           fail slew/func/FF: 5 pins over; worst u_weight_load_port/place19393/A 0.3326 ns (at most 0.32)
   timing reports, worst slack:  func SS setup +7.3 ps, FF hold +6.1 ps; shift and capture SS hold +5.3 ps
   PASS flat timing func slow: register paths setup WNS 0.012, hold WNS 0.024 ns

So the test_mode tree clears the flat setup miss (-70.6 ps on top A, +12 ps
here). Data slew is the same class as top A's, with 29 pins at SS.

What was not run
----------------

- Top B's full sign-off had not ended (drc, coverage, mutants and the later
  groups), and of its own checks only flat timing in func at SS was run.
  Its skew, scan-enable and scan shift simulation did not run.
- No run of the top has used drc since record 07, nor coverage and mutants.
- The slew fix at global route above was not tried.

Next
----

- Sign off top B in full, with drc, and run its own checks and scan shift
  simulation.
- Give the global-route repair a wire length limit and stronger drivers for
  the long spine nets, judged at global route, and find why three north-edge
  inputs on M7 reach 335 to 345 ps.
- Take the phase-0 marker out of the shift skew margin (its padding).
