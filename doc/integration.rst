=================
Integration notes
=================

The grouped-convolution engine (``gconv_engine``) is a hard block for the
vision NPU. It takes a tile and its weights from the SoC DMA, runs a chain of
grouped-convolution layers on chip and returns the result tile to the DMA.
Software controls it through an APB3 slave. Eight copies of one hardened
partition (``group_bank``) sit in two rows around a gather spine. The ports,
registers and commands are specified in Interface specification, and the
operation in Grouped-convolution engine specification.

Both levels are signed off. The partition ends SIGNOFF PASS on its
database of run record 12, with the figures of run record 11, and does so
again in run records 15 and 22. The top, top E2 (run record 24, built by
the flow of commit 038d10f), has the APB bridge mended at a core reset and
is fed from one bump array at 50 um pitch shared by the two supplies. It
ends SIGNOFF PASS: setup +8.3 ps (func, SS) and hold +4.9 ps (func, FF)
at worst, 63 of 63 slack items, no pin over its slew limit, IR drop 1.52%
(an estimate, section `Estimates`_), and no drc violation in the 539
windows that the deck ran on. Every one of the project's own checks
passes on it.
Run record 13 found that the shift and capture constraints of record 12
hid the source latency of the generated clocks, so record 12's test-mode
timing was read under wrong constraints (section `Test`_), and corrected
them.

The figures below are top E2's (run record 24) where they name it. Top E2
is top E's routed database (run record 22) taken through the ECO of commit
038d10f, which sets the phase-0 marker's clock and the APB tree on the
extraction. The present flow changes the tree stage and the ECO (run
record 25); the top laid out with it, top F, has no figures here yet.
Others name the top they were read on: top E (run record 23), top D (run
record 18), the top before the mended bridge and the shared bump array, or
top C (run record 15). Where
no later record has measured something, the older record (05, 07, 08 or
10) is named, and where no record has measured it at all, the text says
so. The misses that matter to integration are named where they apply.


Outline and pins
================

The block is a rectangle of 761.292 x 343.98 um (die area 261,869 um2, run
record 07), with the core inset by 2.16 um on every side. The partitions,
180.252 x 119.88 um each, sit in two rows of four at a column pitch of
192.24 um, which leaves channels of 11.988 um. The spine between the rows is
99.9 um high (y = 122.04 to 221.94 um). Partition p sits in column p div 2,
counted from the west, in the upper row (R0) if p is even and in the lower
row (MX) if it is odd, so every port edge faces the spine.

Signals use M1 to M7. M8 and M9 carry only power. Over the partitions the top
routes on M6 and M7 only, because the partitions take M1 to M5.

All pins are on the north and west edges. The positions below were read
from the floorplan stage of run record 07's database, with the origin at the
die's south-west corner. The later runs used the same floorplan stage.

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 58

   * - edge
     - layer
     - span
     - pins, in order
   * - north
     - M7
     - x = 9.104 to 175.504 um, 326 pins at 0.512 um pitch, above partition 0
     - tile_in_data[7:0], result_out_data[7:0], tile_in_data[15:8] and so on
       to result_out_data[127:120], each byte from its bit 0 at the west,
       then tile_in_valid, tile_in_ready, result_out_valid,
       result_out_ready, weight_load_data[0] to [63], weight_load_valid and
       weight_load_ready
   * - west
     - M6
     - y = 215.76 down to 128.208 um, 153 pins at 0.576 um pitch, within the
       spine
     - apb_clk, apb_rst_n, apb_psel, apb_penable, apb_pwrite, apb_paddr[0] to
       [11], apb_pwdata[0] to [31], apb_prdata[0] to [31], apb_pready,
       apb_pslverr, core_clk (y = 167.952 um), core_rst_n, test_clk,
       test_mode, scan_en, scan_phase0, then scan_in[k] and scan_out[k] in
       pairs from k = 0 to 31

North pins are 0.032 x 0.512 um and west pins 0.512 x 0.032 um. The DMA pins
are packed at the west end so that the stream registers sit together at the
west end of the spine, beside the control cluster.

