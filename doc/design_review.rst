=============
Design review
=============

The plan was reviewed against the requirements, and the cases below were found.
Each fix is now part of the specification. A case counts
as covered once a test or run for it exists, and as planned while the covering
script is still to be written. Changes to the architecture are reviewed the
same way and added here.

Bench runs are named as the testbench names them. Sign-off checks are named as
the ``signoff`` command names them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - case
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - DR-1
     - high
     - Standard shuffle at g = 2, destination 0. Lanes 0 and 1 carry channels 0
       and 1 of source 0, which belong to different groups after the shuffle,
       so the reduction tree adds the wrong inputs. Channel 0 of sources 0 and 1
       never meet. g = 4 and g = 8 fail the same way, and only g = 16 works.
     - A gather lane permutation between partition in and staging rotates back
       by 2j and moves lane 2s+b to lane 8b+s. It is selected per layer, and the
       top sends 2j with the layer control. The gather stays within 6 cycles.
     - bench runs widths and workload, RTL assertion on the gather latency
     - covered
   * - DR-2
     - high
     - Both banks of a partition are busy during a chain, so the next tile
       cannot load meanwhile. A chain started while result-out still drains
       bank X overwrites unsent results, from word 4 at g = 2. A weight bank
       holds only about five layers of g = 16.
     - Tile load and unload are phases of their own, with their times stated.
       A layer waits until result-out and tile-in have finished and until its
       weights and parameters have landed.
     - bench runs backpressure and longchain
     - covered
   * - DR-3
     - high
     - 54% counted as cells and taps over the core less the macros needs 8,700
       to 9,800 um2 of core, which at 3:2 is lower than the 84 um banks. The
       first cut of 140 x 96 um gave only 28 to 34%.
     - Utilization is counted as OpenROAD and sign-off count it (cells, taps
       and macros over the core). The first cut is 135 x 90 um, and the final
       outline comes from trial synthesis.
     - CI floorplan check of the placed partition's utilization, sign-off
       placement (54.4% on the final partition)
     - covered
   * - DR-4
     - high
     - A chain from the top's share (phase 0) into partition 4 (phase 2). A
       DLLx1 on phase 0 opens at 1.25 ns and passes the new bit, which the
       partition samples at 5 ns. One bit per pattern is lost on 24 of the 32
       chains, and static timing is clean.
     - The partition segment comes first and the top's share last, so chains
       cross only from phase c to the next phase 0, with a DLLx1 on the
       launching phase. Any crossing to a later phase takes a DHLx1 on the
       receiving phase.
     - scan shift simulation on the final netlists, staggered phases in time
       order, all chains (run record 06)
     - covered (record 06)
   * - DR-5
     - high
     - The tester changes scan_en 4 ns after phase 0. Falling, it drops the last
       shift pulse of columns 2 and 3. Rising at 14 ns, columns 2 and 3 shift
       before the top takes their captured bit. No constraint sees it, since
       scan_en is a constant in the test modes.
     - scan_en is retimed in the divider to change just after the phase-3 edge,
       and the capture select follows it. The internal scan-enable network has
       a budget of 2.0 ns at the slow corner.
     - scan-enable timing script, scan shift simulation through shift,
       capture and shift (run record 06)
     - open: the script reads 4,175 ps against 2,000 ps (record 06)
   * - DR-6
     - medium
     - Sign-off power takes SRAM power from the fakeram Liberty, about 3 mW a
       macro at 1.06 GHz. A partition's macros then show 8.9 mW instead of
       13 mW, and a 2.4% pass could be 3.7% at 1.25 times the real peak.
     - The macro_mw setting of sign-off power raises each 256x128 macro to
       5 mW and each 256x64 macro to 3 mW. The power window lies inside a g = 2
       layer of the sustained workload.
     - sign-off power and ir at both levels, shift-mode IR script at 1.25
       times (partition: 0.147% at 1.0x functional, 0.138% at 1.25x shift)
     - open: the top's power stops on the netlist (record 06)
   * - DR-7
     - medium
     - The requantizer width was open. Eight lanes of 24 by 16-bit multiply
       come to about 12,000 cells, half the partition, and a 32-bit scale would
       add as much again.
     - The requantizer is fixed at 8 lanes with a 24-bit accumulator from the
       bias, a 16-bit scale, a per-channel shift, rounding to nearest with ties
       away from zero, and a clamp. Cells are counted per unit at trial
       synthesis.
     - bench run requant, sign-off size
     - covered
   * - DR-8
     - medium
     - Boundary registers sit on both sides of each partition port. With the
       partition's flops clocked 85 ps after the top's, each of about 2,400
       top-to-partition bits needs about 40 ps of hold delay. That is about
       525 um2 of buffers against about 200 um2 allowed at the top.
     - The top's clock tree is balanced to each partition's insertion delay at
       each corner, within about 20 ps between a partition's port registers and
       the top registers beside them.
     - flat timing, hold-buffer script at both levels (partition 1.09%)
     - open: sign-off reads hold at the partitions' inputs met in func after
       the ECO stage, and the top's hold buffers at 3.97% of cell area, but
       flat timing misses hold by up to 72 ps at partition 1's layer
       registers and flat skew is 175.3 ps at SS (record 07). Record 06's
       -201 ps came from tree nets that sign-off did not extract. Record 07's
       misses came from views without wires (case G).
   * - DR-9
     - medium
     - In shift and capture, ports held to 4 ns against test_clk (2.5 ns) leave
       -1.5 ns on about 400 port paths.
     - Functional ports and scan_en are timed against scan_ph0 in the test
       modes, scan_in and scan_out against their chain's phase.
     - sign-off timing in shift and capture at the top
     - covered
   * - DR-10
     - medium
     - The APB block stays on apb_clk, which the test constraints do not
       define, so its flops are unclocked and cannot shift. In func the
       divider's flops on test_clk were unclocked.
     - A clock mux puts the APB block on scan_ph0 in the test modes, and
       test_clk is defined in all modes. Clock-domain crossings are bounded
       with set_max_delay and set_false_path -hold.
     - sign-off constrained and crossings in all modes at the top
     - covered
   * - DR-11
     - medium
     - core_rst_n falls just after an edge with tile_in_valid and tile_in_ready
       high. Synchronous-reset scan flops keep ready high until the next edge,
       so the DMA counts a beat that the cleared input register loses.
     - Reset synchronizers of non-scan flops with asynchronous reset. Each
       handshake output is gated by the asynchronously asserted reset, bounded
       with set_max_delay.
     - bench runs core_reset and apb_reset
     - covered

