Bench cases: APB phases and mutant survivors
============================================

Run on 2026-12-23 from commit 7a78053 on, with the RTL of commit d60c5b0. In
that RTL the register block starts a transfer only in its access phase, with
apb_psel and apb_penable both high, and the tile-in data register loads in
every cycle. The top-level testbench gained the checks below in its apb and
scan_clocks runs. No run was added and no bench case changed, so the case
files and the model stay as they were.

New checks
----------

Each COMMAND write below is a TILE_IN or LOAD whose beats are held back, so
the command's effect shows at once on tile_in_ready or weight_load_ready,
while the APB transfer that wrote it is still on the bus. STATUS and the
performance counters then read the effect back. The Interface specification
(section APB access) has the rules that these checks follow.

=====================================  ===========  ============================================================
check                                  run          what it checks
=====================================  ===========  ============================================================
COMMAND write with wait states         apb          apb_pready low in the setup phase and every wait state, high
                                                    for exactly one cycle, apb_pslverr low. tile_in_ready stays
                                                    low until the access phase starts and is high by the time
                                                    apb_pready rises
STATUS read with wait states           apb          apb_prdata reads 0x0000_0009 (busy, tile-in active) and
                                                    apb_pslverr is low in the cycle with apb_pready high
COMMAND in a setup phase alone         apb          apb_psel high for four cycles with apb_penable low, then
                                                    released. apb_pready never rises, weight_load_ready is
                                                    still low 40 core cycles later, and a STATUS read (with a
                                                    three-cycle setup phase) is unchanged
PERF_CONTROL in a setup phase alone    apb          a clear that never reaches its access phase leaves
                                                    PERF_BUSY_CYCLES at its value
PERF_CONTROL after a held setup phase  apb          four setup cycles, then the access phase. The clear takes
                                                    effect and every counter reads 0
COMMAND after a held setup phase       apb          five setup cycles. tile_in_ready is low through all of them,
                                                    rises in the access phase and is high when apb_pready rises
answer wait states                     every run    every answer without apb_pslverr takes at least four wait
                                                    states, up from two
scan outputs in test mode              scan_clocks  scan_in reaches every scan_out bit, or none of them
=====================================  ===========  ============================================================

In the current RTL the core performs a COMMAND write during the wait states,
about 13 core cycles into the access phase, and apb_pready follows 38 core
cycles later. The apb run prints both positions:

.. code-block:: text

   COMMAND write: access phase at cycle 655, tile_in_ready at 668, pready at 706 after 4 wait states
   COMMAND after a held setup phase: access phase at cycle 1885, tile_in_ready at 1898, pready at 1936 after 4 wait states

The floor of four wait states follows from the bridge. The request rises at
the first apb_clk edge of the access phase, the acknowledge crosses two
apb_clk flops, and apb_pready is registered one edge after that, whatever the
clock ratio. Every run now answers in four wait states, and the apb_reset run
in up to five.

The scan output check allows for both kinds of netlist. Until the chains are
stitched, scan_out is scan_in gated by test_mode, so all 32 bits follow
scan_in. A stitched netlist shows its chain ends instead, and no bit follows
scan_in. A single bit that does not follow, as with one gate input tied low,
fails the run.

Each check was seen to fail on a bad input, in our own builds of the bench
with one RTL file replaced by a copy outside the repository:

========================================================  =============================================================
bad input                                                 first failure
========================================================  =============================================================
register block before commit d60c5b0 (psel alone starts)  setup phase alone to 008: apb_pready rose (apb)
scan_out[30] gate input B tied to 0                       scan_out bits bfffffff follow scan_in in test mode and the
                                                          others do not (scan_clocks)
bridge answering without the acknowledge (mutant 18)      access to 000 answered after 2 wait states, before the core's
                                                          answer could cross (apb, core_reset, apb_reset)
========================================================  =============================================================

Mutant survivors
----------------

The numbers of the top's draw did not change with the RTL, since the draw
follows each expression's own text. Only the line numbers in two entries
moved. The partition's draw is unchanged as well.

A first top run with the new APB checks caught mutant 28 and found a new
survivor, 18. That mutant makes the bridge answer as soon as its request
rises, without the acknowledge. Before commit d60c5b0 a transfer started in
its setup phase, answers took three wait states, and the mutant's answer took
one, below the bench's floor of two. Starting in the access phase adds a
cycle to both, to four and two, so the old floor passed the mutant. The core
answers within a few core cycles, so even the early answer carries the right
data, and only the wait states show the fault. The floor is now four.

