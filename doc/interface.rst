=======================
Interface specification
=======================

The engine (``gconv_engine``) meets the SoC at three DMA streams on core_clk,
an APB3 slave on apb_clk and the test ports. Software writes commands over APB,
and the DMA moves tiles and weights in the order of those commands. Inside the
engine, each of the eight partitions (``group_bank``) has one set of ports on
its spine edge, driven by the top.


Top-level ports
===============

Stream ports are sampled or driven at the rising edge of core_clk, and APB
ports at the rising edge of apb_clk. Port timing budgets are given in
Integration notes, section Port timing.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 14 13 38

   * - port
     - dir
     - width
     - clock
     - in reset
     - function
   * - core_clk
     - in
     - 1
     -
     -
     - core clock, 0.943 ns
   * - core_rst_n
     - in
     - 1
     - asynchronous
     -
     - core reset, active low
   * - tile_in_valid
     - in
     - 1
     - core_clk
     -
     - tile-in beat present
   * - tile_in_ready
     - out
     - 1
     - core_clk
     - 0
     - engine takes the beat
   * - tile_in_data
     - in
     - 128
     - core_clk
     -
     - one word of one partition
   * - result_out_valid
     - out
     - 1
     - core_clk
     - 0
     - result beat present
   * - result_out_ready
     - in
     - 1
     - core_clk
     -
     - DMA takes the beat
   * - result_out_data
     - out
     - 128
     - core_clk
     - not reset
     - one word of one partition
   * - weight_load_valid
     - in
     - 1
     - core_clk
     -
     - weight beat present
   * - weight_load_ready
     - out
     - 1
     - core_clk
     - 0
     - engine takes the beat
   * - weight_load_data
     - in
     - 64
     - core_clk
     -
     - one weight-bank word
   * - apb_clk
     - in
     - 1
     -
     -
     - APB clock, 10 ns, asynchronous to core_clk
   * - apb_rst_n
     - in
     - 1
     - asynchronous
     -
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - apb_clk
     -
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - apb_clk
     -
     - byte address
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     -
     - write data
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - not reset
     - read data, valid while apb_pready is high
   * - apb_pready
     - out
     - 1
     - apb_clk
     - 0
     - last cycle of an access
   * - apb_pslverr
     - out
     - 1
     - apb_clk
     - not reset
     - error, valid while apb_pready is high
   * - test_clk
     - in
     - 1
     -
     -
     - scan clock, 2.5 ns, may be stopped in func
   * - test_mode
     - in
     - 1
     - static
     -
     - 1 in shift and capture
   * - scan_en
     - in
     - 1
     - scan_ph0
     -
     - 1 shift, 0 capture, retimed inside
   * - scan_in
     - in
     - 32
     - phase of the chain
     -
     - chain inputs
   * - scan_out
     - out
     - 32
     - scan_ph0
     -
     - chain outputs, 0 while test_mode is low
   * - scan_phase0
     - out
     - 1
     - scan_ph0
     -
     - toggles on each phase-0 pulse, 0 while test_mode is low

The "in reset" column gives the value while the port's domain is in reset. The
handshake outputs fall as soon as the reset port falls, without waiting for a
clock edge.


Streams
=======

A beat transfers at a rising edge of core_clk when valid and ready are both
high. The streams follow the AXI-Stream rules. A source does not wait for ready
before raising valid, and once valid is high it stays high with the data stable
until the beat transfers. Ready may rise before valid and may fall without a
transfer.

Tile-in
-------

A TILE_IN command with bank and pixel count P takes 8P beats. Beat i
(i = 0 to 8P-1) carries pixel i div 8 of partition i mod 8, and
tile_in_data[8b+7:8b] is local channel b of that partition, which is channel
16(i mod 8)+b of the tile. The beat is written to the named bank at address
i div 8. For example, at P = 3 the tile takes 24 beats, beat 1 is pixel 0 of
partition 1 and beat 8 is pixel 1 of partition 0.

tile_in_ready is low unless a TILE_IN command is active and the input buffer has
room. A command takes no more than its 8P beats.

Result-out
----------

