Partition first full pass
=========================

Run on 2026-12-22 from commit 6d2d36c on, ``make group_bank-gds
group_bank-final-views`` with 8 threads, then ``signoff run
signoff/group_bank.toml -j 6`` (all checks, 44 minutes). An earlier session
had routed the partition once; its sign-off run failed on hold (4 endpoints at
-5.3 ps), 139 SI pins over the slew limit, scan_out without port buffers, the
rtl check, and power and IR, which had not run. This pass fixed each of them
and left one pin over the slew limit.

Causes and fixes
----------------

The rtl check compared 200 of 5,232 registers wrongly. The reduction tree
stored every group sum at 20 bits, while the lanes above 3 only ever hold a
17-bit pair sum. Synthesis merged the repeated sign bits, and the names of the
remaining bits of the unpacked array no longer matched the RTL. Each lane now
stores only the bits that its widest sum reaches (143 registers, as many as
synthesis kept before), declared inside the lane's generate block.

The scan-out gates drove the ports directly, because buffer_ports leaves out
ports that case analysis holds at zero. The tree stage now puts a BUFx2 after
each gate by odb (insert_buffer crashed on the port net).

Slew and hold repair now take LVT and RVT cells only, so that SLVT stays for
setup. The share was 28.2% at global route before and is 27.2% on the final
database now.

.. code-block:: text

   place:         worst slack max 0.9      SLVT cells 15267 of 64431 (23.7%)
   tree:          worst slack max 0.1      worst slack min 10.0
                  hold repair added 72.8 um2, 0.94% of cell area 7783.3 um2
   global route:  setup WNS -44.5 ps, TNS -2835.5 ps, hold WNS 1.1 ps
   after repair:  setup WNS -5.9 ps, TNS -6.8 ps, hold WNS 9.8 ps
   routed:        setup WNS 5.7 ps, TNS 0.0 ps, hold WNS 4.3 ps

Detailed routing took 30 minutes (peak 21 GB) and ended with no violation.
The ECO stage then found nothing to repair and passed the database on.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   16 of 20 items passed, 619 s
           fail slew/func/SS: 1 pins over; worst u_requantizer/gen_lane[3].u_lane/total[5]$_DFF_P_/SI 0.3296 ns (at most 0.32)
   PASS  rtl, power, ir, equiv, gatesim, drc, lvs, routing, crossings, mutants, coverage
   figures: power_mw=44.81 macro_power_mw=13.12 ir_drop_pct=0.147 setup_slack_ns=0.005651 hold_slack_ns=0.004177
   SIGNOFF FAIL group_bank (not signed off): 22 passed; failed: rtl, power, ir, slack, electrical; open: record

rtl, power, ir and slack failed only because their pending rows no longer
matched a miss, and the rows were removed. The three macros take 13.12 mW in
the power window (2.0 mW added to each 256x128 macro, the 256x64 macro at its
Liberty's power), against 13 mW from the specification's 5, 5 and 3 mW.

======================================  ==============================
figure (final database)                 value
======================================  ==============================
setup WNS at SS, func                   +5.7 ps
hold WNS at FF, func                    +4.2 ps
cells placed                            61,709 (57,689 at synthesis)
utilization (sign-off)                  54.4%
SLVT share (own script)                 27.2% (limit 28%)
hold buffers (own script)               1.09% of cell area
skew (own script, SS and FF)            23.6 to 29.4 ps (limit 100 ps)
chains (own script)                     4 of 1,304 to 1,305 flops, 0.08%
IR at 1.0x functional peak (sign-off)   0.147% (share 0.6%)
IR at 1.25x shift (own script)          0.138% (share 0.75%)
======================================  ==============================

One SI pin in requantizer lane 3 remained at 329.6 ps against 320 ps. The
tree stage's repair_design had worked to a 15% margin on estimated
parasitics, and the global-route estimate had put every SI pin at 271 ps or
less, so sign-off's extraction reads at least 58 ps more on this net.

We then tried slew repair in the ECO stage: repair_design to 290 ps on
sign-off's extraction, with unchanged cells locked during legalization. It
found 68 pins over 290 ps and rerouted 54 nets, but the router stopped on a
scan-enable pin without an access point (DRT-1231), and after that net's
wires were removed the second detailed route ended with 167 markers (116
shorts) after 64 iterations. That attempt was dropped and the ECO stage kept
as committed, which passes this routed database on unchanged. The slew pin
stays listed in signoff/pending.

.. code-block:: text

   routed: setup WNS 5.7 ps, TNS 0.0 ps, hold WNS 4.3 ps, 68 slew violations
   nets rerouted: 54
   attempt 1: u_assembly_buffer/entry\[5\]\[51\]$_DFFE_PP_/SE had no access point, wires of net16143 removed
   [INFO DRT-0199]   Number of violations = 167.

.. image:: group_bank/final.png
