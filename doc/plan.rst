========================================
Grouped-convolution engine specification
========================================

The engine runs a chain of 1x1 grouped convolutions on one image tile held on
chip. A tile has up to 256 pixels of 128 INT8 channels, spread over eight group
banks. The group bank (``group_bank``) is one hardened partition, placed eight
times, and holds 16 channels of each pixel. The top level (``gconv_engine``)
adds the gather crossbar that moves channels between partitions, the control
that sequences commands and layers, the DMA streams and an APB3 register block.
The target is ASAP7 at 1.06 GHz.


Operation
=========

Tile and banks
--------------

A tile has P pixels (1 <= P <= 256). Partition p holds channels 16p to 16p+15.
Each partition has two activation banks (bank A with select 0 and bank B with
select 1, both ``fakeram_256x128``) and one weight bank (``fakeram_256x64``).
Word x of an activation bank is pixel x, and byte b (bits 8b+7 to 8b) is local
channel b.

A layer reads its input tile from one activation bank, the source, and writes
its output tile to the other, the destination. Outputs are stored unpermuted,
so partition p always writes output channels 16p to 16p+15. A channel shuffle
between two layers is applied when the second layer fetches its input.

Layer
-----

A layer has a group width g of 2, 4, 8 or 16 (codes 0 to 3). A partition's 16
channels then form 16/g groups. Output channel ``o = q*g+k`` belongs to group q
and is computed in slot k. It is the dot product of the group's g inputs with g
weights plus a bias, requantized to INT8. Each output pixel costs 16g MACs in a
partition.

The MAC array has 16 lanes, one per input channel of the gathered vector. In
slot k the operand staging holds one weight set whose lane ``L = q*g+i``
carries the weight of output channel ``q*g+k`` for input i of group q. One
vector then gives 16 products, and the reduction tree adds them in runs of g
neighbouring lanes into 16/g sums, which are the slot-k outputs of all groups.
A pixel is therefore gathered g times per layer, once per slot.

Weight-bank image
-----------------

Each layer has an image of 16+2g words at a base address W in the weight bank
of each partition. Addresses wrap modulo 256.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - words
     - content
   * - W+c (c = 0 to 15)
     - requantizer parameters of local output channel c
   * - W+16+2k and W+16+2k+1
     - weight set of slot k (k = 0 to g-1), low word first

.. list-table:: Parameter word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 23:0
     - bias, signed
   * - 39:24
     - scale, unsigned
   * - 44:40
     - shift, 0 to 31
   * - 63:45
     - zero

The 128-bit set of slot k is ``{word W+16+2k+1, word W+16+2k}``, so lanes 0 to
7 come from the low word. Byte L of the set, with ``L = q*g+i``, is the signed
INT8 weight of output channel ``q*g+k`` for input i of group q. For example, at
g = 4 in slot 1, byte 5 (q = 1, i = 1) weights input channel 5 into output
channel 5, and byte 6 weights input channel 6 into the same output. A parameter
word with bias -20, scale 4 and shift 4 reads 0x0000_0400_04FF_FFEC.

Requantizer arithmetic
----------------------

The arithmetic is bit-exact for each partition and pixel. For output channel
``o = q*g+k`` and an input vector x in local channel order (after the gather
lane permutation), the partition computes:

1. ``acc = bias[o] + sum(w[o][i] * x[q*g+i])`` over i = 0 to g-1, as a signed
   24-bit value that wraps modulo 2^24.
2. ``prod = acc * scale[o]``, signed 24 by unsigned 16 bits, exact in 40 bits.
3. ``r = prod`` when shift is 0, and otherwise
   ``r = sign(prod) * floor((|prod| + 2^(shift-1)) / 2^shift)``. This rounds
   to nearest with ties away from zero.
4. ``y = clamp(r, -128, 127)``, written as byte o of the output word.

The requantizer has 8 lanes, enough for the 16/g outputs per cycle at g = 2.

Ties round away from zero on both sides of zero. Adding half and shifting
arithmetically gets negative ties wrong, and the first row below is such a
case. All three rows take g = 2, inputs (10, 4) and weights (3, -5).

