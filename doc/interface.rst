=======================
Interface specification
=======================

The engine (``gconv_engine``) meets the SoC at three DMA streams on core_clk,
an APB3 slave on apb_clk and the test ports. Software writes commands over APB,
and the DMA moves tiles and weights in the order of those commands. Inside the
engine, each of the eight partitions (``group_bank``) has one set of ports on
its spine edge, driven by the top.

This document states what the RTL does at those ports and registers. Where the
RTL and Grouped-convolution engine specification disagree, the RTL is
described here and the difference is listed in the last section.


Top-level ports
===============

Stream ports are sampled and driven at the rising edge of core_clk, and APB
ports at the rising edge of apb_clk. The "in reset" column gives the value
while the port's own domain is in reset.

The budget is the external delay that the constraints assume in func. An
input may arrive up to its budget after the clock edge. An output leaves its
budget to the SoC's path before the next edge, so it is valid from the period
less the budget after the edge. The edge is the clock as it arrives at the
engine's registers (the register nearest the mean arrival of the clock tree),
not at the clock pin. The minimum external delay is 0 for every port, so a
change right at the edge must not break hold. Inputs are assumed driven by
BUFx2_ASAP7_75t_R and outputs loaded with 5 fF. In shift and capture every
port is timed at 4 ns against a scan phase instead, as section `Test ports`_
describes.

.. list-table::
   :header-rows: 1
   :widths: 20 5 6 11 11 13 34

   * - port
     - dir
     - width
     - clock
     - in reset
     - budget
     - function
   * - core_clk
     - in
     - 1
     -
     -
     - period 943 ps
     - core clock
   * - core_rst_n
     - in
     - 1
     - asynchronous
     -
     - bound 943 ps
     - core reset, active low
   * - tile_in_valid
     - in
     - 1
     - core_clk
     -
     - 425 ps
     - tile-in beat present
   * - tile_in_ready
     - out
     - 1
     - core_clk
     - 0
     - 425 ps
     - engine takes the beat
   * - tile_in_data
     - in
     - 128
     - core_clk
     -
     - 425 ps
     - one word of one partition
   * - result_out_valid
     - out
     - 1
     - core_clk
     - 0
     - 425 ps
     - result beat present
   * - result_out_ready
     - in
     - 1
     - core_clk
     -
     - 425 ps
     - DMA takes the beat
   * - result_out_data
     - out
     - 128
     - core_clk
     - not reset
     - 425 ps
     - one word of one partition
   * - weight_load_valid
     - in
     - 1
     - core_clk
     -
     - 470 ps
     - weight beat present
   * - weight_load_ready
     - out
     - 1
     - core_clk
     - 0
     - 470 ps
     - engine takes the beat
   * - weight_load_data
     - in
     - 64
     - core_clk
     -
     - 470 ps
     - one weight-bank word
   * - apb_clk
     - in
     - 1
     -
     -
     - period 10 ns
     - APB clock, asynchronous to core_clk
   * - apb_rst_n
     - in
     - 1
     - asynchronous
     -
     - 4 ns, bound 10 ns
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - apb_clk
     -
     - 4 ns
     - APB3 control
   * - apb_paddr
     - in
     - 12
     - apb_clk
     -
     - 4 ns
     - byte address
   * - apb_pwdata
     - in
     - 32
     - apb_clk
     -
     - 4 ns
     - write data
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - 0
     - 4 ns
     - read data, valid while apb_pready is high
   * - apb_pready
     - out
     - 1
     - apb_clk
     - 0
     - 4 ns
     - last cycle of an access
   * - apb_pslverr
     - out
     - 1
     - apb_clk
     - 0
     - 4 ns
     - error, valid while apb_pready is high
   * - test_clk
     - in
     - 1
     -
     -
     - period 2.5 ns
     - scan clock, may be stopped in func
   * - test_mode
     - in
     - 1
     - static
     -
     - not timed
     - 1 in shift and capture
   * - scan_en
     - in
     - 1
     - scan_ph0
     -
     - 4 ns
     - 1 shift, 0 capture, retimed inside
   * - scan_in
     - in
     - 32
     - phase of the chain
     -
     - 4 ns
     - chain inputs
   * - scan_out
     - out
     - 32
     - scan_ph0
     - see note
     - 4 ns
     - chain outputs
   * - scan_phase0
     - out
     - 1
     - scan_ph0
     - see note
     - 4 ns
     - toggles on each phase-0 pulse

