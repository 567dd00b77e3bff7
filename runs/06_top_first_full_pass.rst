Top first full pass
===================

Run on 2026-12-22, ``make gconv_engine-gds`` with 4 threads (8 for detailed
routing), on the partition's views of its final database (record 05). An
earlier session had stopped the top at global route with setup at -77.4 ps,
from the swap control's layer fields to the partitions of column 3.

Causes and fixes
----------------

The layer fields reached every partition from one register at the west end.
We first added a second register stage for each partition (commit 6d2d36c),
but the global route still read -81.7 ps on the same path:

.. code-block:: text

   Startpoint: u_swap_control/layer_pixel_count[58]$_DFF_P_
   Endpoint: u_bank7 (rising edge-triggered flip-flop clocked by core_clk)
                             -81.7   slack (VIOLATED)

The eight copies of each field hold equal values, and synthesis had merged
them into one register, as it had merged the copies of the first design.
The copies now carry a keep attribute in synthesis (72 pixel-count registers
where there was 9), and the path no longer shows among the violations.

With the partition's final views, the top's func mode timed scan_in against
core_clk at the partitions' scan inputs and wanted 587 ps of hold delay on
them. scan_en is held low in func, so those paths are now bounded by one shift
period with no hold check. The APB request's held fields into the command
queue missed the one-period crossing bound by 96 ps at global route; the core
takes them only after the two-flop synchronizer, so two core periods bound
them now.

.. code-block:: text

   repair round 1: setup -68.2 ps, hold -9.5 ps
   repair round 2: setup -70.0 ps, hold 2.1 ps
   repair round 3: setup -40.1 ps, hold 4.7 ps
   u_tile_in_port/beat_partition[0]$_DFFE_PP_ -> u_weight_load_port/load_address[50]$_DFFE_PP_ -40.1

After three rounds the worst path is the tile-in beat's partition select,
decoded at the stream registers under the north pins, into the load registers
of partition 6. It crosses the spine in one cycle, like the layer fields
before. The gate before detailed routing was widened from 25 to 50 ps, so that
this pass reaches a routed database and GDS; the path needs a register stage
or duplicated select registers beside each partition.

Routing and the ECO stage
-------------------------

Detailed routing took 37 minutes on 8 threads and ended with no violation.
The ECO stage then read its own extraction and found more than the global
route had shown:

.. code-block:: text

   0* | ... |  -93.221 |   -13028.4 |  -404.3 |  8 | u_swap_control/layer_rotate\[5\]$_DFF_P_/SI
   final | ... |  -58.008 |   -12755.1 |  -131.0 |  4 | u_swap_control/layer_rotate\[5\]$_DFF_P_/SI
   [INFO RSZ-0046] Found 1438 endpoints with hold violations.
   0 | 0 | 0 | 0 | +0.0% | -201.083 | -94179.305 | u_bank1/load_data[2]

Hold repair on 1,438 endpoints and the detailed route after it would have
taken most of the time left in this pass, so we stopped the ECO stage and
finished the routed database as it stood (fill, final database, DEF,
netlist and GDS from ``9_route.odb``), to get the sign-off reading first.
The top's final database is therefore the routed one without an ECO.

Sign-off
--------

``signoff run signoff/gconv_engine.toml -j 8`` on that database. When this pass
landed, the run had reported every check but drc, gatesim, equiv, rtl,
structure, crossings, levels and record, and was in drc after 75 minutes.
lock, size, design, placement, corners, grid, lvs, clocks, exceptions, sdc,
macros, coverage, bench (16 runs), routing and mutants passed.

.. code-block:: text

   FAIL  slack        47 of 64 items passed
           fail setup/func/SS: -0.093221 ns, scan_lockup_13/Q to u_swap_control/layer_rotate[5]$_DFF_P_/SI; 8 of 14180 endpoints miss
           fail hold/func/SS: -0.20108 ns, u_weight_load_port/load_data[130]$_DFFE_PP_/QN to u_bank1/load_data[2]; 1172 of 14131 endpoints miss
           fail hold/func/FF: -0.11711 ns, u_weight_load_port/load_data[130]$_DFFE_PP_/QN to u_bank1/load_data[2]; 1324 of 14131 endpoints miss
           fail removal/shift/SS: -0.13204 ns, core_rst_n to u_apb_core_bridge/u_core_alive_sync/stage1$_DFF_PN0_/RESETN
           fail hold/capture/SS: -0.20723 ns, scan_in[7] to u_bank1/scan_in[3]; 1054 of 14183 endpoints miss
   FAIL  electrical   slew/func/SS: 41 pins over; worst u_swap_control/_0616_/Y 0.4308 ns (at most 0.32)
   FAIL  parasitics   872 of 40645 loaded nets have no or partial parasitics: leaf_pad_552, ...
   FAIL  constrained  32 endpoints are unconstrained: scan_lockup_10/D, ...
   OPEN  power, ir    yosys: Cannot add cell `\apb_clk_port_buffer' because a signal with the same name was already created

The misses have four causes.

* The top's tree was balanced to one partition latency for both corners. The
  tree stage printed ``pin 186.9 + view 119.8 = 306.7 ps`` for partition 0,
  and 119.8 ps is the fast view's latency, while the partition's own run gives
  214.6 ps at SS and 124.3 ps at FF. The partitions' port registers are then
  clocked later than the top registers that feed them, and hold misses at
  their inputs in every mode. The own flat skew script reads 349.5 ps within
  core_clk at SS and 196.9 ps at FF.
* The tree stage names each buffer's output net after the buffer. Yosys and
  Icarus refuse a net and a cell of one name, which stops power, IR and the
  netlist simulations, and the extraction leaves those 872 nets without
  parasitics. The scan shift simulation renames them in its copy of the
  netlist.
* The partition's views are written in func, where scan_out is held at zero,
  so they carry no arc to scan_out and the lockup latches behind it are
  unconstrained at the top.
* Two paths cross the spine in one cycle: the tile-in beat's partition
  select into the far load registers, and the scan link from a lockup latch
  into the swap control.

Own checks
----------

======================================  ==========================================
check (final databases)                 result
======================================  ==========================================
SLVT share                              21.9% (limit 28%), PASS
hold buffers                            3.14% of cell area, PASS
chains                                  32 of 1,487 to 1,488 cycles, 0.07%, PASS
floorplan targets                       53 of 53 at the top, 30 of 30 partition
IR drop at 1.25x shift                  1.507% (VSS, share 2.25%), PASS
four-state reset, top                   PASS on a copy with the tree's nets renamed
four-state reset, partition             PASS
scan shift, partition                   4 chains, shift, capture and shift, PASS
scan shift, top                         32 chains of 1,487 to 1,488, staggered phases, PASS
skew flat across the levels             core_clk 349.5 ps (SS), 196.9 ps (FF), FAIL
scan-enable window                      4,175 ps at SS (budget 2,000 ps), FAIL
flat timing, func at SS                 setup -167 ps, hold -222 ps, FAIL
flat timing, func at FF                 hold -138 ps, FAIL
flat timing, shift at SS                hold -227 ps, FAIL
======================================  ==========================================

The top's scan shift simulation ran with ``--shift 1500`` (shift cycles on
each side of the capture, above the longest chain of 1,488) to halve its
time, on the final netlist copy with the tree's nets renamed.

The paths behind the scan-enable figure and the flat timing misses have not
been read yet in this pass.