.. list-table::
   :header-rows: 1

   * - bias
     - acc
     - scale
     - shift
     - prod
     - prod / 2^shift
     - r
     - y
   * - -20
     - -10
     - 4
     - 4
     - -40
     - -2.5
     - -3 (add and shift gives -2)
     - -3
   * - -20
     - -10
     - 6
     - 4
     - -60
     - -3.75
     - -4
     - -4
   * - 990
     - 1000
     - 300
     - 8
     - 300000
     - 1171.875
     - 1172
     - 127

Layer schedule
--------------

Pixels are taken in blocks. For a block of B pixels from pixel x0, the
sequencer runs slots 0 to g-1 and in each slot gathers pixels x0 to x0+B-1, one
vector per cycle. A weight set stays in staging for B cycles. Meanwhile the
next set (slot (k+1) mod g, two weight-bank reads) is fetched into the second
staging buffer, and it is in place when the first vector of the next slot
reaches the MAC array.

Full blocks have 8 pixels. When P > 8 and ``r = P mod 8`` is not 0, the last 8+r
pixels form two blocks of ``ceil((8+r)/2)`` and ``floor((8+r)/2)`` pixels.
When P <= 8 the whole tile is one block. The split keeps each block of a tile
with P > 8 at 4 pixels or more, so the two reads of the next set always fit in
a slot. Without it, P = 49 at g = 16 would end in a block of one pixel whose
slots last one cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - P
     - blocks
   * - 49
     - 8, 8, 8, 8, 8, 5, 4
   * - 17
     - 8, 5, 4
   * - 16
     - 8, 8
   * - 9
     - 5, 4
   * - 3
     - 3

Blocks of 2 or 3 pixels still give a slot at least two cycles. Only P = 1
leaves a one-cycle slot, so in a layer with P = 1 each vector is followed by
one idle cycle (read_enable low). A layer takes g*P gather cycles, or 2g when
P = 1.

The requantizer writes the 16/g bytes of each slot (channels ``q*g+k`` of each
group q) into an 8-word assembly buffer. In slot g-1 a pixel's word becomes
complete and is written to the destination bank at the pixel's address in the
cycle its last bytes arrive. The buffer needs no second copy, because each word
leaves in the cycle it completes.

Permutations
------------

A layer takes its input either as stored (identity) or through the standard
8-group shuffle. No other permutation is supported. Both are conflict-free,
because all eight partitions read the same pixel address in a cycle and each
delivers one vector per cycle.

Under identity, destination partition j takes the word of source j unchanged.
The read rotation is 0 and the gather lane permutation leaves the lanes in
place.

The standard shuffle is ShuffleNet's. Channel 16s+c of source partition s
becomes channel 8c+s, so destination j needs channels 2j and 2j+1 of each
source s. It is done in three steps:

1. Source s rotates its read word by 2s byte lanes toward higher lanes (stored
   lane l goes to lane (l+2s) mod 16). Byte b of pair j, local channel 2j+b,
   then sits on lane ``2((s+j) mod 8)+b``.
2. Crossbar output lane l of destination j takes lane l of source
   ``s = (l div 2 - j) mod 8``. Each source lane goes to one destination, and
   each destination lane gets one byte.
3. The gather lane permutation of destination j rotates the word back by 2j
   lanes (lane l goes to lane (l-2j) mod 16), which puts byte b of source s on
   lane 2s+b. It then moves lane 2s+b to lane 8b+s.

Local input channel ``m = 8b+s`` of destination j then holds shuffled channel
16j+m, which is original channel 16s+2j+b. The top sends 2j with the layer
control, so the one partition layout serves all eight positions.

We need the third step because the reduction tree adds neighbouring lanes.
Without it, destination 0 at g = 2 would add channels 0 and 1 of source 0 on
lanes 0 and 1, although after the shuffle they belong to different groups.

The table follows destination 2 through the three steps. Crossbar lane l
carries byte b = l mod 2 of pair 2 from source s.