A RESULT_OUT command with bank and P sends 8P beats from the named bank in the
same order as tile-in. Once result_out_valid is high, it stays high and
result_out_data holds until the beat transfers. An 8-deep output FIFO absorbs
the read pipeline. Reads issue only when the FIFO has room for all reads in
flight, so back-pressure cannot lose a word.

Weight-load
-----------

Weight beats are 64 bits wide and come in the order of the LOAD commands. Beat
i of a LOAD with partition p, address a and word count n goes to partition p's
weight bank at address (a+i) mod 256.

weight_load_ready is low unless a LOAD is active, the stream's buffer has room
and partition p holds a credit. Each partition has a 4-entry weight-write FIFO,
and the top holds one credit per free entry.

Tile load and unload time
-------------------------

A tile of P pixels takes 8P beats each way. At one beat per cycle a full tile
takes 2,048 core_clk cycles each way, plus the latency of the stream's
pipeline. Tile-in and result-out on different banks run at the
same time.


APB access
==========

The register block is an APB3 slave with 32-bit data and byte addresses on
apb_paddr[11:0]. Registers are word aligned.

Each access, read or write, crosses into the core domain. The APB side holds
the address and data and raises a request, which reaches the core through a
2-flop synchronizer. The core side performs the access and answers with read
data and an error bit, which it holds until the request falls, and the
acknowledge returns through a second 2-flop synchronizer. apb_pready stays low
(wait states) until the answer arrives. The number of wait states depends on
the clock ratio and the phase of the two clocks, so a master must accept any
number.

An access ends with apb_pslverr high in these cases:

- a write to COMMAND while the queue is full
- a write to COMMAND with P = 0 or P > 256
- an address that is not in the register map, including one with
  apb_paddr[1:0] other than 0
- any access while the core domain is in reset

A write that ends with an error has no effect. A read of an address outside the
map returns 0. A write to a read-only register is ignored and ends without an
error.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - address
     - name
     - access
     - after reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x4743_0100
     - constant 0x4743_0100
   * - 0x004
     - STATUS
     - RO
     - 0
     - engine state, fields below
   * - 0x008
     - COMMAND
     - WO
     -
     - pushes one command into the queue, reads return 0
   * - 0x00C
     - PERF_CONTROL
     - WO
     -
     - writing 1 to bit 0 clears all counters, reads return 0
   * - 0x010
     - PERF_BUSY_CYCLES
     - RO
     - 0
     - core cycles with STATUS.busy high
   * - 0x014
     - PERF_LAYER_CYCLES
     - RO
     - 0
     - core cycles from each layer's first read issue to its last, inclusive,
       summed over layers
   * - 0x018
     - PERF_VECTORS
     - RO
     - 0
     - gathered vectors, counted per partition (8 per gather cycle)
   * - 0x01C
     - PERF_SWAP_MAX
     - RO
     - 0
     - longest swap gap
   * - 0x020
     - PERF_SWAP_TOTAL
     - RO
     - 0
     - sum of the swap gaps

Counters are 32 bits wide and saturate at all ones. Reset values apply after a
core reset. A swap gap counts the cycles without a read issue between a
layer's last read issue and the next layer's first, so two issues in
consecutive cycles give a gap of 0. It is counted only for consecutive layers with no TILE_IN or RESULT_OUT
dispatched between them. A layer with P = 1 has an idle cycle after each
vector, so PERF_LAYER_CYCLES counts 2g-1 cycles for it.

The gather rate follows from the counters as
``gather_rate_pct = 100 * PERF_VECTORS / (8 * PERF_LAYER_CYCLES)``.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 0
     - busy, set while the queue is not empty or any engine is active
   * - 1
     - a layer is running or pending
   * - 2
     - a load is active
   * - 3
     - tile-in is active
   * - 4
     - result-out is active
   * - 12:8
     - queue level, 0 to 16

Commands
--------