=============  =========================================================  ========  ====================
mutant         change                                                     before    now
=============  =========================================================  ========  ====================
top 18         bridge's response_valid with the acknowledge inverted      survived  caught (requant)
top 22         scan_en_retimed stuck at 0                                 survived  survives
top 28         scan_out[30] gate input B stuck at 0                       survived  caught (scan_clocks)
top 91         fetch_pending not cleared by layer_start, partition 4      survived  survives
partition 4    lane 2's octet term reads pair sum 6 instead of 2          survived  survives
partition 6    scan_out[0] gate input A stuck at 0                        survived  survives
partition 8    lane 0's bias channel always the slot, whatever the width  survived  survives
partition 95   permutation loads in every cycle, not only at layer_start  survived  survives
partition 101  read_enable_q stuck at 1                                   survived  survives
=============  =========================================================  ========  ====================

Top 18 was caught in the last full sign-off run and only survived the first
run on the new RTL. The survivors that stay are not reachable by the top's
bench, for these reasons.

* Top 22 changes only the shift-mode column clocks. With the retimed enable
  stuck low, columns 1 to 3 are clocked with column 0 instead of one phase
  after it, and the partitions' scan_en, which the RTL does not read, stays
  low. In test mode the macros and the weight FIFO's drain are off, so a
  partition's read data and load credits do not change. Its layer_ready and
  layer_done reach the swap control ANDed with those of column 0, which is
  the last either way. No top port sees a difference.
* Top 91 needs layer_start in a cycle with a prefetch, that is, with the
  partition running a layer. The swap control starts a layer only once every
  partition reports the last one done, and a partition has left its RUN
  phase at its last accepted vector, before it reports done.
* Partition 4 is equivalent at the partition's ports. At width 8 the
  assembly buffer takes output bytes from lanes 0 and 1 only, so lane 2's
  octet term is never used.
* Partition 8 is equivalent at the partition's ports. The slot of a valid
  vector never exceeds the width's mask, because the sequencer clears it at
  layer_start and wraps it at the mask, and up to the mask lane 0's channel
  is the slot itself at every width.
* Partition 6 changes only the partition's scan_out[0], which the top's RTL
  leaves unconnected until the chains are stitched.
* Partition 95 shows only if layer_permutation changes while a layer runs.
  The top changes the layer fields only in the cycle it raises layer_start.
* Partition 101 adds bank reads in idle cycles. The top's crossbar captures
  read_data only at the fixed latency of its own reads, and in those cycles
  the mutant reads the same word as the design.

Partitions 6, 95 and 101 differ at the partition's own ports, so a bench of
the partition alone, which drives those ports directly, could catch them.
Such a bench would be an extra bench in the partition's sign-off
configuration, and none exists yet.

Sign-off
--------

``signoff run signoff/gconv_engine.toml --only lock,design,bench,mutants -j 2``
on the final bench:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        16 of 16 items passed, 612 s
   PASS  mutants      2 of 2 items passed, 1851 s
           note: survivor 22 (all): rtl/scan_clock_divider.sv:31: u_scan_clock_divider.scan_en_retimed stuck at 0
           note: survivor 91 (control): rtl/bank_sequencer.sv:177: u_bank4.u_sequencer.layer_start stuck at 0 ...
   figures: bench_gather_rate_pct=100 bench_swap_bubble_cycles=40 bench_cycles=15777
   SIGNOFF PARTIAL gconv_engine (not signed off): 4 passed; not run: coverage, gatesim, ...

``signoff run signoff/group_bank.toml --only lock,design,bench,mutants -j 2``,
where the partition's mutants run through the top's bench with the mutant
inside dut.u_bank0:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        14 of 14 items passed, 1153 s
   PASS  mutants      2 of 2 items passed, 1265 s
           note: survivor 4 (all): rtl/mac_array.sv:99: bit 2 of a constant inverted in 'pair_sum[lane]', ...
           note: survivor 6 (all): rtl/scan_gate.sv:8: gen_scan_out[0].u_scan_gate.a stuck at 0 ...
           note: survivor 8 (all): rtl/requantizer.sv:125: 'code == 2'd3' stuck at 1 as the condition of 'channel = slot;', ...
           note: survivor 95 (control): rtl/bank_sequencer.sv:226: u_sequencer.layer_start stuck at 1 ...
           note: survivor 101 (control): rtl/group_bank.sv:134: read_enable_q stuck at 1
   figures: bench_gather_rate_pct=100 bench_swap_bubble_cycles=40 bench_cycles=15777
   SIGNOFF PARTIAL group_bank (not signed off): 4 passed; not run: coverage, gatesim, ...

==================  =============================  =============================
mutants caught      before (last full runs)        now
==================  =============================  =============================
top, all            28 of 30, 93.3%                29 of 30, 96.7%
top, control        19 of 20, 95.0% (1 set aside)  19 of 20, 95.0% (1 set aside)
partition, all      27 of 30, 90.0%                27 of 30, 90.0%
partition, control  18 of 20, 90.0%                18 of 20, 90.0%
==================  =============================  =============================