.. list-table::
   :header-rows: 1

   * - crossbar lane l
     - source s
     - source channel
     - original channel
     - lane after rotating back
     - staging lane m
     - shuffled channel
   * - 0
     - 6
     - 4
     - 100
     - 12
     - 6
     - 38
   * - 1
     - 6
     - 5
     - 101
     - 13
     - 14
     - 46
   * - 2
     - 7
     - 4
     - 116
     - 14
     - 7
     - 39
   * - 3
     - 7
     - 5
     - 117
     - 15
     - 15
     - 47
   * - 4
     - 0
     - 4
     - 4
     - 0
     - 0
     - 32
   * - 5
     - 0
     - 5
     - 5
     - 1
     - 8
     - 40
   * - 6
     - 1
     - 4
     - 20
     - 2
     - 1
     - 33
   * - 7
     - 1
     - 5
     - 21
     - 3
     - 9
     - 41
   * - 8
     - 2
     - 4
     - 36
     - 4
     - 2
     - 34
   * - 9
     - 2
     - 5
     - 37
     - 5
     - 10
     - 42
   * - 10
     - 3
     - 4
     - 52
     - 6
     - 3
     - 35
   * - 11
     - 3
     - 5
     - 53
     - 7
     - 11
     - 43
   * - 12
     - 4
     - 4
     - 68
     - 8
     - 4
     - 36
   * - 13
     - 4
     - 5
     - 69
     - 9
     - 12
     - 44
   * - 14
     - 5
     - 4
     - 84
     - 10
     - 5
     - 37
   * - 15
     - 5
     - 5
     - 85
     - 11
     - 13
     - 45

Tile swap
---------

When a layer has written its last word, its destination bank becomes the next
layer's source. The top starts the pending layer once all partitions report
layer_done. It pulses layer_start with the layer's fields, and each partition
prepares the layer. layer_start and the fields pass two registers at the top,
one in the swap control and a second one for each partition, because a single
cycle from the control cluster at the west end did not reach the east column
(setup -77.4 ps at global route). layer_source_bank keeps a single register,
since result-out switches it only one cycle ahead of its first bank read. It reads the 16 parameter words into its parameter
registers and the two words of slot 0's set into staging, then raises
layer_ready. When all eight partitions are ready, the schedule generator issues
the first read. Preparation reads take priority over the weight-write FIFO.

Note that layer_done and layer_ready are levels that layer_start clears, and
the cleared values reach the top a few cycles later. The swap control therefore
accepts layer_ready for the new layer only after it has seen it fall. By then
layer_done has long fallen too, because preparation takes far longer than the
round trip.

When the next LAYER is pending before the previous layer's last read issue,
the gap between the last read of one layer and the first read of the next must
stay at or below 64 idle cycles. Its budget is derived in `Sizes and margins`_.

Weight loading
--------------

The weight bank has one port, which the sequencer also reads. Weight writes
therefore pass a 4-entry weight-write FIFO in each partition. The FIFO drains
into the bank in cycles when the sequencer does not read it, and each drained
entry pulses load_credit. The top holds four credits per partition and sends a
beat only against a credit, so the FIFO cannot overflow. A layer with blocks of
B pixels reads the bank in two of every B cycles, so loads proceed during most
layers. At P = 1 and P = 2 the bank is read in each cycle, and loads wait for
the layer to end.

A LOAD command waits while a layer that has been dispatched and has not
finished uses any word of the LOAD's range. A layer in turn starts only when
all LOADs queued before it are complete, credits included. Software can
therefore load the weights of later layers while earlier layers run, as long
as they fit beside the layers in flight.

Tile load and unload
--------------------

A tile enters over the 128-bit tile-in stream and leaves over the 128-bit
result-out stream in pixel-major order. Beat i carries word i div 8 of
partition i mod 8. Both banks of a partition are busy during a chain, so tile
traffic cannot overlap a chain and forms a separate phase. Result-out of
tile n reads the final bank while tile-in of tile n+1 fills the other bank. A
TILE_IN and a RESULT_OUT on the same bank run one after the other.
The next chain starts only when result-out has sent its last beat.

Tile-in beats are written through the partition's load port. When a tile-in
beat and a weight beat are due at one partition's load port in the same cycle,
the tile-in beat goes first and the weight beat waits in its buffer.


Gather pipeline
===============

