Top trial synthesis and placement
=================================

Run on 2026-12-22 at commit c2bec2a, ``make gconv_engine-place`` with 4 threads,
on the partition's trial views (its placed database with a trial clock tree
built in the view session only, so the boundary timing is an estimate).

Synthesis gave 31,753 cells and 5,687 flops for the top's own logic, against
the planned 16,000 cells and about 3,500 flops. The crossbar (11,207 cells) and
the two stream ports that hold a register per partition (weight-load 7,149,
result-out 5,614) make up three quarters of it.

The outline follows from the partition's LEF of 180.58 x 119.88 um: 761.6 x
344.0 um (2.23:1), columns 192.24 um apart, which leaves channels of 11.66 um,
and a 99.9 um spine. The north pins are packed over partition 0. Our first
placement spread them along the whole edge and failed by 527 ps on 1,371
endpoints, because the 128-bit capture enables of tile-in and result-out then
spanned the spine. Packed, the stream registers sit together under the pins.

.. code-block:: text

   after global placement     worst slack max -285.15   tns max -16718.57
   after repair_design        worst slack max -176.45   tns max -12948.67
   after repair_timing        worst slack max -0.87     tns max -1.50

===================================  =====================================
figure                               value
===================================  =====================================
setup WNS / TNS at SS (ideal clocks) -0.87 ps / -1.50 ps (target -47 ps)
worst path                           result FIFO read mux to result_out_data
crossbar traversal, partition 7      +97.5 ps (crossbar_in[997] to gather_data[101])
APB fields into the command queue    +116 ps against the 943 ps crossing bound
placed logic cells                   35,251 (taps 6,048 and ties 5,730 aside)
SLVT share                           22.7% (repair barred from SLVT)
capture / shift at SS                clean / scan_in to scan_out feed-through -5.6 ns before stitching
===================================  =====================================

The worst path is the result FIFO's read multiplexer driving the output port
against the 425 ps budget. ``signoff run --early`` on the placed database and on
the synthesized netlist passes lock, taps, sdc (31 of 31), constrained (26 of
26) and exceptions (18, each with its reason). The partitions' scan_en pins
show 6.2 ns of slew, since the partition's own scan-enable net is not yet
buffered.

.. image:: gconv_engine/6_place.png