Grouped-convolution engine specification, section Floorplan, still gives the
sizes of the top's trial placement. The built layout differs from it as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - specification
     - built (run record 07)
   * - partition outline
     - 180.58 x 119.88 um
     - 180.252 x 119.88 um
   * - top outline
     - 761.62 x 343.98 um
     - 761.292 x 343.98 um
   * - channel between partitions
     - 11.66 um
     - 11.988 um


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - input
     - provide
     - notes
   * - core_clk
     - 1.06 GHz (943 ps)
     - Clocks the core, the streams and the partitions. It must run while
       core_rst_n is low and whenever software accesses the engine, because
       the core domain answers every APB access.
   * - apb_clk
     - 100 MHz
     - Asynchronous to core_clk. Clocks the APB slave.
   * - test_clk
     - 400 MHz, 50% duty cycle, from the test controller
     - Needed only in test. It may be stopped in func, from power-up on.
       Each scan phase is high for one test_clk high time.

The constraints assume 30 ps of setup and 8 ps of hold uncertainty on every
clock and 5% on-chip variation. The SoC's clock must be balanced to the
engine's insertion delay, because the port budgets count from the clock at
the engine's registers. On top D the ECO's functional pass read the mean clock
arrival at the core registers at SS as 609.9 ps in column 0 and 592.6 ps in
column 1, on its extraction of the routed top, and then took two and three
delay cells out of those columns' partition clocks, which arrived 42.9 and
52.7 ps later (view included, run record 17). The record gives no such
figure for columns 2 and 3, and no record gives it on the final database.

Skew is within the specification's 100 ps at both levels. The partition
alone reads 22.6 to 29.4 ps (run records 11, 12 and 15). Timed flat across
the levels on top E2, with the lockup latches counted, core_clk reads
86.8 ps at SS and 49.9 ps at FF, and scan_ph0, the worst phase in scan
shift, 65.8 ps at SS and 58.7 ps at FF (run record 24). Top E2's tree
stage padded the columns, the APB tree, the phase-0 marker register's
clock and the lockup latches' runs to the core tree with LVT BUFx2 delay
cells on placement estimates, on which the core registers came about
76 ps later at SS than once routed, and its ECO set the columns, the APB
tree and the marker again on the routed extraction at SS, but not the
latch runs. Its latest core_clk pin at SS is a lockup latch (654.0 ps,
15.2 ps after the latest flop), and in scan shift at FF the marker, the
APB registers and the earliest registers of column 0's partitions come
up to 11.4 ps before the earliest core register (run record 25). The
present tree stage estimates clock wires at the routed trunks' extracted
values and pads with SLVT BUFx4 cells, whose delay grows from FF to SS
about as the core tree's does, and the present ECO sets the latch runs
too (run record 25).

Record 12's sign-off left 3 of 5,898 clock pins over the 60 ps slew limit at
TT. The worst is the scan-enable retiming register's clock pin (118.6 ps), on
the test_clk net from its port buffer to the divider. Record 13's tree adds
a run of buffers there, which took the worst clock slew to 42.6 ps (run
record 14), and every clock check of top C's and top D's sign-off passes
(run records 15 and 18).

test_mode switches the clock muxes, which are plain cells rather than
glitch-free switches, so a change of test_mode while core_clk or apb_clk runs
can upset register state. Entering test mode does no harm, because a test
begins with a full load of the chains. After leaving test mode, reset both
domains.


Resets
======

core_rst_n and apb_rst_n are active low and asynchronous. Each passes its own
2-flop synchronizer inside, which asserts at once and releases on the second
edge of its clock. The registers take the synchronized reset synchronously,
and the partitions see the core reset through two more register stages. Hold
each reset low for at least three rising edges of its clock, with the clock
running. The handshake outputs fall as soon as their reset port falls.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - what it does alone
   * - core_rst_n
     - Clears the command queue, the stream engines, the counters, the swap
       control and the partitions' control. The banks keep their contents.
       Queued commands, unsent result words and stream beats that have not
       reached the top's load register are lost. An APB access that the core
       side sees during the reset ends with apb_pslverr and is not performed.
   * - apb_rst_n
     - Clears the APB side only. Queued commands and the core's state are
       kept, and an access cut by the reset may or may not take effect.

Either reset can be asserted alone at any time. Interface specification,
section Resets, gives the outcome at each port. In shift and capture the
tester must hold both resets high, since the reset synchronizers then run
on scan_ph0 and a reset would clear the state that the chains hold.