Cycles count rising edges of core_clk, with edge 0 at the bank read.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - edge
     - register
     - place
   * - 0
     - read address and enable into the bank (the macro's input flops)
     - partition
   * - 1
     - partition out (read_data), after the lane rotator
     - partition, at the spine edge
   * - 2
     - crossbar in
     - top, beside the source's ports
   * - 3
     - crossbar out, after the 8:1 byte-lane mux
     - top, beside the destination's ports
   * - 4
     - partition in (gather_data port register)
     - partition, at the spine edge
   * - 5
     - operand staging, after the gather lane permutation
     - partition, at the MAC array

Bank to staging takes 5 cycles against a limit of 6. The spare cycle is kept
for the gather lane permutation in case it needs a separate register, and no
other stage may be added. The partition RTL carries a concurrent assertion that
a staged vector follows its bank read by exactly 5 cycles, and every bench run
executes it.

The read address, rotation and enable pass the partition's port register before
edge 0, so the schedule generator issues them that many cycles ahead. The
crossbar traversal from edge 2 to edge 3 is the longest wire path, up to about
560 um from the farthest source. Both crossbar registers therefore sit beside
the ports, and the mux trees between them use upper-metal repeaters. The MAC
array, reduction tree, requantizer and assembly buffer are pipelined to meet
the clock period at the slow corner. Their depth adds only to the swap gap.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - clock
     - source
     - period
     - reaches
   * - core_clk
     - port
     - 0.943 ns (1.06 GHz)
     - all core logic in func
   * - apb_clk
     - port, asynchronous to core_clk
     - 10 ns
     - APB register block in func
   * - test_clk
     - port
     - 2.5 ns
     - scan clock divider
   * - scan_ph0 to scan_ph3
     - clock gates of the divider
     - 10 ns, scan_phN rising at test_clk edge N
     - column N, and the top logic on scan_ph0
   * - scan_clk
     - partition clk port in shift and capture
     - 10 ns
     - the partition

Column c holds partitions 2c and 2c+1. One clock mux per column selects
core_clk while test_mode is low and scan_ph_c while it is high. Two more muxes
put the top's core logic on core_clk or scan_ph0 and the APB block on apb_clk or
scan_ph0. Each partition receives its clock on its clk port.

Setup uncertainty is 30 ps and hold uncertainty 8 ps in all modes. Skew stays
within 100 ps inside core_clk and inside each phase. The top's clock tree is
balanced to each partition's clock insertion delay, as the partition's timing
views give it at each corner, so that a partition's port registers and the top
registers beside them are within about 20 ps. This keeps boundary hold buffers
within the hold-buffer budget.

The apb_clk and core_clk domains meet only in the APB register block, through a
four-phase request and acknowledge with 2-flop synchronizers. These crossings
are bounded with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``, never with clock groups.

Scan clock divider
------------------

The divider is a 2-bit counter on test_clk that is cleared while test_mode is
low. The first test_clk edge with test_mode high therefore finds count 0 and
gives a phase-0 pulse. Four clock gates on test_clk form the phases, and a gate
passes the pulse at an edge when the count before that edge matches its enable.
In shift, gate N is enabled at count N. In capture, all four gates are enabled
at count 0, so all registers capture on phase 0. Each phase pulse lasts one
test_clk high time (1.25 ns).

For example, with test_mode raised before test_clk edge e0 and shift selected,
edge e0 gives scan_ph0, e1 scan_ph1, e2 scan_ph2, e3 scan_ph3 and e4 scan_ph0
again.

Scan-enable retiming
--------------------

The scan_en port does not reach the chains directly. A retiming register on
test_clk loads it at the edge where the count is 3, which is the phase-3 edge.
The internal scan enable is that register ANDed with test_mode, and the
divider's shift or capture select follows the same register. The internal
scan enable and the mode therefore change only just after a phase-3 edge, in
the 2.5 ns before the next phase-0 edge. Otherwise a tester edge between phases
would drop the last shift pulse of the later columns or add one.

The internal scan-enable network must settle at all scan flops within that
window, and we budget 2.0 ns for it at the slow corner. It must not arrive too
early either. The new value leaves the retiming register at the same test_clk
edge that gives column 3 its last shift pulse, while column 3's clock passes a
gate and a mux first. The network must therefore meet hold at the scan-enable
pins of column 3 against phase 3. Sign-off holds scan enable constant in the
test modes, so our scan-enable timing script will check both sides, at both
corners with OCV.

The AND with test_mode keeps functional mode free of test_clk. After power-up
with test_clk stopped, the retiming register holds an unknown value, and the
internal scan enable is still 0.

The divider also drives scan_phase0. It is a flop on scan_ph0 that toggles on
each phase-0 pulse, ANDed with test_mode at the port. The tester sees it change
just after each phase-0 edge and so knows which test_clk edge is phase 0. The
port timing against it is in Interface specification, section Test ports.

Scan chains
-----------

The top has 32 chains. Top chain k starts with chain k mod 4 of partition
k div 4 and ends with an equal share of the top's flops. Each partition has four
chains of about a quarter of its flops. Chains are balanced within 2% at each
level.

The partition segment comes first and the top's share last. A segment in
column c shifts on phase c and the top's share on phase 0, so the only phase
crossing goes from phase c to the next phase-0 edge, which comes 10 - 2.5c ns
later. A lockup latch (DLLx1, transparent while the launching phase is low) sits
at each such crossing. That covers the 24 chains of columns 1 to 3, while the
chains of column 0 stay on phase 0. If stitching leaves any crossing to a later
phase, it gets a DHLx1 that is transparent while the receiving phase is high.

We avoid the opposite order on purpose. With the top's share first, a chain
crosses from phase 0 to phase c inside one 10 ns cycle, and the partition
samples the bit that the top launched in the same cycle. A latch on phase 0
opens at 1.25 ns and passes that bit, so one bit per pattern is lost on 24 of
the 32 chains while static timing stays clean.

The divider's counter, the scan-enable retiming register, the scan_phase0 flop
and the reset synchronizers are not on a chain. The partition's scan_out is
written in RTL as scan_in ANDed with test_mode, through a wrapper of kit cells,
and stitching rewires it to the chain ends. The top's scan_out is gated by
test_mode so that it is constant in func.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - test_mode
     - scan_en
     - behaviour
   * - func
     - 0
     - ignored
     - core_clk and apb_clk run the design. test_clk may run or be stopped.
   * - shift
     - 1
     - 1
     - Staggered phases, functional clock gates forced open, macros disabled.
   * - capture
     - 1
     - 0
     - All registers on phase 0, macros disabled.

The macros are disabled by holding ce_in low in each partition while
test_mode is high. The func constraints define core_clk, apb_clk and test_clk,
which still clocks the divider although the muxes stop it. The shift and
capture constraints define test_clk and the phases at the top and scan_clk at
the partition.


Resets
======

core_rst_n and apb_rst_n are active low and asynchronous at the port. Each goes
through a separate 2-flop synchronizer of non-scan flops with asynchronous reset,
which asserts at once and releases on the second clock edge. ASAP7 scan flops
have no asynchronous reset, so registers on the chains take the synchronized
reset synchronously. The partitions get rst_n from a register at the top (one
per column), and their port register adds one more cycle.

To make sure that no port completes a transfer once its domain's reset is
asserted, tile_in_ready, weight_load_ready and result_out_valid are ANDed with
the core synchronizer's output, and apb_pready with the APB synchronizer's
output. These gates act at once, and their paths are bounded with
``set_max_delay``.

A core reset alone clears the core domain. That includes the command queue,
the stream engines, the counters and the partitions' control (sequencer, FIFO
pointers, valid bits, layer_done set and layer_ready cleared). Data paths carry
no reset, so the banks keep their contents, except the words that a layer, a
tile-in or a load cut by the reset writes, which are not valid. Stream beats in
flight are lost, and APB accesses end with PSLVERR while the core is in reset.

