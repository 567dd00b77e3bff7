Second pass: views, tree nets, M9 straps, ECO stage
===================================================

Run on 2026-12-22 and 2026-12-23 from commit 80ff10c on. The partition's
layout is the one of record 05; its ECO, finish, GDS and views stages ran
again (``make group_bank-gds group_bank-final-views``, 8 threads), then
``signoff run signoff/group_bank.toml -j 6 --record``. The top was built
again from its power grid on (``make gconv_engine-gds``, 8 threads), then
``signoff run signoff/gconv_engine.toml -j 8 --record``.

Causes and fixes
----------------

Record 06 put the top's hold misses at the partitions' inputs down to the
tree stage balancing to the fast view's latency. That was wrong: the 119.8 ps
that the tree stage adds is the slow view's (the mean of its first minimum
and maximum clock-tree values, 109.5 and 130.1 ps). The tree stage had
balanced the partitions' pins to within 16 ps of the top's registers at SS
(662 ps against 647 to 678 ps). Sign-off read the top's registers 360 ps
earlier, at 300 ps, because its extraction had left out the 872 tree nets
that shared a name with their buffers, and timed their wires as zero.

* The tree stage now names each new buffer's output net NAME_net. The nets
  are extracted, and yosys and Icarus read the netlist again.
* The partition's views are written with the mode pins free, so that they
  carry clk to scan_out. The top's 32 lockup latches were unconstrained
  without that arc.
* The lockup latches go beside their chain's first top flop. In func the
  latch output is launched at the falling edge, and the link across the spine
  (setup -93 ps in record 06) now lies on the latch's input, which has the
  whole cycle.
* The top's drc run of record 06 had finished after that pass landed, with
  30 markers of M9.W.5 (M9 at most 2.0 um wide): the M9 straps were 6.0 um
  wide. Each bump column now has three straps of 1.8 um, 2.2 um apart; with
  gaps of 1.0 and 1.2 um pdngen dropped the middle strap without a message.
  The sign-off bump sites follow: ``scripts/bump_sources.py`` writes them
  from the power-grid stage's table, and that stage fails if they differ.

Partition: slew ECO
-------------------

The ECO stage now has a slew repair (``flow/eco_slew.tcl``). Each form of it
was run on the partition's routed database with sign-off's extraction, and
each detailed route after it stopped on the same pin, which none of the
changes had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_assembly_buffer/entry\[5\]\[51\]$_DFFE_PP_/SE does not have access point

======================================================  =============================================
form                                                    result
======================================================  =============================================
every filler removed, drivers one size up, legalized    DRT-1231; then 3,619 violations at 50%, stopped
drivers one size up over filler only                    DRT-1231, stopped
far loads behind a BUFx4 in filler space                DRT-1231, stopped
the same, one filler site kept on each side             DRT-1231, stopped
the same at 320 ps, that net and its neighbours' freed  3,703 to 7,248 violations at 30 to 60%, stopped
======================================================  =============================================

The net at that pin (net16143, 12 pins) had routed without a message in the
route stage. The slew repair is therefore off at the partition
(``GROUP_BANK_ECO_SLEW = 0``), the ECO stage passes the routed database on
unchanged, and the SI pin at 329.6 ps stays listed. The pin is a scan link of
74 um from requantizer lane 6 to lane 3, left by the stitch order.

Partition sign-off
------------------

The partition's final database is that of record 05. Its views were written
again, one corner a session, with the mode pins free; the slow view's clock
tree values stay at 109.5 to 148.8 ps.

.. code-block:: text

   OPEN  electrical   slew/func/SS: 1 pins over; worst u_requantizer/gen_lane[3].u_lane/total[5]$_DFF_P_/SI 0.3296 ns (at most 0.32)
   figures: power_mw=44.81 setup_slack_ns=0.005651 hold_slack_ns=0.004177 cell_area_um2=7832.3
   SIGNOFF OPEN group_bank (not signed off): 26 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first run with ``--record`` wrote the partition's rows in