The first top run, before the floor of four wait states, caught 28 of 30
(93.3%) in the full draw, with survivors 18, 22 and 91. The percentages
leave out the mutants proved equivalent, two in the top's full draw (11 and
21) and none at the partition.

The bench's cycle figure moved from 15,788 to 15,777 with the new RTL. The
model's self-check passed (8 tests).

Not checked
-----------

Gate-level simulation was not run. The synthesized and final netlists in the
build predate commit d60c5b0, and the new APB checks fail on any netlist
whose register block still starts in the setup phase, as they should. The
stitched-netlist side of the scan output check follows from the chain
lengths and was not simulated. Coverage was not run.

Partition bench
---------------

The partition now has a testbench of its own (``group_bank_tb``), which drives
the partition's ports directly. It is an extra bench in the partition's
sign-off configuration, so sign-off's mutant check runs it beside the top's
bench, while the bench check runs the top's bench alone. It has five runs
(ports, identity, shuffle, chain and reset).
Every run first checks the scan outputs in test mode, then resets the
partition and samples its outputs just after every clk edge.

The bench plays the top's part in the gather pipeline. It drives a read of
the source bank, takes read_data three cycles later, passes it through an
emulated crossbar and drives the result on gather_data five cycles after the
read, where Grouped-convolution engine specification, section Gather
pipeline, places the partition's input register. Under the standard shuffle
the lanes of the other seven sources come from words that the bench makes up,
so any partition position can be run. The expected output words follow
sections Permutations and Requantizer arithmetic of the same specification,
and the bench reads them back from the destination bank once layer_done has
risen. Inputs that no valid bit or layer_start qualifies take random values in
every other cycle. layer_source_bank is held while a layer or a read-out runs,
as Interface specification, section Read port, requires.

=============================  ===============  ===============================================================
check                          runs             what it checks
=============================  ===============  ===============================================================
scan outputs in test mode      every run        all four scan_out bits follow scan_in in test mode, or none
                                                does. When all follow (the RTL's gates), scan_out is 0 whenever
                                                test_mode is low
read data holds                every run        read_data changes only two edges after the port register took
                                                read_enable. Idle cycles carry random read_address and
                                                read_rotate, so an extra bank read shows
read port                      ports, and       read_data is the stored word rotated by read_rotate, in both
                               after every      banks, back to back and with gaps
                               layer
layer levels                   every run        layer_start clears layer_ready and layer_done within four
                                                cycles. They fall at no other time except in a reset.
                                                layer_ready rises the same number of cycles after layer_start
                                                in every layer and stays high while the layer runs, and
                                                layer_done stays low until the last vector has been sent
layer fields                   every run        the fields are valid only in the layer_start cycle and random in
                                                all others, so a layer must run on the fields it took then
layer outputs                  every run        every output word matches the model, at g = 2 to 16, P = 1 to 25,
                                                weight images that wrap at address 256, identity, and the
                                                shuffle at positions 0 and 2 to 7, with random idle cycles in
                                                the gather stream and one after each vector when P = 1
credits                        every run        load_credit never returns more credits than weight beats sent,
                                                and all four are back after every load
test mode                      ports            a bank beat in test mode writes nothing, and two weight beats
                                                wait in the FIFO with no load_credit until test_mode falls.
                                                Then exactly two credits return and a layer uses the two words
chained layers                 chain            four layers in a row, each reading the bank that the previous
                                                one wrote, with the next weight image loaded through the FIFO
                                                while a layer runs
reset                          reset            rst_n falls in the middle of a layer. One edge later the outputs
                                                are unchanged, and from the second edge layer_done is 1,
                                                layer_ready 0 and load_credit 0. The same layer then runs again
                                                from the kept source bank. Weight beats held in the FIFO by test
                                                mode are lost in a reset, so no credit returns and the next layer
                                                still reads the old words
=============================  ===============  ===============================================================

In sign-off's mutant check the bench catches partition mutants 6, 95 and
101, each in its ports run, with these first failures:

.. code-block:: text

   mutant 6:   BENCH FAIL scan_out bits 1110 follow scan_in in test mode and the others do not (run ports, cycle 34)
   mutant 95:  BENCH FAIL ports layer output: bank 1 word 0 rotated by 5: expected 1ef07f7fc9f67f2bd05e1ef32c808048, got 11f07f7fe4f67f2b145e19f3c2808048 (run ports, cycle 382)
   mutant 101: BENCH FAIL read_data changed without a read (ffffffffffffffffffffffffffffffff -> 163f74e74b8975967436f2722333d56c) (run ports, cycle 95)

Partitions 4 and 8 still survive, since they are equivalent at the partition's
ports for the reasons given above.