An APB reset alone clears the APB side. Core state and queued commands are
kept. An access cut by the reset may or may not take effect, and a command that
the core accepted before the reset still executes. Interface specification,
section Resets gives the behaviour of each port.


Floorplan
=========

Partition
---------

The partition is a rectangle of about 3:2 with a first cut of 135 x 90 um. The
three macros sit on the north edge, flush with the core edges so that no short
rows are left. Bank A is at the north-west corner (MY, pins facing east), the
weight bank beside it (MY) and bank B at the north-east corner (R0, pins facing
west). The macro pins are on M4 along one long side, and these orientations
turn them toward the middle. The MAC array and staging sit in the middle next to
the south edge, the requantizer and assembly buffer between the array and the
banks, and the port registers in a strip along the south edge.

Utilization is 54%, counted as OpenROAD and sign-off count it (standard cells,
taps and macros over the core area). The final outline follows from the
synthesized area by this rule. The core area is the cell and tap area plus the
macro area, divided by 0.54, at a width to height ratio of about 3:2. The height
stays above the 84 um activation banks plus the south strip. If the cell area
comes in so low that both cannot hold, the height is kept and the ratio gives
way. The trial synthesis gave 7,020 um2 of cells, and with the scan flops, port
buffers, 1% for repair and the taps the partition's core is 178.42 x 117.72 um
(die 180.58 x 119.88 um, ratio 1.52). The placed partition measured 53.8%
(run records, partition placement). The rows and the banks' top edge sit on the
row and M4 track grids, so the core height moves in steps of 2.16 um.