The handshake outputs (tile_in_ready, weight_load_ready, result_out_valid and
apb_pready) fall as soon as their reset port falls, without waiting for a
clock edge. apb_prdata and apb_pslverr are cleared at the first apb_clk edge
of an APB reset, and between accesses they hold the answer of the last one.
scan_out and scan_phase0 are 0 whenever test_mode is low, whatever the resets
do.

Three ports are bounded. core_rst_n clears its synchronizer asynchronously, so
every path from it is bounded by one core period with no hold check. apb_rst_n
keeps the APB budget and is also bounded by one APB period. In func, scan_in
reaches only scan data pins that scan_en low deselects, so its paths are
bounded by one shift period (10 ns) with no hold check. The test_mode and
scan_en ports are held by case analysis in every mode, so sign-off times no
path from either port.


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

tile_in_ready rises in the cycle after the TILE_IN is dispatched and stays high
until the last of its 8P beats has been taken, so the stream takes one beat
per cycle. It is low at every other time.

Result-out
----------

A RESULT_OUT command with bank and P sends 8P beats from the named bank in the
same order as tile-in. Once result_out_valid is high, it stays high and
result_out_data holds until the beat transfers. An 8-deep output FIFO absorbs
the read pipeline. Reads issue only when the FIFO has room for all reads in
flight, so back-pressure cannot lose a word, and with result_out_ready held
high the stream sends one beat per cycle.

Weight-load
-----------

Weight beats are 64 bits wide and come in the order of the LOAD commands. Beat
i of a LOAD with partition p, address a and word count n goes to partition p's
weight bank at address (a+i) mod 256. A LOAD takes exactly n beats.

weight_load_ready is high only while a LOAD is active, the stream's 2-entry
buffer has room and partition p holds a credit. Each partition has a 4-entry
weight-write FIFO, and the top holds one credit per free entry. A credit comes
back seven cycles after its beat was taken, once the word has passed the
stream buffer, the top's load register, the partition's port register and the
FIFO, and the credit pulse has passed the partition's output register and the
top's credit register. A LOAD therefore takes at most four beats in any seven
cycles, and fewer while the partition's sequencer reads its weight bank.

Tile load and unload
--------------------

A tile of P pixels takes 8P beats each way, 2,048 for a full tile. Tile-in and
result-out on different banks run at the same time.


APB access
==========

The register block is an APB3 slave with 32-bit data and byte addresses on
apb_paddr[11:0]. Registers are word aligned.

A transfer starts in its access phase, at the first apb_clk edge with apb_psel
and apb_penable both high. The block takes apb_pwrite, apb_paddr and
apb_pwdata at the edge at which it raises its request to the core. That is the
first edge of the access phase, or a later one while the handshake of the
previous access is still returning to idle. A setup phase alone (apb_psel
high, apb_penable low) changes nothing.

Each access, read or write, crosses into the core domain. The APB side holds
the address and data and raises a request, which reaches the core through a
2-flop synchronizer. The core side performs the access once, in one core
cycle, and answers with read data and an error bit, which it holds until the
request falls. The acknowledge returns through a second 2-flop synchronizer,
and apb_pready rises one apb_clk edge after it arrives. The number of wait
states depends on the phase of the two clocks, so a master must accept any
number. At the rated clocks the handshake is idle again before the next
transfer's first access-phase edge, so a transfer that follows at once waits
no longer than one after an idle cycle.
Note that core_clk must run for an access to end, because the core domain
answers it.

An access ends with apb_pslverr high in these cases:

- a write to COMMAND while the queue is full
- a write to COMMAND of a TILE_IN, LAYER or RESULT_OUT with P = 0 or P > 256
- an address that is not in the register map, including one with
  apb_paddr[1:0] other than 0
- any access whose request the core side sees while the core domain is in
  reset, or after a core reset without having seen the request low

