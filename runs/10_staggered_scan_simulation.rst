Scan shift simulation with SDF at SS and FF
============================================

Run on 2026-12-23 from commit 82f51e6, on copies of the final databases and
netlists of record 07 (partition and top). The scan shift simulation
(``scripts/scan_shift_sim.py``) now runs with the delays of the routed
databases, and its pattern shows a lost or doubled bit on every chain.

Bench
-----

At the top, the bench drives test_clk alone, and the netlist's own divider
makes the four phases. The bench finds phase 0 from scan_phase0, as a tester
would, and drives scan_en at the port. The divider retimes it, so the
internal scan enable and the capture select change just after a phase-3
edge. The tester's inputs follow the shift constraints:

============================  ======================================================
signal                        changes
============================  ======================================================
scan_en                       4 ns after phase 0 of the cycle before
scan_in, chains of column c   4 ns after the phase-c edge of the cycle before
scan_out, flop states         sampled 9.75 ns into the cycle, 0.25 ns before phase 0
============================  ======================================================

The partition runs on its own clk port (10 ns) with scan_en at its port.

Each chain is shifted through its whole length and 16 more cycles, captured
once and shifted again. The scan_in stream starts with a 16-bit marker of
its chain (1110, the chain number and its complement, six bits each) on each
side of the capture, so the marker leaves scan_out after exactly as many
shifts as the chain has flops. A chain that loses a bit shows its marker one
shift early, and one that doubles a bit one shift late. The script checks,
per chain:

* the marker's shift count, for the load and for the unload;
* every scan_out bit against an ideal chain that inverts at each flop, and
  after the capture unloads what the flops hold;
* every flop's state in the four cycles before the capture and the last
  four cycles, which names the first wrong position;
* that no segment (partition or top share) shifted in the capture cycle;
* SE at every scan flop's own clock edge: 0 in the capture cycle and 1 in
  every shift cycle.

At the top it also checks that each of the divider's four gates gives
exactly one pulse a cycle, scan_phN at N x 2.5 ns in shift and all four at
0 ns in capture, and that scan_phase0 toggles every cycle.

SDF
---