All signal ports sit on the spine edge (south in the partition's
orientation) on M5. The three 128-bit buses (load_data, read_data and
gather_data) are interleaved byte by byte in the crossbar's lane order, lane 0
at the west end, so each lane is a group of 24 pins. The narrow control, clock
and test pins sit in the middle of the edge, between lanes 7 and 8, next to the
sequencer. Mirroring about the x axis keeps the west-to-east order in the lower
row, so lane l of each partition lies at the same offset in its column and the
crossbar's lane buses run straight along the spine.

Each partition port is registered on both sides of the boundary. The cycle
between the top's register and the partition's port register is shared between
the top's wire and the partition's path from pin to register. The top keeps
the wire and buffer delay that the trial placement measures from its register
to the pin, and the partition's input and output budgets are the rest of the
cycle less uncertainty. The top's register takes about 55 ps from clock to
output at SS, and up to 100 um of spine wire with one or two repeaters brings
its share to 150 to 250 ps. We give the partition 0.55 of the period (519 ps)
as its input and output budget, from the mean clock arrival, with 0 as the
minimum. The top then keeps about twice its estimated need, and the partition
keeps 394 ps after uncertainty for a pin-to-register path that measured at most
170 ps on the way in and 283 ps on the way out.

Top
---

The top is a rectangle of about 2:1. The first cut of 590 x 295 um assumed the
planned partition, and with the partition's real 180.58 x 119.88 um the top is
761.62 x 343.98 um (2.23:1). The partitions sit in two rows of four on either
side of an east-west spine of 99.9 um, with channels of 11.66 um between
neighbours (a column pitch of 192.24 um). Partition p sits in column p div 2, counted
from the west, and in the upper row if p is even. The upper row is placed R0 and
the lower row mirrored (MX), so the port edges of both rows face the spine.
Column c runs on phase c in shift.

The spine, about 100 um high, holds the control cluster at its west end (APB
block, synchronizers, divider, schedule generator, arbiter and swap control).
For each column, the crossbar-in and crossbar-out registers sit beside the
partitions' ports, with the byte-lane muxes and their repeaters between them.

The DMA pins are on the north edge. Tile-in and result-out data are interleaved
byte by byte from bit 0 at the west end (tile_in_data[7:0], result_out_data[7:0],
tile_in_data[15:8] and so on), and the weight-load group follows east of them.
The pins are packed at a pitch of 0.512 um at the west end of the edge, above
partition 0, so that the stream registers sit together at the west end of the
spine. Spread over the whole edge, the 128-bit capture enables of tile-in and
result-out spanned the spine, and the trial placement missed by 527 ps.
The DMA buses run from the north pins over the upper row on M6 and M7 to the
stream registers in the spine. The APB, test, clock and reset pins are on the
west edge.

Metal layers
------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - signals
     - supply
   * - partition
     - M1 to M5
     - pins on M5
   * - top
     - M1 to M7
     - M8 and M9 only, straps down through M7 and M6