A write that ends with an error has no effect. A read of an address outside the
map returns 0. A write to a read-only register is ignored and ends without an
error, and so does a read of a write-only register, which returns 0. No read
changes a register.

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
     - pushes one command into the queue
   * - 0x00C
     - PERF_CONTROL
     - WO
     -
     - writing 1 to bit 0 clears all counters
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
       summed over layers. Each cycle is counted as it occurs, and after a
       clear during a layer the count holds only the layer's later cycles.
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
consecutive cycles give a gap of 0. A gap is counted only between consecutive
layers with no TILE_IN or RESULT_OUT dispatched between them, and it is added
to PERF_SWAP_TOTAL and PERF_SWAP_MAX at the next layer's first read issue. A
layer with P = 1 has an idle cycle after each vector, so PERF_LAYER_CYCLES
counts 2g-1 cycles for it. Result-out reads count in neither
PERF_LAYER_CYCLES nor PERF_VECTORS.

The gather rate follows from the counters as
``gather_rate_pct = 100 * PERF_VECTORS / (8 * PERF_LAYER_CYCLES)``.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 0
     - busy, set while the queue level is not 0 or any of bits 1 to 4 is set
   * - 1
     - a layer is running or pending
   * - 2
     - a load is active, from its dispatch until its last credit has returned
   * - 3
     - tile-in is active, from its dispatch until its last beat has left the
       stream's input register
   * - 4
     - result-out is active, from its dispatch until its last beat has been
       taken
   * - 12:8
     - queue level, 0 to 16
   * - 7:5, 31:13
     - 0

Commands
--------

Software writes 32-bit commands to COMMAND. They enter a 16-entry queue in the
core domain and are dispatched in order, one at most per cycle. Bits [31:30]
hold the opcode. The RTL ignores the bits that no field uses, and software
writes them as 0.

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

The head of the queue is dispatched when its condition holds. Commands behind
a waiting head wait too.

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
       result-out is not active on the named bank.
   * - RESULT_OUT
     - No layer is dispatched and unfinished, the result-out engine is idle,
       and tile-in is not active on the named bank.
   * - LAYER
     - The pending slot is empty, the load engine is idle (so every earlier
       LOAD is complete), and the tile-in and result-out engines are idle.

A pending layer starts when no layer is running, which means that all
partitions report layer_done for the previous layer. The top then pulses
layer_start with the layer's fields, waits until all partitions have dropped
layer_ready and raised it again, and lets the schedule generator issue reads.
The layer's source bank is the one its command names.


Requests that meet
==================

The engine enforces only the dispatch rules above, and software orders the
commands. The table gives the outcome wherever two requests can meet on one
bank, register or stream. Resets in the middle of traffic are in section
`Resets`_.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests
     - outcome
   * - TILE_IN behind a running or pending layer
     - The TILE_IN waits at the head of the queue until no layer is pending or
       running. tile_in_ready stays low meanwhile.
   * - LAYER behind an active tile-in or result-out
     - The LAYER waits until both engines are idle, whichever banks they use.
       A result-out is idle once its last beat has been taken.
   * - RESULT_OUT behind a running or pending layer
     - The RESULT_OUT waits until the layer has written its last word in every
       partition, so it reads the finished result.
   * - LOAD into words that a dispatched, unfinished layer uses
     - The LOAD waits at the head of the queue until that layer has finished.
   * - LOAD into words that no dispatched layer uses, while a layer runs
     - The LOAD runs beside the layer. Its beats wait in the partition's
       weight-write FIFO, which drains only in cycles without a sequencer
       read, so weight_load_ready falls once partition p has no credit left.
       During a layer's preparation (18 weight-bank reads in a row) and in
       layers with P = 1 or 2 the FIFO does not drain until the reads stop.
   * - LAYER behind an incomplete LOAD
     - The layer does not enter the pending slot until the LOAD is complete,
       credits included, so it reads the new words.
   * - tile-in beat and weight beat to one partition's load port in one cycle
     - The tile-in beat is written first. The weight beat waits in the stream's
       buffer and goes in a later cycle.
   * - TILE_IN and RESULT_OUT on different banks
     - Both run at the same time.
   * - TILE_IN and RESULT_OUT on the same bank
     - The later command waits at the head of the queue until the earlier one
       has finished, so result-out sends the bank's contents from before the
       tile-in if it was queued first.
   * - write to COMMAND while the engine is busy
     - The command is queued.
   * - write to COMMAND with the queue full
     - The access ends with apb_pslverr and the command is dropped. The check
       uses the level at the start of the core cycle, so a write in the cycle
       in which a full queue's head is dispatched is still refused.
   * - APB access during a tile swap
     - The access and the swap share no resource, and the order is free. A
       STATUS read shows bit 1 set throughout the swap. A COMMAND write is
       queued, and a LAYER enters the pending slot once the previous one has
       started. A gap in progress is not yet in the counters, and a counter
       clear during the gap does not shorten it, because the gap count
       lives in the swap control.
   * - counter clear while counting
     - The clear wins. Events in the core cycle of the clear are not counted.
   * - STATUS or counter read while commands dispatch
     - The value is sampled in the core cycle that performs the read, two or
       three core cycles after the request is raised at the start of the
       access phase.