Port timing
===========

Every port's budget is listed in Interface specification, section Top-level
ports, and the test-mode rules in its section Test ports. The budgets are the
external delays that the constraints assume, counted from the clock edge at
the engine's registers (the register nearest the mean arrival of the clock
tree) at each corner. Sign-off picks that register among the top's own
registers, since it sees the partitions as views. The minimum external delay
is 0, so hold is checked for a change right at the edge. Inputs are assumed
driven by a BUFx2_ASAP7_75t_R cell and outputs loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - ports
     - result
     - run record
   * - every port, func
     - Setup and hold met at every corner in sign-off.
     - 18
   * - every port, shift and capture
     - Setup and hold met at every corner in sign-off, under the corrected
       test-mode constraints (section `Test`_).
     - 18
   * - scan_out[31:0] and scan_phase0
     - A port buffer behind each output gate, which record 07 lacked.
     - 11
   * - three inputs on the north edge
     - Each runs over a partition to its first cell, a wire of 124 um
       packed beside its neighbours, too long for the specification's BUFx2
       driving cell to keep within the slew limit. Two of them stay over
       320 ps at SS in top C's sign-off (tile_in_data[2] at 347.3 ps,
       weight_load_data[26] at 329.1 ps). Top D gives every north-edge
       input (195 nets) three times the minimum spacing on M6 and M7, and
       no pin is over its limit in its sign-off.
     - 15, 16, 18

Over the whole top and every mode and corner, top E2's sign-off read
setup +8.3 ps and hold +4.9 ps at worst (run record 24; top D's, +8.4 ps
and +5.0 ps, run record 18). The misses that record 07 left at the
ports (tile_in_valid setup -7.1 ps in func, scan_in[7] hold -43.8 ps and
apb_prdata output hold -0.8 ps in the test modes) did not recur there.

Read flat, the reference register can fall inside a partition, which made
the flat hold misses of up to -9.3 ps at the tile-in and weight-load inputs
on record 12's netlists. Flat timing therefore reports port paths without
judging them, and sign-off judges the ports (run record 13).


Running one tile
================

Software queues commands in COMMAND, and the DMA moves the data in the order
the commands need it. A tile normally runs as follows:

1. TILE_IN into one bank.
2. LOAD for each partition whose weights are not yet in place.
3. One LAYER per layer of the chain, alternating the source bank. The first
   layer after a tile load takes identity, since the tile arrives in channel
   order.
4. RESULT_OUT from the bank that the last layer wrote.

For example, take a tile of 64 pixels and two layers, g = 4 with identity and
then g = 16 with the standard shuffle. Layer 1's image takes words 0 to 23 of
each weight bank and layer 2's words 24 to 71.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - order
     - word
     - command
   * - 1
     - 0x40004000
     - TILE_IN, bank A, P = 64
   * - 2 to 9
     - 0x00011C00, 0x08011C00 and so on to 0x38011C00
     - LOAD, partition 0 to 7, address 0, 72 words each
   * - 10
     - 0x80040001
     - LAYER, g = 4, identity, source bank A, W = 0, P = 64
   * - 11
     - 0x8004018F
     - LAYER, g = 16, standard shuffle, source bank B, W = 24, P = 64
   * - 12
     - 0xC0004000
     - RESULT_OUT, bank A, P = 64

The DMA then sends 512 tile-in beats and 576 weight beats (72 words for
partition 0, then 72 for partition 1 and so on) and takes 512 result beats.
Tile-in and the loads run at the same time. The weight stream takes at most
four beats in seven cycles, since each partition returns its four credits
only after the words have reached its FIFO, so the loads take longer than the
tile. Layer 1 starts when both have finished, layer 2 follows at the tile
swap, and result-out starts when layer 2 has finished. STATUS.busy falls once
the last result beat has been taken.

The queue holds 16 commands. A longer sequence must wait for room, either by
reading the queue level in STATUS or by writing again after an error.

For a chain longer than the weight bank holds, the weights of later layers
reuse the words of earlier ones. A LOAD into the words of layer k waits until
layer k has finished, and the commands behind it wait too. Queue it after
LAYER k+1, not before, so that it runs while layer k+1 runs. LAYER k+2 then
waits for that LOAD, which has the whole of layer k+1 to complete.