The top grid is fed from a bump array at 50 um pitch on M9. Its M8 and M9
straps go down through M7 and M6 to the partitions' M5 pins and to the rails of
the top's cells.


Sizes and margins
=================

The figures below rest on the cell counts of synthesis, the planned flop
counts and the platform's fakeram abstracts, so they are estimates. Measured
figures replace them in the run records.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - item
     - derivation
     - result
   * - macro area per partition
     - 2 x 16.72 x 84 + 16.72 x 42 um2
     - 3,511 um2
   * - partition cell area at the first cut
     - 0.54 x 135 x 90 um2 less the macro area
     - about 3,050 um2 of cells and taps
   * - planned cells
     - synthesis of the RTL, partition and top, 8 x 57,689 + 31,496 in
       all, by unit in `Cell counts`_
     - 57,689 and 31,496, 493,008 in all
   * - sign-off cell limit
     - the specification's, twice the counts of 24,000 and 16,000 planned
       before synthesis
     - 48,000 and 32,000
   * - flops
     - about 3,000 per partition and 3,500 at the top
     - 27,500 in all
   * - chain length
     - 3,000 / 4 = 750 in the partition, 3,500 / 32 = about 109 at the top,
       over 32 chains
     - about 860 flops
   * - full shift
     - one 10 ns cycle per flop of a chain, against the limit of 1,500 cycles
     - 8.6 us, room for 48,000 flops
   * - weight-bank capacity
     - 256 words at 48 words per layer of g = 16 (20 at g = 2)
     - 5 layers of g = 16, 12 of g = 2
   * - weights of the sustained workload
     - 20 + 24 + 32 + 48 + 48 + 32 + 24 + 20 words
     - 248 words, fits
   * - gather cycles of the sustained workload
     - (2+4+8+16+16+8+4+2) x 256
     - 15,360 cycles
   * - tile load or unload
     - 8P beats each way, at one beat a cycle
     - 2,048 cycles (1.93 us) for a full tile, plus the pipeline latency
   * - partition pins
     - 450 pins on a 135 um edge, M5 pitch 48 nm
     - 0.30 um a pin, one in about 6 tracks
   * - crossbar tracks
     - 8 x 128 source bits cross the middle of the spine, plus the tile-in bus
       and control
     - about 1,100 tracks
   * - spine tracks
     - 100 um at 48 nm on M4 and 64 nm on M6
     - 2,083 and 1,562 tracks, 30% used by the crossbar
   * - top outline
     - 4 x 135 + 3 x 12 um wide, 2 x 90 + 100 um high, plus the edge margin
     - 576 x 280 um inside 590 x 295 um
   * - static IR drop
     - 3% at 1.25 times the heavier of functional peak and shift is 2.4% at
       1.0 times, split between the levels since their drops add
     - 0.4% partition, 2.0% top (0.5% and 2.5% at 1.25 times)

Tile load and unload overlap when they use different banks, so one tile's
traffic between two chains takes about one full-tile time when both streams run
at full rate.

Cell counts
-----------

Synthesis of the RTL gives 57,689 standard cells for a partition and
31,496 for the top's own logic, about 2.4 and 2.0 times the 24,000 and 16,000
planned before synthesis. These counts are now the plan. In the partition the
requantizer takes 32,699 cells, 26,908 of them in its eight lanes of 24 by
16-bit multiply with rounding and clamp, and the MAC array another 11,371. At
the top, the gather crossbar and the weight-load and result-out ports take
three quarters of the cells.

The MAC array keeps its 16 lanes. Each bank word and each crossbar port
carries exactly 16 bytes, one for each lane, so any other lane count would
leave lanes idle or starve them. When synthesis misses the planned size, we
correct the planned size and keep the lane count.

The tables below are made by ``scripts/unit_cells.sh``, which runs the flow's
synthesis of a level with every unit kept as a module and counts the standard
cells below each instance of the top, macros and partition black boxes aside.