``scripts/scan_sdf.tcl`` extracts each final database (the rules of the
kit's ``rcx_patterns.rules``) and writes one SDF for SS and one for FF, the
top with the partition's slow and fast views. Each took about a minute.

Icarus 13 did not take these files through ``$sdf_annotate``. In small
tests it ignored COND entries without a message, refused edge-qualified
IOPATH entries against plain paths, and read the values in the cells' unit
(ns) whatever the SDF's TIMESCALE. On the partition it split escaped dots in
port paths (513 of the first entries failed on names such as
``gen_lane[5].u_lane``), and it read about ten INTERCONNECT entries a
second, which is hours for the partition's 150,061 entries. It read IOPATH
entries at about 3,000 lines a second, about 3.5 minutes for the partition.
The script therefore writes the SDF's delays into a copy of each netlist. Each kit cell gets one rise and one fall delay
per input and output pair as instance parameters of its model's path: the
unconditional IOPATH, else the worst of the conditional ones, from the
triplet's maximum at SS and minimum at FF. Each load pin with a wire delay
of at least 0.5 ps is fed through a delayed assign. Wires into a level's
own output ports are left out (at most 0.083 ps inside the partition, and
0.027 ps to the top's scan_out ports).

Icarus performs no timing checks, so the run shows what the delays do to
the logic and not the setup and hold margins. A hold miss shows only where
data passes a flop before its clock arrives.

Results
-------

Three runs of the partition and two of the top were made with the new
bench, one simulation at a time. The partition passes at zero delay, SS and
FF, and the top passes at FF. The top fails at SS: every chain shifts its
full length in both directions, but the internal scan enable has not fallen
at 7,104 flops of partitions 5, 6 and 7 when their capture edge comes, so
those flops shift where they should capture.

.. code-block:: text

   scan shift group_bank (zero delay): PASS, 4 of 4 chains (compile 5 s, simulation 184 s, ...)
   scan shift group_bank (SS): PASS, 4 of 4 chains (compile 14 s, simulation 343 s, ...)
   scan shift group_bank (FF): PASS, 4 of 4 chains (compile 13 s, simulation 285 s, ...)
   divider phases: one pulse per gate and cycle, scan_phN at N x 2.5 ns in shift and all at 0 ns in capture, gate delay 83 to 159 ps after the test_clk edge
   chain 23: 1487 flops, marker after 1487 and 1487 shifts, FAIL
     SE wrong at 363 clock edges in cycles 1504: 363 flops in the capture cycle, 0 in shift cycles; first u_bank5/u_assembly_buffer/entry[3][2]$_DFFE_PP_ (position 0) saw SE 1 in cycle 1504
   chain 27: 1487 flops, marker after 1487 and 1487 shifts, FAIL
     u_bank6 segment shifted instead of capturing in the capture cycle
     SE wrong at 1304 clock edges in cycles 1504: 1304 flops in the capture cycle, 0 in shift cycles; first u_bank6/u_assembly_buffer/entry[3][2]$_DFFE_PP_ (position 0) saw SE 1 in cycle 1504
   scan shift gconv_engine (SS): FAIL, 23 of 32 chains pass (log of the last run, ...)
   divider phases: one pulse per gate and cycle, scan_phN at N x 2.5 ns in shift and all at 0 ns in capture, gate delay 51 to 79 ps after the test_clk edge
   scan shift gconv_engine (FF): PASS, 32 of 32 chains (compile 65 s, simulation 4362 s, ...)

The late flops report SE 1 at 0.62 to 0.69 ns after the capture's test_clk
edge, which is 3.12 to 3.19 ns after the phase-3 edge that retimed scan_en.
The enable therefore settles later than 3.2 ns at those flops, where the
specification budgets 2.0 ns and the window is 2.5 ns. This is the open
finding on scan-enable settling (DR-5 and case F of the design review), whose
timing script reads 4,222 ps at SS. The simulation now shows its effect: no
flop of partitions 0 to 4 is hit, 363 of partition 5, 3,270 of partition 6
and 3,471 of partition 7. At FF the enable reaches every flop before the
capture edge. The rising enable after the capture reaches every flop in
time at both corners, since columns 2 and 3 shift 5 and 7.5 ns later than
phase 0.

The chains' shifting is clean at both corners. Every marker left scan_out after
exactly the chain's length, before and after the capture, every scan_out bit
and flop state matched, and the 24 lockup latches passed their bits at the
crossings from columns 1 to 3 into the top's phase-0 share.

The SS run itself flagged chain 7 as well, because its top share (147 command
queue entries and other enable flops, all idle in the bench) kept every bit
in the capture. SE was 0 at each of those flops, so the script now prints
that case as a note and fails only a segment that shifted instead of
capturing. The top's log was analyzed again with ``--analyze-only``, which
gave the line above. The partition's SS log was analyzed again the same way
and still passes.

Top chains
~~~~~~~~~~

The top's share is 183 or 184 flops a chain. Chains 8 to 31 pass a lockup
latch. The marker columns give the shifts after which the marker left
scan_out, before and after the capture. For a failing chain the script
prints only its faults, so the compared bits of chains 23 to 31 are those
of the FF run. Where a column has one figure, SS and FF gave the same.

=====  =========  =====  ============  ==============  =============  ==============================  ==========
chain  partition  flops  marker, load  marker, unload  scan_out bits  SE wrong in capture, SS and FF  SS, FF
=====  =========  =====  ============  ==============  =============  ==============================  ==========
0      u_bank0    1,488  1,488         1,488           1,470          0, 0                            PASS, PASS
1      u_bank0    1,488  1,488         1,488           1,479          0, 0                            PASS, PASS
2      u_bank0    1,488  1,488         1,488           1,508          0, 0                            PASS, PASS
3      u_bank0    1,488  1,488         1,488           1,522          0, 0                            PASS, PASS
4      u_bank1    1,488  1,488         1,488           1,522          0, 0                            PASS, PASS
5      u_bank1    1,488  1,488         1,488           1,491          0, 0                            PASS, PASS
6      u_bank1    1,488  1,488         1,488           1,508          0, 0                            PASS, PASS
7      u_bank1    1,488  1,488         1,488           1,522          0, 0                            PASS, PASS
8      u_bank2    1,488  1,488         1,488           1,342          0, 0                            PASS, PASS
9      u_bank2    1,488  1,488         1,488           1,503          0, 0                            PASS, PASS
10     u_bank2    1,488  1,488         1,488           1,484          0, 0                            PASS, PASS
11     u_bank2    1,488  1,488         1,488           1,522          0, 0                            PASS, PASS
12     u_bank3    1,488  1,488         1,488           1,394          0, 0                            PASS, PASS
13     u_bank3    1,488  1,488         1,488           1,522          0, 0                            PASS, PASS
14     u_bank3    1,488  1,488         1,488           1,522          0, 0                            PASS, PASS
15     u_bank3    1,488  1,488         1,488           1,522          0, 0                            PASS, PASS
16     u_bank4    1,488  1,488         1,488           1,394          0, 0                            PASS, PASS
17     u_bank4    1,488  1,488         1,488           1,522          0, 0                            PASS, PASS
18     u_bank4    1,488  1,488         1,488           1,522          0, 0                            PASS, PASS
19     u_bank4    1,487  1,487         1,487           1,523          0, 0                            PASS, PASS
20     u_bank5    1,488  1,488         1,488           1,522          0, 0                            PASS, PASS
21     u_bank5    1,488  1,488         1,488           1,522          0, 0                            PASS, PASS
22     u_bank5    1,488  1,488         1,488           1,522          0, 0                            PASS, PASS
23     u_bank5    1,487  1,487         1,487           1,523          363, 0                          FAIL, PASS
24     u_bank6    1,488  1,488         1,488           1,342          237, 0                          FAIL, PASS
25     u_bank6    1,488  1,488         1,488           1,477          462, 0                          FAIL, PASS
26     u_bank6    1,488  1,488         1,488           1,510          1,267, 0                        FAIL, PASS
27     u_bank6    1,487  1,487         1,487           1,523          1,304, 0                        FAIL, PASS
28     u_bank7    1,488  1,488         1,488           1,342          279, 0                          FAIL, PASS
29     u_bank7    1,488  1,488         1,488           1,479          590, 0                          FAIL, PASS
30     u_bank7    1,488  1,488         1,488           1,508          1,298, 0                        FAIL, PASS
31     u_bank7    1,487  1,487         1,487           1,523          1,304, 0                        FAIL, PASS
=====  =========  =====  ============  ==============  =============  ==============================  ==========

Every passing chain also matched 11,904 flop states (11,896 for chain 19) in
the eight snapshot cycles.

Partition chains
~~~~~~~~~~~~~~~~

The three runs gave the same figures on every chain.

=====  =====  ======  ==============  ===========  ================  ==========  ====  ====
chain  flops  marker  scan_out bits   flop states  capture changed   zero delay  SS    FF
=====  =====  ======  ==============  ===========  ================  ==========  ====  ====
0      1,305  1,305   1,287           10,440       496               PASS        PASS  PASS
1      1,305  1,305   1,327           10,440       438               PASS        PASS  PASS
2      1,305  1,305   1,339           10,440       354               PASS        PASS  PASS
3      1,304  1,304   1,340           10,432       93                PASS        PASS  PASS
=====  =====  ======  ==============  ===========  ================  ==========  ====  ====

Fewer scan_out bits are compared than the 2,643 cycles, because the flops
start unknown and some capture unknown values from the unloaded macros.

Run times
~~~~~~~~~

======================================  =======  ==========  ==========
run                                     compile  simulation  wall clock
======================================  =======  ==========  ==========
SDF, partition (extraction, SS and FF)  \-       \-          66 s
SDF, top (extraction, SS and FF)        \-       \-          48 s
partition, zero delay, 2,643 cycles     5 s      184 s       190 s
partition, SS                           14 s     343 s       358 s
partition, FF                           13 s     285 s       300 s
top, SS, 3,009 cycles                   78 s     3,586 s     3,678 s
top, FF                                 65 s     4,362 s     4,446 s
bad-input test, partition               6 s      177 s       185 s
======================================  =======  ==========  ==========

The compile figure counts from the script's start, so it includes reading
the chains and writing the annotated netlist copies. The top simulation
uses 4.3 GB. The
pattern is the shortest that still loads and unloads a whole chain with its
marker: the longest chain and 16 marker bits on each side of the capture.

Commands
~~~~~~~~

With the copies under ``SOURCE`` laid out as ``build/`` is (``LEVEL/final.v``,
``LEVEL/final.odb``, ``LEVEL/reports/scan_chains.txt``,
``group_bank/views``):

.. code-block:: text

   SCAN_SOURCE=SOURCE SCAN_SIM_BUILD=WORK SCAN_LEVELS=group_bank SCAN_CORNERS="ss ff" bash scripts/scan_shift_corners.sh
   SCAN_SOURCE=SOURCE SCAN_SIM_BUILD=WORK SCAN_LEVELS=gconv_engine SCAN_CORNERS=ss bash scripts/scan_shift_corners.sh
   SCAN_SOURCE=SOURCE SCAN_SIM_BUILD=WORK SCAN_LEVELS=gconv_engine SCAN_CORNERS=ff bash scripts/scan_shift_corners.sh
   python3 scripts/scan_shift_sim.py group_bank --netlist SOURCE/group_bank/final.v \
       --chains SOURCE/group_bank/reports/scan_chains.txt --build WORK
   OWN_SIM_BUILD=WORK SCAN_NETLIST=SOURCE/group_bank/final.v \
       SCAN_CHAINS=SOURCE/group_bank/reports/scan_chains.txt bash scripts/test_scan_shift_sim.sh

Without ``--sdf`` the script runs at zero delay and says so on its timing
line, as ``make scan-shift`` does:

.. code-block:: text

   timing: zero delay, no SDF given (flops and latches 20 ps to Q)

Faults
------

``scripts/test_scan_shift_sim.sh`` breaks a copy of the partition netlist
in five places and runs the simulation on it at zero delay. The simulation
must fail and name each fault. It did:

.. code-block:: text

   chain 0: 1305 flops, marker after 1304 and 1304 shifts, FAIL
     marker length 1304 and 1304 against 1305 flops
     break between position 599 (u_sequencer/fetch_address[3]$_DFFE_PP_) and position 600 (u_staging/weight_set[0][78]$_DFFE_PP_)
   chain 1: 1305 flops, marker after none and none shifts, FAIL
     break between position 399 (u_requantizer/gen_lane[1].u_lane/partial_low[11]$_DFF_P_) and position 400 (u_requantizer/gen_lane[1].u_lane/total[7]$_DFF_P_)
   chain 2: 1305 flops, marker after none and none shifts, FAIL
     break between position 699 (u_requantizer/gen_lane[6].u_lane/partial_low[26]$_DFF_P_) and position 700 (u_requantizer/gen_lane[6].u_lane/total[21]$_DFF_P_)
     SE wrong at 1 clock edges in cycles 1321: 1 flops in the capture cycle, 0 in shift cycles; first u_mac_array/partial_valid$_SDFF_PN0_ (position 100) saw SE 1 in cycle 1321
   chain 3: 1304 flops, marker after none and none shifts, FAIL
     break between position 899 (u_assembly_buffer/entry[7][56]$_DFFE_PP_) and position 900 (u_assembly_buffer/entry[3][60]$_DFFE_PP_)
   scan shift group_bank (zero delay): FAIL, 0 of 4 chains pass (compile 6 s, simulation 177 s, ...)
   test scan shift: PASS, chain 0 shifts 1304 of 1305, chains 0 to 3 reported broken at positions 600, 400, 700 and 900, chain 2 with SE high at position 100 in capture

===========================================================  ============================================
fault                                                        reported
===========================================================  ============================================
chain 0 position 600 takes the SI of position 599            marker one shift early (1,304), break at 600
SI of chain 1 position 400 and chain 2 position 700 swapped  breaks at 400 and 700
SE of chain 2 position 100 tied high                         SE 1 at its capture edge
SI of chain 3 position 900 tied low                          break at 900
===========================================================  ============================================

The top's SS run is itself a failing input, through the late scan enable.

What was not checked
--------------------

* Setup and hold margins. Icarus performs no timing checks, and the
  script keeps one delay per arc. A path that meets its edge by a few
  picoseconds in the simulation may still miss in static timing, and the
  hold misses at the scan inputs that sign-off reports (up to -43.8 ps at
  SS) are not exercised, because the bench changes scan_in 4 ns after the
  phase edge.
* The delays of conditional arcs are replaced by the unconditional one or
  the worst of them, and wires under 0.5 ps are left out.
* The top was not run at zero delay with the new bench. Record 07's
  zero-delay run used the former one.
* A removed lockup latch was not planted. In this chain order a bit
  launched on phase c is taken at the next phase-0 edge, 10 - 2.5c ns later,
  so the link should shift correctly without its latch unless the clocks
  are skewed by several nanoseconds, and the simulation would not show the
  loss. This was reasoned, not run. The latch's margin is for static timing
  to check.
* The bad-input test breaks the partition only, at zero delay. At the top
  the same checks run, together with the divider and scan_phase0 checks.
* The fakeram macros have no delays and are disabled in test mode.