Software writes 32-bit commands to COMMAND. They enter a 16-entry queue in the
core domain and are dispatched in order, one at most per cycle. Bits [31:30]
hold the opcode. Bits that no field uses must be written as 0.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - command
     - bits
     - field
   * - LOAD (00)
     - 29:27
     - partition p
   * -
     - 26:19
     - first weight-bank address a
   * -
     - 17:10
     - word count n minus 1 (n = 1 to 256)
   * - TILE_IN (01)
     - 16:8
     - pixel count P, 1 to 256
   * -
     - 0
     - bank (0 A, 1 B)
   * - LAYER (10)
     - 20:12
     - pixel count P, 1 to 256
   * -
     - 11:4
     - weight base W
   * -
     - 3
     - source bank (0 A, 1 B)
   * -
     - 2
     - permutation (0 identity, 1 standard shuffle)
   * -
     - 1:0
     - group width code (0 g = 2, 1 g = 4, 2 g = 8, 3 g = 16)
   * - RESULT_OUT (11)
     - 16:8
     - pixel count P, 1 to 256
   * -
     - 0
     - bank (0 A, 1 B)

For example, 0x8004018F is a LAYER with g = 16, the standard shuffle, source
bank B, W = 24 and P = 64. 0x08011C00 loads 72 words into partition 1 from
address 0.

The head of the queue is dispatched when its condition holds.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - command
     - dispatched when
   * - LOAD
     - The load engine is idle and no dispatched, unfinished layer (running or
       pending) uses a weight-bank word in [a, a+n) modulo 256. A layer uses
       [W, W+16+2g). The load is complete when all n beats have been sent and
       partition p has returned all credits.
   * - TILE_IN
     - No layer is dispatched and unfinished, the tile-in engine is idle, and
       result-out is not reading the named bank.
   * - RESULT_OUT
     - No layer is dispatched and unfinished, the result-out engine is idle,
       and tile-in is not filling the named bank.
   * - LAYER
     - The pending slot is empty, all earlier LOADs are complete, and the
       tile-in and result-out engines are idle.

A pending layer starts when no layer is running, which means that all
partitions report layer_done for the previous layer. The top then pulses
layer_start with the layer's fields, waits until all partitions report
layer_ready and lets the schedule generator issue reads. The layer's source bank
is the one its command names.


Requests that meet
==================

The engine enforces only the dispatch rules above, and software orders the
commands. The table gives the outcome wherever two requests can meet on one
bank, register or stream.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - TILE_IN or RESULT_OUT queued behind a running chain
     - The command waits at the head of the queue until the chain has finished.
       tile_in_ready stays low and result_out_valid stays low meanwhile.
   * - LAYER queued while result-out still drains a bank
     - The layer waits until result-out has sent its last beat, whichever bank
       it reads. It also waits for an active tile-in.
   * - weight beat against the sequencer's weight-bank reads
     - The beat waits in the partition's weight-write FIFO, which drains only in
       cycles without a sequencer read. Layer preparation reads go first.
       weight_load_ready falls when partition p has no credit left.
   * - LOAD into words that a dispatched, unfinished layer uses
     - The LOAD waits at the head of the queue until that layer has finished,
       and the commands behind it wait too.
   * - LAYER behind an incomplete LOAD
     - The layer does not enter the pending slot until the LOAD is complete,
       credits included.
   * - tile-in beat and weight beat to one partition's load port in one cycle
     - The tile-in beat is written first. The weight beat waits in the stream's
       buffer and goes in a later cycle.
   * - TILE_IN and RESULT_OUT on different banks
     - Both run at the same time.
   * - TILE_IN and RESULT_OUT on the same bank
     - The later command waits at the head of the queue until the earlier one
       has finished, so result-out sends the bank's contents from before the
       tile-in.
   * - write to COMMAND while the engine is busy
     - The command is queued.
   * - write to COMMAND with the queue full
     - The access ends with apb_pslverr and the command is dropped. A write that
       meets a dispatch in the same core cycle may find the queue full or not,
       and the error bit tells which.
   * - counter clear while counting
     - The order is free, so the cycle in which the clear takes effect may or
       may not be counted. Counters read 0 after a clear while STATUS.busy is
       low.
   * - STATUS read while commands dispatch
     - The value is sampled in the core cycle that performs the read.