Second review
=============

A second review of the revised plan found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 18 8

   * - case
     - severity
     - failing case
     - fix or reason for none
     - covered by
     - status
   * - A
     - high
     - Functional mode depended on the scan-enable retiming register, which
       test_clk may never clock. After power-up with test_clk stopped, the
       internal scan enable was unknown in func.
     - The retimed scan enable is ANDed with test_mode.
     - all bench runs except workload, which keep test_clk stopped from
       power-up
     - covered
   * - B
     - high
     - Weight loads and the sequencer's weight fetches collide on the
       single-port weight bank.
     - A 4-entry weight-write FIFO in each partition drains when the sequencer
       does not read. Credits returned to the top gate weight_load_ready.
     - bench run longchain
     - covered
   * - C
     - high
     - A short last block needs weights faster than the bank gives them. At
       P = 49 and g = 16 the last block has one pixel, so each slot lasts one
       cycle but needs two weight-bank reads.
     - The last 8+r pixels are split into two blocks of at least 4. A layer
       with P = 1 has one idle cycle after each vector.
     - bench runs widths and short
     - covered
   * - D
     - high
     - A weight load can overwrite the weights of a layer that is still
       running.
     - A LOAD command waits until no dispatched, unfinished layer uses a word
       of its range.
     - bench run longchain
     - covered
   * - E
     - medium
     - The tester cannot tell which test_clk edge is phase 0.
     - The divider's counter is held at 0 while test_mode is low, and the
       scan_phase0 output toggles on each phase-0 pulse. The scan port timing
       is specified against it.
     - scan shift simulation (checks that scan_phase0 toggles on every phase-0
       pulse), bench run scan_clocks
     - covered (record 06)
   * - F
     - high
     - Scan enable can reach column 3 before its last shift edge, because the
       retiming register and column 3's flops are clocked from the same
       test_clk edge and column 3's clock passes a gate and a mux first.
     - No change to the logic. The scan-enable timing script checks hold from
       the retiming register to each scan-enable pin of column 3 against phase
       3, at both corners with OCV, and setup within the 2.0 ns budget. On the
       final netlists of record 07 hold is met by 1,437.4 ps at SS.
     - scan-enable timing script
     - covered: the script read 4,222 ps against 2,000 ps (record 07), and
       the SDF scan simulation showed partitions 5 to 7 shifting in capture
       at SS (record 10). Both levels now build a scan-enable tree and time
       it in shift and capture (case I). The partition passes with it
       (record 11), and record 15's top C settles in 1,196 ps at SS and
       794 ps at FF, with column-3 hold +124.6 ps and +79.2 ps
   * - G
     - high
     - The partition's views were written after an in-session extraction,
       which leaves the timer without wires. The slow view gave 109.5 to
       130.1 ps of clock insertion against 151.2 to 191.8 ps, and test_mode
       5.0 fF of pin load against 18.6 fF. The top balanced its columns to
       the short figure and drove test_mode into seven partitions from one
       BUFx4 (flat setup -119.4 ps, hold -69.6 ps, skew 175.3 ps).
     - The views write the extraction and read it back, and the top's tree
       matches the view's late insertion. The ECO's functional pass balances
       the column clocks again on extracted wires.
     - flat timing, flat skew, run record 11
     - covered: on record 15's top C flat timing passes in every mode and
       corner and flat skew is at most 96.3 ps
   * - H
     - medium
     - The top's repair sessions read their SDC before any parasitics, so
       at_mean_arrival chose as the port reference a register 56 ps after the
       mean at global route, and every input path lost that much.
     - The SDC is read again with the tree built once the stage's parasitics
       exist.
     - global-route gate, run record 11
     - covered
   * - I
     - high
     - repair_design buffers a scan-enable net as one long chain of slew
       buffers (partition 1.8 ns from its pin), and no mode timed it.
     - A tree of equal depth at both levels (flow/fanout_tree.tcl). The
       partition's shift and capture give scan_en 900 ps of the 2.0 ns window
       from its pin, and the top's test modes leave the internal enable free.
     - partition sign-off in shift and capture (setup +370.9 ps, record 11),
       scan-enable timing script
     - covered at both levels (top: scan-enable script, record 15)
   * - J
     - medium
     - Capture's hold repair at the tree stage added 7,395 buffers, and the
       top's hold buffers reached 11.63% of cell area. Record 11 put this
       down to the internal scan enable, launched at every test_clk edge.
       With that fixed the count was the same, and the paths read were
       partition inputs in func and capture alike. The repair sessions had
       estimated parasitics while the clocks were still ideal, which leaves
       the clock nets without wires, so the core registers' clock came 160 ps
       early against the padded column clocks at FF.
     - The repair sessions estimate the clock wires once the clocks are
       propagated. The scan-enable retiming register also gets a clock of its
       own (scan_ph_enable) at the edges that end a count-3 cycle, proved on
       the divider's RTL, so the timer launches the internal enable only where
       it really changes.
     - hold-buffer script (3.10% at global route, record 12),
       formal/scan_enable_launch.sv (make proof-scan-enable)
     - covered
   * - K
     - medium
     - The lockup latches of a column hung on one BUFx4 (706 ps of clock
       slew), and the top's leaf padding overshot by up to 55 ps.
     - Each latch has its own run of buffers, padded on its own, and each
       padding pass measures its own delay cells.
     - tree stage reports (record 11), sign-off clocks and pulse width
     - covered: sign-off clocks pass at the top (records 14 and 15)
   * - L
     - medium
     - The partition's chains crossed the block in stripes, leaving a 74 um
       link at 329.6 ps of slew.
     - Chains by vertical strip with a 2-opt pass, longest link 21.3 um.
     - partition sign-off electrical, chain script (record 11)
     - covered

   * - M
     - high
     - The shift and capture constraints stopped test_clk at the phase
       gates' outputs and at the scan-enable retiming register's clock pin,
       the source pins of the generated clocks. The timer then found no path
       from test_clk to them, and every phase clock started at 0 ps at its
       gate. That hid phase 0's gate, which drove four loads with the APB mux
       82 um away (153.5 ps and 204 ps of slew, against 60 ps for the other
       gates): in capture the partitions launched about 100 ps before the
       top's registers captured (hold -47.0 ps at SS on record 12's
       database).
     - test_clk stops at the muxes' phase inputs and at the phase-0 marker.
       Each phase gate drives one buffer, the APB mux is reached by a run of
       buffers, and the tree stage matches each mux's phase input to its
       functional input. The test modes repair one corner a session, since a
       generated clock's latency mixes corners when both are loaded.
     - sign-off slack and clocks in shift and capture, run record 13
     - covered: slack (63 of 63) and clocks pass at the top in records 14
       and 15
   * - N
     - medium
     - Flat timing failed setup by 80 ps inside partition 6 while the
       partition alone met the path by 67.9 ps. The partition's test_mode
       pin, a constant in func, read 3.6 ns of slew flat, and the timer
       carried it into the path's gates. The top's func repair had left the
       test_mode net out (case analysis holds it), and the ECO then drove
       seven partitions from one slew buffer.
     - The global-route repair frees test_mode and scan_en for repair_design,
       as placement does, with slew and capacitance margins, and the ECO's
       slew buffer takes only nets with one or two far loads.
     - flat timing, sign-off electrical, run record 13
     - covered by the test_mode tree of record 14: flat timing passes in
       every mode and corner on record 15's top C
   * - O
     - low
     - Flat hold failed at the tile-in and weight-load inputs by up to
       9.3 ps while sign-off met them: read flat, the port budgets'
       reference register falls inside a partition.
     - The flat script judges paths between registers and macros and
       reports port paths apart; sign-off judges the ports on the views.
     - flat timing, run record 13
     - covered
   * - P
     - medium
     - The top's data slew read 264 to 282 ps at global route and 356 to
       388 ps at sign-off on the same nets (29 pins over 320 ps at SS): the
       global-route estimate leaves out the coupling between parallel spine
       wires, and the north-edge inputs cross the upper-row partition packed
       beside their neighbours (27.4 of 33.2 fF is coupling on
       tile_in_data[2]). Buffering the nets in the ECO left its detailed
       route at over 5,000 violations.
     - The threshold-voltage stage swaps the drivers of pins over 310 ps to
       LVT, then SLVT, keeping footprints and wires. The global-route stage
       repairs the long nets a second time on an estimate with 1.5 times the
       wire capacitance, which read within 2.5% of sign-off on the worst
       spine pins, and the route stage gives the north-edge inputs a spacing
       rule of three times the minimum on M6 and M7 (run record 16). The
       ECO's functional pass repairs the nets of the pins still over 310 ps
       after routing with repair_design, every other net held (three nets
       on top D, run record 17).
     - sign-off electrical, run records 15, 16, 17 and 18
     - covered: sign-off electrical passes on top D (19 of 19 items, run
       record 18); 14 pins were over at SS on top C and 29 on top B
   * - Q
     - medium
     - Read flat, 61 cell pins inside the partitions were over 320 ps at SS,
       up to 3.0 ns behind a scan input driven by one BUFx6f over a top net
       with a 541 um bounding box. Sign-off judges neither side: the top reads the
       partitions' views, whose input pins carry no slew limit, and each
       partition alone assumes a BUFx2 and no wire at its inputs. The top's
       repairs saw no limit at those pins either.
     - The top's global-route stage sets the kit's 320 ps as a design-wide
       limit, which covers the partitions' pins, and the own flat-timing
       check judges slew on every pin of both levels.
     - flat timing, run records 16 and 18
     - covered: on top D, with the limit, flat timing finds no pin over its
       limit in any mode and corner (run record 18); the check failed on
       top C (75 pins, 61 inside the partitions)
   * - R
     - medium
     - An ECO pass whose repairs changed no net skipped its detailed route,
       yet one input net (tile_in_data[90]) left that pass without its
       wire. The next stage read func hold at FF -32.0 ps on that path
       (+5.3 ps with the wire).
     - A stage after the ECO routes every signal and clock net without a
       wire and fails if one is left; the threshold-voltage stage's swap
       script also stops on a net without wires.
     - threshold-voltage stage's hold check, run record 18
     - covered on top D (one net routed, 0 markers, sign-off lvs passes);
       the pass's own test for a changed net is not mended
   * - S
     - high
     - A COMMAND write cut by a core reset of three core edges between two
       apb_clk edges was performed after the reset, with or without
       apb_pslverr: the request synchronizer, cleared by the core reset,
       read the request low for two edges after the release and armed the
       core side for the request left over from before it. The core-reset
       flag also reached the APB side's flops without a synchronizer.
     - The request synchronizer and the acknowledge keep running through a
       core reset. The core side performs a request only once it has seen
       the request low since its reset and answers any other with an error.
       The APB side keeps no copy of the core reset, and every access ends
       through the handshake (interface specification, APB access and
       Resets).
     - bench run core_reset_sweep; sign-off crossings at the top
     - covered: the bench run fails on the RTL before the fix and passes
       on it (run record 22), and sign-off's crossings check passes on
       top E, built from it (run record 23)
   * - T
     - high
     - The top's drop analysis fed each supply from a 50 um grid of bump
       sites of its own, offset from the other supply's, so the two grids
       held about twice the bumps of one array at 50 um pitch.
     - One bump array at 50 um pitch whose sites the two supplies share,
       by columns, with M9 straps under each column (power-grid stage).
       Sign-off's sources and the shift-mode drop script read the sites
       that the stage writes, and the stage fails if they differ.
     - sign-off ir; own check ir-shift-gconv_engine
     - covered on top E (run record 23): sign-off's functional drop on
       the shared array is 1.52% against 2.0%, and the own check's shift
       drop 0.702% against 2.5%
   * - U
     - medium
     - The tree stage padded the phase-0 marker register's clock and the
       APB tree to the core tree's depth on placement estimates. Routed,
       the core registers came 76 ps earlier than their estimate at SS and
       the two branches far less, so on top E scan_ph0 spread 146.0 ps at
       SS in scan shift: the marker 80 ps and the APB registers 38 ps after
       the latest core register.
     - The ECO's first functional pass measures both branches on the
       route stage's extraction at SS and moves them onto the core
       registers' mean with delay cells, as it does the column clocks
       and, since run record 25, the lockup latches' runs. Since that
       record the tree stage estimates clock wires at the routed trunks'
       extracted values and pads with SLVT BUFx4 cells, whose delay grows
       from FF to SS about as the core tree's does. The skew check counts
       the lockup latches as well.
     - own check check-skew-gconv_engine
     - covered on top E2 (run record 24): scan_ph0 spreads 65.8 ps at SS
       and 58.7 ps at FF; the check failed on top E (run record 23). The
       changes of run record 25 are not yet covered: top F has not been
       measured after routing
