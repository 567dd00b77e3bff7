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

Most figures below come from the final databases of run record 07, which are
the best routed databases of both levels. Neither level is signed off. The
partition's sign-off run ends SIGNOFF OPEN on one pin over the slew limit, and
the top's on timing, clock slew and IR drop (run record 07). The misses that
matter to integration are named where they apply.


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

All pins are on the north and west edges. The positions below are those of
the floorplan stage of run record 07's database, with the origin at the die's
south-west corner.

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
     - run record 07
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
the engine's registers. The tree stage of run record 07 gives the core
registers of column 0 a mean of 662.6 ps at SS (634.8 to 706.7 ps) and the
partitions' clock pins 647.1 to 678.2 ps.

Skew across the levels is not yet within the specification's 100 ps. Timed
flat, it is 175.3 ps within core_clk and 175.2 ps within scan_ph0 at SS (run
record 07).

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
       Stream beats in flight and queued commands are lost, and APB accesses
       end with apb_pslverr until the APB side has seen the reset end.
   * - apb_rst_n
     - Clears the APB side only. Queued commands and the core's state are
       kept, and an access cut by the reset may or may not take effect.

Either reset can be asserted alone at any time. Interface specification,
section Resets, gives the outcome at each port. In shift and capture the
tester must hold both resets high, since every register then runs on
scan_ph0 and a reset would clear the captured state.


Port timing
===========

Every port's budget is listed in Interface specification, section Top-level
ports, and the test-mode rules in its section Test ports. The budgets are the
external delays that the constraints assume, counted from the clock edge at
the engine's registers (the register nearest the mean arrival of the clock
tree) at each corner. The minimum external delay is 0, so hold is checked for
a change right at the edge. Inputs are assumed driven by a BUFx2_ASAP7_75t_R
cell and outputs loaded with 5 fF. The weight-load budget is larger than the
others because the L2 sits across the die.

Run record 07 leaves these misses at the ports:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - path
     - miss
     - note
   * - tile_in_valid into the tile-in data registers, func, SS
     - setup -7.1 ps
     - The RTL now loads the tile-in data register every cycle, which takes
       those 128 registers off tile_in_valid. No run has timed that change.
   * - scan_in[7] into partition 1's chain, shift and capture, SS
     - hold -43.8 ps
     - Four endpoints. Until it is closed, scan_in must stay stable for
       44 ps after its phase edge.
   * - apb_prdata[11] and five more, shift and capture, FF
     - output hold -0.8 ps
     -
   * - scan_out[31:0] and scan_phase0
     - no port buffer
     - Each port is driven by its AND2x2 gate directly.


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
1,487 to 1,488 flops (run record 07), so a full load takes 1,488 shift cycles
of 10 ns.

The port rules (inputs may change 0 to 4 ns after their phase edge, outputs are
stable from 6 ns after the phase-0 edge) count from the phase clock at the
engine's registers, not from the test_clk pin, so the tester must add the
phase clocks' insertion delay inside the engine. Interface specification,
section Test ports, gives the rule for each port and the capture sequence.

The internal scan enable changes just after a phase-3 edge and must settle at
every scan flop before the next phase-0 edge, one test_clk period later. The
specification budgets 2.0 ns for it at the slow corner. The final netlists of
run record 07 settle in 4,222 ps at SS and 2,686 ps at FF, so at the slow
corner a capture on those netlists is reliable only with test_clk slowed to
a period above 4.2 ns around each change of scan_en. The flow has since
gained a scan-enable tree at both levels, and the shift and capture
constraints now time the network, but no recorded run has measured it yet.

The SRAMs are not on a chain. Their ce_in is held low in shift and capture, so
scan neither tests nor disturbs them.


Power grid
==========

The top's grid runs from M1 rails up to M9 straps, which are the block's
supply pins. The layers and pitches below are those of the power-grid stage's
script. The grid over the partitions is being redesigned in this release
cycle. The script now puts M6 straps every 2.7 um over the partitions, in
place of the top grid's M6 there, and centres the bump rows in the core, but
no recorded run has built that grid yet. The positions and measured figures
in this section and the next come from run record 07, whose grid had the top
grid's M6 over the partitions.

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 38

   * - layer
     - use
     - width
     - pitch of a VDD and VSS pair
   * - M9
     - supply pins, under the bump columns
     - 1.8 um
     - a column of each supply every 50 um, three straps a column at 4.0 um
   * - M8
     - straps
     - 1.6 um
     - 10.0 um
   * - M7
     - straps
     - 0.544 um
     - 10.8 um
   * - M6
     - straps, joined to the partitions' M5 pins
     - 0.288 um
     - 10.8 um, and 2.7 um over the partitions
   * - M5
     - straps outside the partitions
     - 0.12 um
     - 5.4 um
   * - M1, M2
     - cell rails
     - 0.018 um
     - 0.54 um