Resets
======

Each reset can be asserted alone, at any time. No port completes a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - core reset alone
     - APB reset alone
   * - tile_in_ready, weight_load_ready
     - Fall at once. Beats already taken but not yet written are lost, and the
       active command is gone.
     - Unaffected.
   * - result_out_valid
     - Falls at once. Unsent words are lost, and the active command is gone.
     - Unaffected.
   * - command queue, STATUS, counters
     - Cleared.
     - Kept. A command that the core accepted before the reset executes.
   * - partitions
     - Control cleared (layer_done 1, layer_ready 0). The banks keep their
       contents, which are not valid after a reset in the middle of a layer.
     - Unaffected.
   * - APB access
     - Ends at once with apb_pslverr high and no effect while the core is in
       reset.
     - apb_pready falls at once. The cut access may or may not have taken
       effect.

The core side takes a new request only after it has seen the request low, so a
request left over from before a core reset is not performed. The APB side
learns that a core reset has ended through a separate synchronizer, up to
two apb_clk edges later, and an access in that window still ends with
apb_pslverr. After an APB reset ends, an access in the first cycle is handled
normally. After a core reset ends the queue is empty, so the streams stay idle
until software queues a command.


Test ports
==========

In shift and capture each port is timed at 4 ns against the phase of the
registers behind it. The functional ports and scan_en are timed against
scan_ph0. Top chain k runs through partition k div 4, which sits in column
k div 8, so scan_in[k] is timed against scan_ph(k div 8). All chains end in
the top's share on phase 0, so all of scan_out is timed against scan_ph0.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - port
     - reference
     - rule
   * - scan_in[k]
     - scan_ph(k div 8)
     - May change from 0 to 4 ns after an edge of its phase. The chain takes it
       at the next edge of that phase.
   * - scan_out[k]
     - scan_ph0
     - Changes after a phase-0 edge and is stable from 6 ns after it until the
       next phase-0 edge.
   * - scan_phase0
     - scan_ph0
     - Toggles after each phase-0 edge and is stable from 6 ns after it until
       the next.
   * - scan_en
     - scan_ph0
     - May change from 0 to 4 ns after a phase-0 edge. It is retimed at the
       following phase-3 edge, so the next phase-0 edge is the first in the new
       mode.
   * - test_mode
     - scan_ph0
     - Held static through a test.
   * - functional inputs
     - scan_ph0
     - May change from 0 to 4 ns after a phase-0 edge.
   * - functional outputs
     - scan_ph0
     - Stable from 6 ns after a phase-0 edge until the next.

The tester finds phase 0 from the changes of scan_phase0. Its flop is cleared
by phase-0 pulses while test_mode is low, so if test_clk has run before
test_mode rises, scan_phase0 rises at the first phase-0 edge in test mode.
After a start with test_clk stopped, only its changes carry meaning. The
counter also gives a defined start, because it is held at 0 while test_mode is
low. The first test_clk edge after test_mode rises is a phase-0 edge, and
phase N follows N edges after each phase-0 edge.

The retiming register has not loaded scan_en before the first phase-3 edge, and
it holds an unknown value when test_clk has been stopped since power-up. The
first four test_clk edges after test_mode rises therefore leave the chains
undefined, and a test begins with a full load of all chains.

One capture takes scan_en low for one 10 ns cycle. For example, with phase-0
edges at 0, 10 and 20 ns, scan_en falls between 0 and 4 ns, the phase-3 edge at
7.5 ns retimes it, and all registers capture at 10 ns. scan_en rises again
between 10 and 14 ns, it is retimed at 17.5 ns, and shifting resumes at 20 ns.


Partition ports
===============