Resets
======

Each reset can be asserted alone, at any time. No port completes a transfer
once the reset of the logic behind it is asserted.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port or state
     - core reset alone
     - APB reset alone
   * - tile_in_ready, weight_load_ready
     - Fall at once. Beats still in the stream's input register or buffer are
       lost, and the active command is gone. A tile-in beat that has reached the
       top's load register is still written, and a weight beat there still
       enters the weight-write FIFO. The DMA's tile-in and weight-load
       channels must be reset with core_rst_n, because a beat still offered
       after the reset is taken as a beat of the next command.
     - Unaffected.
   * - result_out_valid
     - Falls at once. Unsent words are lost, and the active command is gone.
     - Unaffected.
   * - command queue, STATUS, counters
     - Cleared.
     - Kept. A command that the core accepted before the reset executes.
   * - partitions
     - Control cleared (layer_done 1, layer_ready 0) two core edges after the
       top's, because rst_n passes a register at the top and the partition's
       port register. After a reset in the middle of a layer, a tile-in or a
       load, only the words that the cut command writes are not valid, and
       every other word of the banks keeps its contents. Entries still in a
       weight-write FIFO when the partition's reset acts are lost.
     - Unaffected.
   * - APB access
     - Ends after the usual wait states with apb_pslverr high, unless the core
       side has already answered it. Either way the reset clears whatever the
       access changed in the core.
     - apb_pready falls at once. The cut access may or may not have taken
       effect.

The core side performs a request only after it has seen the request low since
its reset. It answers any other request with an error and leaves it undone, so
a request left over from before a core reset is never performed. The APB side
has no view of the core reset, and every access ends through the handshake. An
access that reaches the core side within two core_clk edges after the core
reset port rises still ends with apb_pslverr. After an APB reset ends, an
access in the first cycle is handled normally, with wait states until the
synchronizer releases the APB side. After a core reset ends the queue is empty,
so the streams stay idle until software queues a command.


Test ports
==========

In shift and capture every port is timed at 4 ns against the phase clock of
the registers behind it, at the phase's mean arrival at those registers. The
functional ports are timed against scan_ph0, and the budgets of test_mode and
scan_en refer to it as well. Top chain k starts in partition k div 4, which
sits in column k div 8, so scan_in[k] is timed against scan_ph(k div 8). All
chains end in the top's share on phase 0, so all of scan_out is timed against
scan_ph0.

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
     - none
     - Held static through a test.
   * - functional inputs
     - scan_ph0
     - May change from 0 to 4 ns after a phase-0 edge.
   * - functional outputs
     - scan_ph0
     - Stable from 6 ns after a phase-0 edge until the next.

The divider's counter is cleared at each test_clk edge while test_mode is low.
If test_clk has run for at least one edge with test_mode low, the first
test_clk edge after test_mode rises is a phase-0 edge, and phase N follows N
edges after each phase-0 edge. The scan_phase0 flop is cleared by the phase-0
pulses that test_clk gives while test_mode is low, so scan_phase0 then rises
at the first phase-0 edge in test mode. After a start with test_clk stopped
since power-up, the counter and the flop are unknown, and only the changes of
scan_phase0 mark phase 0.

The retiming register loads scan_en only at phase-3 edges, never in func, and
it is unknown after power-up. The first four test_clk edges after test_mode
rises therefore leave the chains undefined, and a test begins with a full load
of all chains.