The block is fed from a bump array at 50 um pitch on M9. The M9 straps run
the core's height, and the VDD columns sit 25 um east of the VSS columns, 15
columns of each. The bump sites lie on the straps every 50 um in y, seven rows
of each supply. The script centres the rows in the core with the VSS rows
23 um above the VDD rows, so that both outer rows sit half a 16 um pad inside
the core. In run record 07 the VSS straps lay at x = 11.16, 15.16 and
19.16 um and the VDD straps at x = 36.16, 40.16 and 44.16 um, each plus
multiples of 50 um, and the rows were 25 um apart, VDD from y = 14.66 um and
VSS from y = 39.66 um. Sign-off feeds the grid at a point on each of the
three straps under a bump, 315 points a supply. The power-grid stage writes
the sites of each build to build/gconv_engine/bumps.csv, and the SoC's bump
array must land on those of the final build.

Each partition's supply pins are M5 stripes over its full height, 60 for
each supply, 0.12 um wide at 2.976 um pitch. The top's M6 straps cross them
and join them with vias at every crossing.

Power at the functional peak is 386.4 mW for the whole block, 358.5 mW of it in
the eight partitions (run record 07), and 44.81 mW for one partition, of which
13.12 mW is in its three SRAMs (run record 05). These figures are estimates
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
at 1.25 times shift power.

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 22 14

   * - case
     - limit
     - partition
     - top
     - run record
   * - functional peak, 1.0 times
     - 0.4% and 2.0%
     - 0.147%
     - 3.18% VDD, 3.63% VSS
     - 05, 07
   * - shift, 1.25 times
     - 3% in sum
     - 0.138%
     - 1.555% VSS
     - 07

The top misses its share at the functional peak, so the block is not yet
within 3% at 1.25 times. Run record 08 found that the top's own cells see at
most 0.9% and that the drop lies at the partitions' nodes, 18.4 to 25.4 mV,
because each M5 pin stripe takes its current at its middle, about 5 um from
the nearest M6 strap. The power-grid script has since taken the two changes
that record proposed, M6 straps at 2.7 um over the partitions and bump rows
half a pad inside the core, and no recorded run has measured them yet.


Partition abstract
==================

The top reads the partition as a hard macro from its abstract (LEF) and its
timing views (Liberty at slow, typical and fast). In run record 07 the
abstract is a block of 180.252 x 119.88 um with these contents.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - content
   * - signal pins
     - 450 pins on M5 along the south edge, 0.024 x 0.24 um, at 0.384 um pitch
       from x = 3.888 to 176.304 um. Lanes 0 to 7 come first (each lane as a
       byte of load_data, read_data and gather_data), then the narrow ports
       with clk at x = 90.3 um, then lanes 8 to 15.
   * - supply pins
     - VDD and VSS as 60 M5 stripes each, 0.12 um wide at 2.976 um pitch,
       over the full height
   * - obstructions
     - M1 to M5 over the whole core, so the top routes over the partition on
       M6 and up only
   * - timing views
     - Written from the final database and its own extraction, one corner a
       session, with the mode pins free so that clk reaches scan_out, and
       with the port drivers left out. The clock source latency is 0, and
       the top adds its own.

Mirroring about the x axis keeps the west-to-east pin order in the lower row,
so lane l of each partition lies at the same offset in its column.


Estimates
=========

The SRAMs are the platform's fakeram macros. Their Liberty has a typical view
only, and the platform ships no layout for them. These figures rest on that
model and are estimates:

- the partition's setup (+5.7 ps at SS) and hold (+4.2 ps at FF) in run
  record 05, since the paths into and out of the macros are timed on the
  typical view at every corner, with 10% derating instead of 5%
- the flat setup miss of run record 07 (-119.4 ps at SS), whose paths end at
  the weight bank
- power at both levels, since each macro's power is the Liberty's, raised to
  the specification's 5 mW (256x128) and 3 mW (256x64)
- IR drop at both levels, which follows from that power

The macros are empty cells in the GDS of both levels, so DRC and LVS do not
see inside them, and the SoC must merge their layout.


Hand-off views
==============

``make views`` builds the hand-off views of both levels from their final
databases and writes each level's views into build/LEVEL/handoff/, where
LEVEL is group_bank or gconv_engine. The folder names stay as they are.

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
       netlist and its parasitics
   * - Verilog
     - final gate-level netlist, once with supply pins and once without
   * - SPEF
     - parasitics of the final layout, one file per extraction corner
   * - SDC
     - constraints of the level, one file per mode (func, shift, capture)

The corners are SS at 0.63 V and 100 C (slow), TT (typical) and FF at 0.77 V
and 0 C (fast). The platform's extraction rules hold one model, so there is
one extraction corner, and the timing models read it at every corner. The
partition's LEF is the abstract that the top was built with.