The partition (``group_bank``) has all its ports on its spine edge. Each input
goes straight into a port register, and each output comes straight from a
register, so nothing combinational crosses the boundary. An input is captured
at the first clk edge after the top drives it, and an output changes only just
after a clk edge. The one exception is scan_out, which stitching rewires to the
chain ends.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 12 55

   * - port
     - dir
     - width
     - after reset
     - function
   * - clk
     - in
     - 1
     -
     - core_clk in func, scan_clk in shift and capture
   * - rst_n
     - in
     - 1
     -
     - synchronous reset from a register at the top, active low
   * - test_mode
     - in
     - 1
     -
     - 1 in shift and capture, holds the macros' ce_in low
   * - scan_en
     - in
     - 1
     -
     - internal scan enable, already ANDed with test_mode at the top
   * - scan_in
     - in
     - 4
     -
     - chain inputs
   * - scan_out
     - out
     - 4
     -
     - chain outputs (scan_in ANDed with test_mode in RTL)
   * - load_valid
     - in
     - 1
     -
     - write beat on the load port
   * - load_target
     - in
     - 2
     -
     - 0 bank A, 1 bank B, 2 weight bank, 3 ignored
   * - load_address
     - in
     - 8
     -
     - word address
   * - load_data
     - in
     - 128
     -
     - write data, bits 63:0 for the weight bank
   * - load_credit
     - out
     - 1
     - 0
     - one-cycle pulse for each FIFO entry written into the weight bank
   * - read_enable
     - in
     - 1
     -
     - read the source bank
   * - read_address
     - in
     - 8
     -
     - pixel address
   * - read_rotate
     - in
     - 4
     -
     - rotate the read word, stored lane l to lane (l + rotate) mod 16
   * - read_data
     - out
     - 128
     - not reset
     - read word after the lane rotator
   * - gather_valid
     - in
     - 1
     -
     - gather_data carries a vector of the running layer
   * - gather_data
     - in
     - 128
     -
     - gathered vector in crossbar lane order
   * - layer_start
     - in
     - 1
     -
     - one-cycle pulse, latches the layer fields and starts preparation
   * - layer_group_width
     - in
     - 2
     -
     - 0 g = 2, 1 g = 4, 2 g = 8, 3 g = 16
   * - layer_pixel_count
     - in
     - 9
     -
     - P, 1 to 256
   * - layer_weight_base
     - in
     - 8
     -
     - W
   * - layer_permutation
     - in
     - 1
     -
     - 0 identity, 1 standard shuffle
   * - layer_rotate
     - in
     - 4
     -
     - 2j for destination j under the shuffle, 0 under identity
   * - layer_source_bank
     - in
     - 1
     -
     - bank that read_enable reads. The other bank takes the requantizer's
       writes.
   * - layer_ready
     - out
     - 1
     - 0
     - parameters loaded and slot 0's set staged
   * - layer_done
     - out
     - 1
     - 1
     - last output word of the layer written

Load port
---------

A beat with load_target 0 or 1 writes the activation bank directly. The top
does not write a bank that a layer or a read uses in that cycle. A beat with
load_target 2 enters the 4-entry weight-write FIFO, which drains into the
weight bank in cycles when the sequencer does not read it. Each drained entry
gives one load_credit pulse. The top holds four credits for the partition, so
the FIFO cannot overflow.

Read port
---------

read_data carries the word two edges after the port register captured
read_enable, which is edge 1 in Grouped-convolution engine specification,
section Gather pipeline. It is valid only in that cycle. The top uses the same
port for result-out, with read_rotate 0 and layer_source_bank set to the bank
that the RESULT_OUT command names. layer_source_bank stays stable while a layer
or result-out is active.

Layer control
-------------

The layer fields must be valid in the cycle of layer_start. layer_start clears
layer_ready and layer_done. The partition then reads the 16 parameter words
(W to W+15) and the two words of slot 0's set, with priority over the FIFO, and
raises layer_ready after a fixed number of cycles. The cleared levels reach the
top only after the boundary registers, so the top takes layer_ready for the new
layer only after it has seen it fall.

After layer_start the partition follows gather_valid. Each valid vector
advances the pixel in the block, the slot and the block, using the block sizes
that the partition computes from P by the rule in Grouped-convolution engine
specification, section Layer schedule. A cycle without gather_valid pauses it.
layer_done rises after the last output word has been written.

A reset on rst_n clears only control state (sequencer, FIFO pointers, valid
bits, layer_done and layer_ready). Data paths carry no reset.