One capture takes scan_en low for one 10 ns cycle. For example, with phase-0
edges at 0, 10 and 20 ns, scan_en falls between 0 and 4 ns, the phase-3 edge at
7.5 ns retimes it, and all registers capture at 10 ns. scan_en rises again
between 10 and 14 ns, it is retimed at 17.5 ns, and shifting resumes at 20 ns.


Partition ports
===============

The partition (``group_bank``) has all its ports on its spine edge. Every
functional input goes straight into a port register, and every functional
output comes straight from a register, so nothing combinational crosses the
boundary in func. An input is captured at the first clk edge after the top
drives it, and an output changes only just after a clk edge. The test ports
are the exception. test_mode gates the macros' ce_in directly, scan_en and
scan_in reach the scan flops directly, and scan_out is rewired to the chain
ends by stitching (scan_in ANDed with test_mode in the RTL).

Every port is on clk. Its budget is 519 ps (0.55 of the period) in and out in
func and 4 ns in shift and capture against scan_clk, from the mean clock
arrival at the partition's registers, with 0 as the minimum. scan_en is the
exception in shift and capture. The internal scan enable may take 2.0 ns from
the top's retiming register to every scan flop, and the partition's share is
the last 900 ps, so scan_en arrives up to 9.1 ns after the clk edge. Inputs
are assumed driven by BUFx2_ASAP7_75t_R and outputs loaded with 5 fF.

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
     - 0 in func
     - chain outputs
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

A reset on rst_n clears only control state (sequencer, FIFO pointers, valid
bits, layer_done and layer_ready). Data paths carry no reset. The reset acts at
the second clk edge after rst_n falls, because rst_n passes the port register
first.

Load port
---------

A beat with load_target 0 or 1 writes the activation bank directly. A beat with
load_target 2 enters the 4-entry weight-write FIFO, which drains into the
weight bank in cycles when the sequencer does not read it. Each drained entry
gives one load_credit pulse. The top holds four credits for the partition, so
the FIFO cannot overflow. In shift and capture the macros are disabled, so the
FIFO does not drain.

Read port
---------

read_data carries the word two edges after the port register captured
read_enable, which is edge 1 in Grouped-convolution engine specification,
section Gather pipeline. It changes only after a granted read and holds its
value otherwise. The top uses the same port for result-out, with read_rotate 0
and layer_source_bank set to the bank that the RESULT_OUT command names.
layer_source_bank stays stable while a layer or result-out is active.

Bank access in one cycle
------------------------

Each activation bank has one port. In one cycle the requantizer's write to the
destination bank goes first, then a load beat, then a read. A request that
loses is dropped, and a dropped read leaves read_data unchanged. The top never
lets two of them meet on one bank, because a layer and the tile streams are
never active together and tile-in never fills the bank that result-out reads.
The weight bank also has one port, and the sequencer's reads always take it
ahead of the FIFO.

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


Differences from the specification
==================================

These are the places where the RTL does not do exactly what
Grouped-convolution engine specification says.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - section of the specification
     - specification
     - RTL
   * - Scan clock divider
     - The first test_clk edge with test_mode high finds count 0 and gives a
       phase-0 pulse.
     - The count is cleared synchronously on test_clk, so this holds only if
       test_clk has run for at least one edge with test_mode low. After a
       start with test_clk stopped the count is unknown.
   * - Modes
     - Shift forces the functional clock gates open.
     - The design has no functional clock gates. Registers use enables, and
       the only clock gates are the divider's.
   * - Resets
     - Stream beats in flight are lost.
     - Only beats still in the top's stream input register or weight buffer
       are lost for certain. A beat that has reached the top's load register
       still enters the partition, because the partitions' reset acts two core
       edges after the top's.
   * - Resets
     - APB accesses end with PSLVERR while the core is in reset.
     - They end through the handshake, after the usual wait states, so
       core_clk must run. An access that reaches the core side within two
       core_clk edges after the core reset port rises also ends with
       apb_pslverr.
   * - Floorplan, partition
     - Each partition port is registered on both sides of the boundary.
     - test_mode, scan_en, scan_in and scan_out are not registered in the
       partition. Every functional port is.