``runs/signoff.csv`` and failed only on the pending row that had stood for
them; the row was removed and the run repeated.

Top: tree, routing and ECO
--------------------------

The top was built again from its power grid on (8 threads): placement 5
minutes, stitching and tree 10, global route 16, detailed route 43, ECO 46.
The tree stage balanced as before, and its figures now agree with sign-off,
since sign-off extracts the tree's nets:

.. code-block:: text

   core registers, column 0   2741 sinks  mean 662.6  min 634.8  max 706.7 ps
   partition 0 clk            pin 558.4 + view 119.8 = 678.2 ps
   partition 6 clk            pin 527.2 + view 119.8 = 647.1 ps
   leaf padding: second pass 599 delay cells, leaves now 637.0 to 704.7 ps
   repair round 3: setup -40.3 ps, hold 5.0 ps   (global route)

The worst path at global route ran from a weight-load register whose leaf is
late (700 ps) into load_data registers on an early leaf (622 ps): the core
tree's own spread of 79 ps there is larger than the 40 ps miss. The routed database read setup
-43.4 ps and hold -29.3 ps on the stage's own extraction; the ECO stage
resized 7 cells for setup, added 578 hold buffers and 220 slew buffers (far
loads split off in filler space, mostly gather_data and scan_in nets into the
partitions), and its detailed route took four iterations from 6,356 markers
to none. Its own closing estimate (global-route parasitics on a routed
database) is not a figure we use.

.. code-block:: text

   routed: setup WNS -43.4 ps, TNS -134.9 ps, hold WNS -29.3 ps, 304 pins over 310 ps
   nets rerouted: 1604
   [INFO DRT-0199]   Number of violations = 0.

Top sign-off
------------

``signoff run signoff/gconv_engine.toml -j 8 --record`` on the final
database, started at 02:45. A partial run on the same database an hour
earlier had shown the new misses, and signoff/pending was written from it
before the full run started, all but the IR row: IR had stopped there on a
configuration key (below), and its first reading came after the full run had
read the pending list.

.. code-block:: text

   PASS  size, design, equiv, grid, placement, power, lvs, macros, parasitics, corners,
         bench, constrained, exceptions, sdc, coverage, gatesim, routing, rtl, mutants
   OPEN  structure    unread_input: apb_penable
   OPEN  crossings    unlisted/func: 17613 crossings with no [[crossing]] entry
   OPEN  electrical   slew/func/SS: 33 pins over; worst scan_lockup_28/CLK 0.7902 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.007109 ns, tile_in_valid to u_tile_in_port/beat_data[103]$_DFFE_PP_/D
                      pulse_width/func/SS: -0.32791 ns, scan_lockup_28/CLK
                      hold/shift/SS: -0.043782 ns, scan_in[7] to u_bank1/scan_in[3]
                      hold/shift/FF: -0.011726 ns, 145 of 14215 endpoints miss
   OPEN  clocks       slew/func/TT: 705.92 ps (at most 60), scan_lockup_28/CLK; 27 of 5898 pins over
   FAIL  ir           drop/VDD: 3.1837 % (at most 1.8), 22.3 mV at u_bank0 (92.724, 281.88)
                      drop/VSS: 3.6327 % (at most 1.8), 25.4 mV at u_bank7 (669.252, 62.102)

Compared with record 06: parasitics, constrained, power, gatesim, equiv,
rtl and routing now pass, hold at the partitions' inputs in func is met, and
setup misses by 7.1 ps instead of 93.2 ps. The power check stopped at first
on ``macro_mw.fakeram_256x128``: the top has no SRAM of its own, and each
partition counts with its own run's power, so the key was removed from the
top's configuration. Power is then 386.4 mW, 358.5 mW of it the eight
partitions.

New misses:

