Partition placement
===================

Run on 2026-12-22 at commit 6171158, ``make group_bank-place`` with 4 threads:
floorplan, grid, taps, scan flop swap (5,219 DFFHQN to SDFH, SI tied low until
stitching) and timing-driven placement with repair at the slow corner, then the
checks in all three modes.

The placed partition meets setup at SS 0.63 V 100 C with ideal clocks, 5% OCV,
10% on the fakerams and 30 ps of uncertainty, but with no margin. The worst
paths are the first stage of the requantizer's multiply: 106 of the 126
endpoints within 50 ps of failing are its ``partial_low`` and ``partial_high``
registers, the other 20 the MAC array's products.

.. code-block:: text

   Startpoint: u_mac_array/accumulator[36]$_DFF_P_
   Endpoint: u_requantizer/gen_lane[1].u_lane/partial_high[30]$_DFF_P_
     10    8.5  131.0   68.8  121.1 ^ u_mac_array/_20895_/Y (INVx1_ASAP7_75t_R)
      9    7.3   50.3   59.9  181.0 ^ u_requantizer/gen_lane[1].u_lane/place13040/Y (BUFx2_ASAP7_75t_L)
                             881.5   data arrival time
                               0.3   slack (MET)

About 120 ps of the path is the accumulator bit's fan-out into the lane's two
partial-product arrays, and the end of the path is a carry chain of MAJ cells.

===========================  ======================
figure                       value
===========================  ======================
core                         178.42 x 117.72 um
utilization                  53.8% (target 54 +- 2)
cells (without taps)         64,147
SLVT share                   25.2% (limit 28%)
setup WNS / TNS at SS        +0.3 ps / 0
hold at FF (before the tree) 0.0 ps
run time                     about 10 minutes
===========================  ======================

The placed timing is within the 5% that the trial asks for. It leaves nothing
for the clock tree and routing, so the requantizer's first stage is the first
thing to watch after the tree. ``signoff run --early`` on this database passes
lock, placement (taps), sdc, constrained and exceptions in all three modes.

.. image:: group_bank/6_place.png
