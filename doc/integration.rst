=================
Integration notes
=================

The grouped-convolution engine (``gconv_engine``) is a hard block for the
vision NPU. It takes a tile and its weights from the SoC DMA, runs a chain of
grouped-convolution layers on chip and returns the result tile to the DMA.
Software controls it through an APB3 slave. The ports are specified in
Interface specification, and the operation in Grouped-convolution engine
specification.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - input
     - provide
     - notes
   * - core_clk
     - 1.06 GHz (943 ps)
     - Clocks the core, the streams and the partitions.
   * - apb_clk
     - 100 MHz
     - Asynchronous to core_clk. Clocks the APB slave.
   * - test_clk
     - 400 MHz, from the test controller
     - Needed only in test. It may be stopped in functional mode, from
       power-up on.
   * - core_rst_n
     - active low, asynchronous
     - Synchronized inside. core_clk must run while it is low.
   * - apb_rst_n
     - active low, asynchronous
     - Synchronized inside. apb_clk must run while it is low.

The registers take their reset synchronously, and the partitions see the core
reset through two register stages. Hold each reset low for at least three
rising edges of its clock. The two resets are independent and either can be
asserted alone. Interface specification, section Resets gives the outcome at
each port.

test_mode switches the clock muxes, which are plain cells rather than
glitch-free switches, so a change of test_mode can upset register state.
Entering test mode does no harm, because a test begins with a full load of the
chains. After leaving test mode, reset both domains.


Port timing
===========

The budgets below are the external delays that the engine's constraints
assume, counted from the rising edge of the port's clock. An input may arrive
up to its budget after the edge, and an output leaves its budget before the
next edge for the SoC's path. Hold is checked with an external delay of 0.
Inputs are assumed driven by a BUFx2 cell, and outputs are loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 42 18 22

   * - group
     - ports
     - clock
     - budget, in and out
   * - tile-in
     - tile_in_valid, tile_in_ready, tile_in_data
     - core_clk
     - 425 ps
   * - result-out
     - result_out_valid, result_out_ready, result_out_data
     - core_clk
     - 425 ps
   * - weight-load
     - weight_load_valid, weight_load_ready, weight_load_data
     - core_clk
     - 470 ps
   * - APB3
     - every ``apb_*`` port but apb_clk and apb_rst_n
     - apb_clk
     - 4 ns
   * - test
     - test_mode, scan_en, scan_in, scan_out, scan_phase0
     - scan phases
     - 4 ns

The weight-load budget is larger because the L2 sits across the die. In shift
and capture each port is timed at 4 ns against a scan phase, as Interface
specification, section Test ports describes.


Pins and power
==============

The block is a rectangle of 761.62 x 343.98 um (2.23:1), set from the
partition's outline in the top's trial placement (run records, top trial
synthesis and placement).

All DMA pins are on the north edge in the DMA's order. Tile-in and result-out
data are interleaved byte by byte from bit 0 at the west end, and the
weight-load group follows east of them. APB, test, clock and reset pins are on
the west edge. Signals use M1 to M7. M8 and M9 carry only power, and the block
is fed from a bump array at 50 um pitch on M9.

The static IR drop limit is 3% at 1.25 times the heavier of functional peak and
shift power. Sign-off checks it at 1.0 times functional peak, as 0.6% in the
partitions and 1.8% at the top. The SRAMs are the platform's fakeram macros, so
figures that depend on their timing or power are estimates.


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
Tile-in and the loads run at the same time. Layer 1 starts when both have
finished, layer 2 follows at the tile swap, and result-out starts when layer 2
has finished. STATUS.busy falls once the last result beat has been taken.

The queue holds 16 commands. A longer sequence must wait for room, either by
reading the queue level in STATUS or by writing again after an error.

For a chain longer than the weight bank holds, the weights of later layers
reuse the words of earlier ones. A LOAD into the words of layer k waits until
layer k has finished, and the commands behind it wait too. Queue it after
LAYER k+1, not before, so that it runs while layer k+1 runs. LAYER k+2 then
waits for that LOAD, which has the whole of layer k+1 to complete.


Test
====

The engine has 32 scan chains on scan_in and scan_out, shifted at 100 MHz on
four phases of test_clk that are 2.5 ns apart, so that no more than a quarter
of the partitions switch on one edge. The test controller drives test_clk,
test_mode and scan_en, and finds phase 0 from scan_phase0. Interface
specification, section Test ports gives the timing and the capture sequence,
and Grouped-convolution engine specification, section Sizes and margins the
expected chain length.


Hand-off views
==============

The Makefile's hand-off target builds all views from a clean checkout into
the build folder.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - layout of the top with the eight partitions, and of the partition
   * - LEF
     - abstract of the top (outline, pins and obstructions)
   * - Liberty
     - timing model of the top at the slow and the fast corner
   * - netlist
     - final gate-level Verilog of the top and the partition
   * - SPEF
     - parasitics of each level at each corner
   * - SDC
     - constraints of the top for func, shift and capture