* The lockup latches' clock nets. Beside their chains' first top flops, the
  latches of a column are spread over the column, and the tree stage still
  gives them one BUFx4 with no tree; the ECO stage's slew buffer for each of
  them did not help, since the wire runs to the loads. Their clock slew
  (706 ps at TT) breaks the clock slew limit and the pulse width.
* IR drop at the functional peak, 3.18% on VDD and 3.63% on VSS against the
  top's 1.8%, worst over partitions 0 and 7. This is its first reading; the
  M9 straps are now 5.4 um of metal a column instead of 6.0 um.
* Crossings and structure: the [[crossing]] entries were written before the
  check could read the netlist, and 17,613 crossings match none of them;
  apb_penable is an input that no logic reads.
* The top's 32 scan_out ports meet their AND gates without a buffer.

drc passed (3 of 3 items, 4,642 s into the run), so the narrower M9 straps
cleared M9.W.5. The run ends:

.. code-block:: text

   figures: synth_cells=31917 cell_area_um2=5308.8 wire_length_um=8.1788e+05 power_mw=386.4
            setup_slack_ns=-0.007109 hold_slack_ns=-0.043782 timed_endpoints=43233
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL gconv_engine (not signed off): 22 passed; failed: ir; open: structure,
         crossings, slack, clocks, electrical, levels

It fails on ir alone, the one miss whose row was not in signoff/pending when
the run began.

The same run was repeated on 2026-12-23 from commit 80c4363, on the same
final database and with the IR row in place (``signoff run
signoff/gconv_engine.toml -j 6 --record``, 100 minutes, drc 6,015 s of it).
Every figure came out as before, so runs/signoff.csv did not change, and
the run ends SIGNOFF OPEN:

.. code-block:: text

   OPEN  ir           drop/VDD: 3.1837 % (at most 1.8), 22.3 mV at u_bank0 (92.724, 281.88)
                      drop/VSS: 3.6327 % (at most 1.8), 25.4 mV at u_bank7 (669.252, 62.102)
   PASS  drc          3 of 3 items passed, 6015 s
   SIGNOFF OPEN gconv_engine (not signed off): 22 passed; open: structure, crossings, ir,
         slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. image:: gconv_engine/final.png

Own checks
----------

Run on the final databases and netlists of both levels; the flat checks read
the top's extraction from a partial sign-off run on the same database
(``--only parasitics,slack,...``), since the full run empties its folder.

======================================  ==============================================
check                                   result
======================================  ==============================================
floorplan targets                       PASS at both levels
SLVT share                              27.2% partition, 21.4% top (limit 28%), PASS
hold buffers                            1.09% partition, 3.97% top (under 10%), PASS
chains                                  4 of 1,304 to 1,305; 32 of 1,487 to 1,488, PASS
skew, partition alone                   23.6 to 29.4 ps, PASS
skew flat across the levels             core_clk 175.3 ps SS, 65.0 ps FF; scan_ph0
                                        175.2 ps SS, 104.5 ps FF (limit 100), FAIL
scan-enable window                      4,222 ps at SS (budget 2,000 ps), FAIL;
                                        hold at column 3 +1,437.4 ps
flat timing, func                       SS setup -119.4 ps, hold -69.6 ps; FF hold
                                        -20 ps, FAIL
flat timing, shift and capture          SS hold -72 ps, FF hold -20 ps, FAIL
IR drop at 1.25x shift                  0.138% partition, 1.555% top (VSS), PASS
four-state reset                        PASS at both levels, on final.v as written
scan shift simulation                   PASS at both levels (top: 32 chains, 2,366 s)
check tests (test-checks)               8 of 8 checks fail on their planted fault
======================================  ==============================================

The flat setup misses lie inside the partitions of columns 2 and 3, from the
sequencer's vector slot into the weight bank, which the partition's own run
meets by 5.7 ps; flat hold misses at partition 1's layer registers. Neither
path has been read further in this pass. The floorplan, four-state and scan
shift scripts' own bad-input tests were not run again in this pass.