.. list-table:: Cells of group_bank by unit (scripts/unit_cells.sh group_bank)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - unit
     - instances
     - macros
     - cells
     - area (um2)
   * - requantizer
     - 1
     - 0
     - 32,699
     - 3,874.9
   * - mac_array
     - 1
     - 0
     - 11,371
     - 1,418.8
   * - assembly_buffer
     - 1
     - 0
     - 6,088
     - 760.7
   * - load_port
     - 1
     - 0
     - 1,816
     - 245.6
   * - operand_staging
     - 1
     - 0
     - 1,627
     - 216.9
   * - group_bank (own logic)
     - 1
     - 0
     - 1,337
     - 149.3
   * - lane_rotator
     - 1
     - 0
     - 1,178
     - 148.7
   * - gather_permute
     - 1
     - 0
     - 922
     - 106.0
   * - bank_sequencer
     - 1
     - 0
     - 647
     - 80.7
   * - scan_gate
     - 4
     - 0
     - 4
     - 0.3
   * - activation_bank
     - 2
     - 2
     - 0
     - 0.0
   * - weight_bank
     - 1
     - 1
     - 0
     - 0.0
   * - total
     -
     - 3
     - 57,689
     - 7,001.9

.. list-table:: Cells of gconv_engine by unit (scripts/unit_cells.sh gconv_engine)
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - instances
     - cells
     - area (um2)
   * - gather_crossbar
     - 1
     - 11,207
     - 1,402.4
   * - weight_load_port
     - 1
     - 7,137
     - 853.4
   * - result_out_port
     - 1
     - 5,614
     - 702.3
   * - command_queue
     - 1
     - 2,933
     - 373.3
   * - core_registers
     - 1
     - 1,402
     - 174.4
   * - swap_control
     - 1
     - 878
     - 126.6
   * - schedule_generator
     - 1
     - 851
     - 104.7
   * - tile_in_port
     - 1
     - 471
     - 70.3
   * - apb_core_bridge
     - 1
     - 357
     - 46.7
   * - bank_arbiter
     - 1
     - 312
     - 33.4
   * - apb_registers
     - 1
     - 233
     - 28.8
   * - scan_gate
     - 32
     - 32
     - 2.8
   * - scan_clock_divider
     - 1
     - 28
     - 4.3
   * - gconv_engine (own logic)
     - 1
     - 13
     - 1.9
   * - clock_mux
     - 6
     - 12
     - 1.1
   * - reset_sync
     - 2
     - 12
     - 2.0
   * - reset_gate
     - 4
     - 4
     - 0.3
   * - total
     -
     - 31,496
     - 3,928.7

The row named after the level holds the logic outside any unit, which in the
partition is mostly its port registers. The banks are macros and hold no
standard cells. The units add up exactly to the count of the flow's netlist,
because the flow synthesizes with the same hierarchy. A flat synthesis of the
same RTL gives 56,778 and 30,504 cells, 1.6% and 3.4% fewer, since logic can
then be merged and simplified across unit boundaries. The top's count is that
of the RTL with the APB3 access phase in the register block and a tile-in data
register that loads in every cycle, 353 cells fewer than the 31,917 of the
top's last sign-off run.

The specification's cell limits stay at 48,000 and 32,000. The partition's
count is 20% above its limit and the top's is just below. Sign-off's size check
passed both levels at their last runs.

Swap gap
--------

The swap gap counts the idle core cycles between the last read issue of one
layer and the first read issue of the next. The steps below are fixed by the pipeline and the
port registers, except the arithmetic pipeline from staging to the bank write,
whose depth the designers set to meet the clock.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - last read issue through the top's and the partition's port registers to
       the bank read
     - about 2
   * - bank read to operand staging
     - 5
   * - staging to the destination bank write (MAC array, reduction tree,
       requantizer, assembly buffer)
     - D
   * - last write to layer_done at the top's swap control
     - about 2
   * - layer_start to the partition
     - about 3
   * - preparation (16 parameter reads, two weight reads, read latency)
     - about 20
   * - layer_ready back to the top and the first read issue
     - about 3

The fixed steps come to about 35 cycles from issue to issue, so the arithmetic
pipeline may take about D = 29 cycles within the limit. The sustained workload
of the testbench measures the gap through the APB performance counters.