Test
====

The engine has 32 scan chains on scan_in and scan_out. test_clk runs at
400 MHz, and the divider forms four phases from it, 2.5 ns apart and 10 ns
each, so that no more than a quarter of the partitions switch on one edge.
Column c runs on phase c, and the top's own logic on phase 0. In capture all
four phases pulse together on phase 0. The test controller drives test_clk,
test_mode and scan_en, and holds core_rst_n and apb_rst_n high.

The tester needs to know which test_clk edge is phase 0. The simplest way is
to run test_clk for at least one edge with test_mode low and then raise
test_mode while test_clk is stopped. The first test_clk edge after that is
phase 0. Otherwise scan_phase0 marks phase 0, since it toggles just after
each phase-0 edge. The first four test_clk edges in test mode leave the chains
undefined, so a test begins with a full load of all chains. The chains hold
1,487 to 1,488 flops (run records 15 and 18), so a full load takes 1,488 shift cycles
of 10 ns.

The port rules (inputs may change 0 to 4 ns after their phase edge, outputs are
stable from 6 ns after the phase-0 edge) count from the phase clock at the
engine's registers, not from the test_clk pin, so the tester must add the
phase clocks' insertion delay inside the engine. That delay runs from the
test_clk pin through the divider's phase gates and the clock muxes to the
registers. Under the corrected constraints, read flat on top C at SS,
scan_ph0 reached its registers 680.5 to 776.8 ps after the test_clk pin,
the latest being the phase-0 marker (run record 15). No record gives the
mean arrival that the rules count from, the other phases, the fast corner
or top D, so the tester's timing against test_clk cannot yet be given.
Interface specification, section Test ports, gives the rule for each port
and the capture sequence.

Record 12's test-mode timing left part of that delay out. Its shift and
capture constraints stopped test_clk at the phase gates' outputs and at the
scan-enable retiming register's clock pin, the source pins of the generated
clocks. The timer then found no path from test_clk to them and started every
phase clock at 0 ps at its gate's output, which hid the gates' own delay
(run record 13). On record 12's database phase 0's gate drove the core, APB
and column-0 muxes and the phase-0 marker, and took 153.5 ps with 204 ps of
slew, against 60 ps for the other gates. Because all four phases pulse
together in capture, the partitions on phases 1 to 3 launched about 100 ps
before the top's registers on phase 0 captured. With the constraints
corrected, record 13 read these capture hold misses on record 12's layout,
the worst at SS between partition 5 and the crossbar:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run on record 12's layout
     - SS
     - FF
   * - trial sign-off (views)
     - -47.0 ps, 247 of 20,083 endpoints
     - not reported
   * - flat timing
     - -62.8 ps, 433 endpoints
     - -38 ps, 445 endpoints

Record 12's figures for shift and capture, those at the ports included, are
therefore not to be relied on. The constraints now stop test_clk at the
muxes' phase inputs and at the phase-0 marker. Record 13's tree puts a
buffer behind each phase gate and a run of buffers to the APB mux, and
matches each mux's phase input to its functional input. Top C, which has
this tree, meets setup and hold in shift and capture at every corner in
sign-off, and its flat timing reads capture hold at +5 ps at SS and +7 ps
at FF (run record 15). Top E2 meets them too, with flat capture hold at
+24 ps at SS and +7 ps at FF (run record 24; top D's, +5 ps and +4 ps,
run record 18).

The internal scan enable changes just after a phase-3 edge and must settle at
every scan flop before the next phase-0 edge, one test_clk period later. The
specification's budget for it is 2.0 ns at the slow corner. Both levels now
build a tree for it. On top E2 it settles in 1,346 ps at SS and 883 ps at
FF, with hold at column 3 met by 225.2 ps at SS and 158.9 ps at FF (run
record 24); on top D, 1,166 ps and 768 ps, with 95.1 ps and 55.8 ps (run
record 18). Record 12's netlists,
read under the old constraints, took 1,237 ps at SS, and record 07's took
4,222 ps.

The scan shift simulation takes its delays from the extracted layout (SDF)
rather than from the constraints. It finds phase 0 from scan_phase0, as a
tester would, and shifts every chain through its whole length, captures once
and shifts again. On top E2's final netlists it passed all 32 chains at SS
and at FF, and the partition's 4 chains at both corners (run record 24),
as on top D's (run record 18). On record 07's netlists
partitions 5 to 7 had shifted instead of capturing at SS (run record 10).
The simulator makes no timing checks, so this shows that the delays leave
the logic intact, not how much margin remains.

test_mode reaches every partition, where it holds the macros' ce_in low. It
is constant in func, but the timer still carries its slew into the gates
that it feeds. On record 12's netlists the ECO's one slew buffer drove the
seven partitions' test_mode pins, and read flat, partition 6's pin saw
3,622.8 ps of rise slew, which took a path from its sequencer into its
weight bank to setup -79.8 ps at SS, against +67.9 ps for the partition
alone (run record 13). On record 13's route one repeater still drove those
pins over 576 um. The rebuild of run record 14 gives test_mode a buffer tree
of its own (66 buffers in 7 levels, commit 159d494), which clears the flat
setup miss (-70.6 ps on record 13's top once finished, +12 ps on the
rebuild, run record 14). Top C keeps the tree and passes flat setup and
hold in every mode and corner (run record 15); the flat slew check added in
run record 16 fails on it at the partitions' inputs (section `Partition
abstract`_). Top E2 passes flat setup, hold and slew in every mode and
corner, with no pin over its limit on either level (run record 24), as
top D did (run record 18).

The SRAMs are not on a chain. Their ce_in is held low in shift and capture, so
scan neither tests nor disturbs them. Even so, bank contents are not kept
across a scan test. Between test_mode falling and the reset that follows, the
core runs from the state that the chains left, with the macros enabled.


Power grid
==========

The top's grid runs from M1 rails up to M9 straps, which are the block's
supply pins. The layers and pitches below are those of the power-grid stage's
script. The grid puts M6 straps every 2.7 um over the partitions, in place of
the top grid's M6 there. M8 and M9 were made denser in run record 20, when
the bump array became one array shared by the two supplies.

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 38

   * - layer
     - use
     - width
     - pitch
   * - M9
     - supply pins, under the bump columns and between them
     - 1.8 um
     - four straps of the column's supply at 4.0 um under each bump column,
       and eight straps of alternating supply at 4.0 um between columns
   * - M8
     - straps
     - 1.8 um
     - 6.0 um for a VDD and VSS pair
   * - M7
     - straps
     - 0.544 um
     - 10.8 um for a VDD and VSS pair
   * - M6
     - straps, joined to the partitions' M5 pins
     - 0.288 um
     - 10.8 um for a pair, and 2.7 um over the partitions
   * - M5
     - straps outside the partitions
     - 0.12 um
     - 5.4 um for a pair
   * - M1, M2
     - cell rails
     - 0.018 um
     - 0.54 um

The block is fed from one bump array at 50 um pitch on M9, whose sites the
two supplies share. It has 15 columns and 7 rows, centred in the core, and
its columns alternate between VDD and VSS, starting with VDD at the west.
Each supply's columns are therefore 100 um apart, with a bump every 50 um
along them, 56 VDD and 49 VSS bumps in all. Each bump column has four M9
straps of its supply, which a 16 um pad covers, and sign-off feeds the grid
at a point on each of them, 224 points for VDD and 196 for VSS. The
power-grid stage writes the sites of each build to
build/gconv_engine/bumps.csv, and the SoC's bump array must land on those of
the final build. The top's sign-off configuration lists the same sites, and
the stage fails if they differ. They are these, with the origin at the die's
south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - supply
     - x of the bump columns (straps at -6, -2, +2 and +6 um)
     - y of the rows
   * - VDD
     - 30.646 um and every 100 um up to 730.646 um
     - 21.990 um and every 50 um up to 321.990 um
   * - VSS
     - 80.646 um and every 100 um up to 680.646 um
     - 21.990 um and every 50 um up to 321.990 um

Each partition's supply pins are M5 stripes over its full height, 0.12 um
wide at 2.976 um pitch for each supply. The top's M6 straps cross them
and join them with vias at every crossing.

Power at the functional peak is 357.2 mW for the whole block (top E2's
sign-off, run record 24, which counts each partition at its own run's
figure; top D's read 356.6 mW, run record 18) and 40.45 mW for one
partition (the sign-off figures that run record 11 recorded), so the eight
partitions take 323.6 mW of the block's power. Top C's sign-off in run
record 15 counted no partition power, so its 31.5 mW is not the block's.
Run record 05 put 13.12 mW of the partition's power in its three SRAMs,
and no later record gives that share. These figures are estimates
(section `Estimates`_).


IR drop
=======

The specification's limit is 3% of static drop on each rail at 1.25 times the
heavier of functional peak and shift. Static drop is linear in current, so at
1.0 times functional peak the two levels may drop 2.4% together. Their drops
add, so the specification shares the 2.4% out as 0.4% in the partition (from
its M5 pins to its cells) and 2.0% at the top (from the bumps to the
partitions' pins and the top's own cells). Sign-off checks each level against
its share at 1.0 times functional peak. The project's own script checks shift
at 1.25 times shift power, against 0.5% in the partition and 2.5% at the top.

.. list-table::
   :header-rows: 1
   :widths: 28 20 26 26

   * - case
     - limit, partition and top
     - partition (run records 11, 12 and 20)
     - top (top E2, run record 24)
   * - functional peak, 1.0 times
     - 0.4% and 2.0%
     - 0.121%
     - 1.52% (VSS, 10.6 mV), 1.42% (VDD), sign-off
   * - shift, 1.25 times
     - 0.5% and 2.5%
     - 0.135%
     - 0.702% (VSS, 4.9 mV)

Both levels are within their shares, on estimated power (section
`Estimates`_). The top's functional figure is sign-off's on the final
database, fed at the bump sites of one array at 50 um pitch that the two
supplies share, with each partition at the 40.45 mW of its own run; the
worst node lies in partition 1. The shift figure is the own script's on
the same database. Top D's sign-off read 1.84% (functional) and its own
script 0.854% (shift), fed from twice the bumps of such an array (run
record 18).

On record 07's grid the top read 3.18% on VDD and 3.63% on VSS. Run record
08 found that the top's own cells saw at most 0.9% and that the drop lay at
the partitions' nodes, because each M5 pin stripe took its current at its
middle, about 5 um from the nearest M6 strap. Record 12's grid has the two
changes that record 08 proposed, M6 straps at 2.7 um over the partitions
and bump rows half a pad inside the core. Record 20's grid has denser M8
and M9 for the shared bump array.

The partition's hand-off IR report (run record 13, on record 12's
database) reads higher than sign-off, because it assumes a toggle rate of 0.2 on every input and
register output in each 943 ps cycle, which is heavier than the bench
workload that sign-off uses. It is not the sign-off figure, and it exceeds
the partition's 0.4% share only under that assumption.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode, at TT
     - toggle rate
     - power
     - VDD
     - VSS
   * - func
     - 0.20
     - 78.3 mW
     - 0.39%
     - 0.45%
   * - shift
     - 0.50
     - 15.0 mW
     - 0.09%
     - 0.11%

The top's hand-off IR report on top E2 (run record 24) makes the same
assumption and reads 2.74% on VDD and 2.93% on VSS in func at 651.0 mW, and
0.53% and 0.56% in shift at 125.3 mW (toggle rate 0.5 at scan_ph0), fed at
the shared bump sites. The functional figure is not the sign-off figure
either, and it exceeds the top's 2.0% share only under that assumption. Its
worst node lies in partition 1 (u_bank1), as in sign-off's run.


Partition abstract
==================

The top reads the partition as a hard macro from its abstract (LEF) and its
timing views (Liberty at slow, typical and fast). The abstract of the
signed-off partition (run records 11 and 12) is a block of 180.252 x
119.88 um (21,608.6 um2) with these contents.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - content
   * - signal pins
     - 450 pins on M5 along the south edge, 0.024 x 0.24 um, at 0.384 um pitch
       with their centres from x = 3.9 to 176.316 um. Lanes 0 to 7 come
       first (each lane as a byte of load_data, read_data and gather_data),
       then the narrow ports with clk at x = 90.3 um, then lanes 8 to 15.
   * - supply pins
     - VDD and VSS as M5 stripes, 0.12 um wide at 2.976 um pitch for each
       supply, over the full height
   * - obstructions
     - M1 to M5 over the whole core, so the top routes over the partition on
       M6 and up only
   * - timing views
     - Written from the final database with its own extraction written out
       and read back, one corner a session, with the mode pins free so that
       clk reaches scan_out, and with the port drivers left out. The clock
       source latency is 0, and the top adds its own. The slow view gives
       the clock tree 151.2 to 191.8 ps of insertion and test_mode a pin
       load of 18.6 fF (run record 11).
   * - input slew
     - The views give the input pins no slew limit, and the partition's own
       sign-off assumes a BUFx2 driving each input with no wire. A top that
       drives a partition input over a long net must keep that pin's slew
       within the kit's 320 ps itself. On top C, read flat, 61 cells behind
       partition inputs were over 320 ps, up to 3.0 ns behind a scan input
       (run record 16). The top's global-route stage now repairs against a
       design-wide 320 ps limit, which covers those pins, and on top E2,
       read flat, none is over it (run record 24).

Mirroring about the x axis keeps the west-to-east pin order in the lower row,
so lane l of each partition lies at the same offset in its column.


Estimates
=========

The SRAMs are the platform's fakeram macros. Their Liberty has a typical view
only, and the platform ships no layout for them. These figures rest on that
model and are estimates:

- the partition's setup (+12.4 ps at SS) and hold (+4.1 ps at FF) in run
  records 11, 12 and 15, and its hand-off hold reports in run record 13, since the paths into and out of the macros are timed
  on the typical view at every corner, with 10% derating instead of 5%
- the flat setup miss on record 12's netlists (-79.8 ps at SS, run record
  13), whose path ends at partition 6's weight bank
- power at both levels, since each macro's power is the Liberty's, raised to
  the specification's 5 mW (256x128) and 3 mW (256x64)
- IR drop at both levels, which follows from that power, the hand-off IR
  reports included

The macros are empty cells in the GDS of both levels, so DRC and LVS do not
see inside them, and the SoC must merge their layout.


Hand-off views
==============

``make views`` builds the hand-off views of both levels from their final
databases and writes each level's views into build/LEVEL/handoff/, where
LEVEL is group_bank or gconv_engine. ``make handoff-reports`` adds hold and
IR-drop reports and layout pictures in reports/ of the same folders. The
folder names stay as they are.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - contents
   * - GDS
     - layout of the level, the top's with the eight partitions streamed in,
       the SRAMs as empty cells
   * - LEF
     - abstract of the level (outline, signal and supply pins, obstructions)
   * - Liberty
     - timing model of the level at slow, typical and fast, from the final
       netlist and its parasitics, under the func constraints without port
       drivers
   * - Verilog
     - final gate-level netlist, once with supply pins (every cell) and once
       without (taps, decap and fill left out)
   * - SPEF
     - parasitics of the final layout from the platform's extraction rules
   * - SDC
     - constraints of the level, one file per mode (func, shift, capture), as
       read on the final database with propagated clocks, with the port
       budgets' reference registers picked at TT
   * - reports
     - hold in func and shift at SS and FF, static IR drop at TT in func and
       shift with maps, and the placed and routed layout

The corners are SS at 0.63 V and 100 C (slow), TT at 0.7 V and 25 C
(typical) and FF at 0.77 V and 0 C (fast). The platform's extraction rules
hold one model, so there is one extraction corner and one SPEF file, and
the timing models read it at every corner. The partition's LEF is the
abstract that the top was built with.

Run record 13 wrote the partition's 11 views and 12 reports from its
signed-off database (that of record 12). Its hold reports, on the hand-off's
own extraction, find no endpoint below zero (estimates, section
`Estimates`_).

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - corner
     - worst hold slack
     - endpoints
   * - func
     - SS
     - 8.8 ps
     - 10,923
   * - func
     - FF
     - 4.1 ps
     - 10,923
   * - shift
     - SS
     - 8.8 ps
     - 16,165
   * - shift
     - FF
     - 4.1 ps
     - 16,165

Run record 24 wrote the 11 views of each level from the final databases,
the top's from top E2. The top's hold reports find no endpoint below zero,
with a worst slack of 4.9 ps in func at FF (14,425 endpoints) and 5.3 ps in
shift at FF (20,298 endpoints); on top D (run record 18) they were 5.2 ps
and 5.0 ps. Its IR reports are given in section `IR drop`_.
