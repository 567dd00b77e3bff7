Run records
===========

Each row is a run that decided something. WNS and TNS are setup at SS 0.63 V
100 C with 5% OCV and 30 ps of uncertainty, hold is the worst hold slack at FF,
and area is the standard-cell area. A dash means that the stage did not produce
the figure. Each record beside this file gives the tool's lines and the
decision taken.

====  ====================================  ============  ==========  ======  ========  ======  ========  =====  ==========  =======
run   record                                level         stage       WNS     TNS       hold    overflow  DRC    area (um2)  commit
====  ====================================  ============  ==========  ======  ========  ======  ========  =====  ==========  =======
01    01_partition_trial_synthesis          group_bank    synthesis   \-      \-        \-      \-        \-     7,020       6171158
02    02_partition_placement                group_bank    placement   +0.3    0         0.0     \-        \-     8,380       6171158
03    03_partition_booth_trial              group_bank    placement   +5.8    0         \-      \-        \-     \-          6171158
04    04_top_trial_synthesis_and_placement  gconv_engine  placement   -0.87   -1.50     \-      \-        \-     \-          c2bec2a
05    05_partition_first_full_pass          group_bank    final       +5.7    0         +4.2    0         0      7,832       38531a0
06    06_top_first_full_pass                gconv_engine  final       -93.2   -404.3    -117.1  0         0      5,247       c17dbfd
07    07_second_pass                        gconv_engine  final       -7.1    -24.2     -11.7   0         0      5,309       5955bbc
07    07_second_pass (repeated, OPEN)       gconv_engine  final       -7.1    -24.2     -11.7   0         0      5,309       80c4363
08    08_third_pass (not in the flow)       gconv_engine  eco         +0.3    0         -5.8    0         242    \-          5fea267
09    09_bench_cases                        both          RTL bench   \-      \-        \-      \-        \-     \-          8a0249f
10    10_staggered_scan_simulation          both          final       \-      \-        \-      \-        \-     \-          82f51e6
11    11_fourth_pass (PASS)                 group_bank    final       +12.4   0         +4.1    0         0      7,712       97842eb
11    11_fourth_pass                        gconv_engine  groute      -27.5   \-        +14.3   0         \-     6,261       7c67593
11    11_fourth_pass                        gconv_engine  route       -33.3   -70.2     +6.5    0         0      \-          7c67593
12    12_fifth_pass (PASS)                  group_bank    final       +12.4   0         +4.1    0         0      7,712       78c58ba
12    12_fifth_pass                         gconv_engine  groute      -44.0   -4241.4   +14.3   0         \-     \-          fa41858
12    12_fifth_pass (FAIL: ir, sdc)         gconv_engine  final       +9.4    0         +5.3    0         \-     5,727       65c6021
13    13_sixth_pass                         gconv_engine  groute      -24.5   -219.3    +14.3   0         \-     \-          99aa720
13    13_sixth_pass                         gconv_engine  route       0       0         +6.7    0         0      \-          99aa720
14    14_seventh_pass (A, FAIL)             gconv_engine  final       +10.7   0         +4.8    0         \-     5,780       7d0ca57
14    14_seventh_pass (B)                   gconv_engine  groute      -69.8   -398.0    +12.5   0         \-     \-          159d494
14    14_seventh_pass (B)                   gconv_engine  route       -5.5    -8.7      +7.5    0         0      5,799       159d494
15    15_eighth_pass (B, FAIL: levels)      gconv_engine  final       +7.3    0         +5.3    0         0      5,799       159d494
15    15_eighth_pass (PASS)                 group_bank    final       +12.4   0         +4.1    0         0      7,712       ed7bd4c
15    15_eighth_pass (C, FAIL: levels)      gconv_engine  final       +7.3    0         +5.3    0         0      5,799       ed7bd4c
16    16_ninth_pass (D)                     gconv_engine  groute      -17.6   \-        +14.9   0         \-     \-          89cb87d
16    16_ninth_pass (D)                     gconv_engine  route       -16.8   \-        -8.3    0         0      \-          89cb87d
17    17_tenth_pass (D)                     gconv_engine  eco         \-      \-        \-      \-        0      \-          932f033
18    18_eleventh_pass (D, PASS)            gconv_engine  final       +8.4    0         +5.0    0         0      6,189       212ba27
19    19_release_run (PASS)                 group_bank    final       +12.4   0         +4.1    0         0      7,712       d6d0237
19    19_release_run                        gconv_engine  route       -16.8   -24.0     -8.3    0         0      \-          d6d0237
20    20_twelfth_pass (PASS)                group_bank    final       +12.4   0         +4.1    0         0      7,712       c11ad01
20    20_twelfth_pass (E)                   gconv_engine  groute      -43.5   \-        +15.0   0         \-     \-          827f501
20    20_twelfth_pass (E)                   gconv_engine  route       -96.5   -536.3    -8.9    0         0      \-          827f501
20    20_twelfth_pass (E)                   gconv_engine  eco         -105.1  -623.2    +4.0    0         0      \-          827f501
21    21_thirteenth_pass (E)                gconv_engine  route       +6.2    0         -3.9    0         0      \-          3d2ca56
21    21_thirteenth_pass (E)                gconv_engine  eco         +10.9   0         +5.7    0         0      \-          9a53d40
22    22_fourteenth_pass (PASS)             group_bank    final       +12.4   0         +4.1    0         0      7,712       4f0ea7d
22    22_fourteenth_pass (E)                gconv_engine  groute      -43.5   \-        +15.0   0         \-     \-          8da07fe
22    22_fourteenth_pass (E)                gconv_engine  route       +6.2    0         -3.9    0         0      \-          8da07fe
23    23_fifteenth_pass (E, PASS)           gconv_engine  final       +8.3    0         +6.7    0         0      6,108       8da07fe
24    24_sixteenth_pass (E2, PASS)          gconv_engine  final       +8.3    0         +4.9    0         0      6,100       038d10f
25    25_seventeenth_pass (F)               gconv_engine  groute      -47.8   \-        +1.3    0         \-     \-          9fccb61
25    25_seventeenth_pass (F)               gconv_engine  route       -14.9   -45.2     -8.0    0         0      \-          9fccb61
====  ====================================  ============  ==========  ======  ========  ======  ========  =====  ==========  =======

WNS, TNS and hold are in ps. Placement figures use ideal clocks. Row 08's
figures come from a partial sign-off run on a database with routing
markers. Row 10 simulated record 07's netlists. The top's rows 11 are the
flow's own timing: at global route hold is the worst of its three modes at
FF, and after detailed route it is func on the ECO stage's extraction.
Neither database has a sign-off run. Row 12's final top row is a sign-off
run without drc, coverage and mutants (drc ran alone on the database before
the threshold-voltage swaps), and its global-route TNS is the
flow's figure before repair. Rows 13 are the flow's own timing under the
corrected test-mode constraints, with the test modes one corner a session:
the global-route row as for rows 11, and the route row on the ECO stage's
extraction before the ECO, whose script reports no setup violation as 0.
Neither has a sign-off run. Row 14 A is record 13's top finished and
signed off without drc, coverage and mutants (only the stale clock-slew
pending row failed); rows 14 B are the rebuild with the test_mode tree, the
route row on the ECO's extraction before the ECO, with its area from the
final database. Rows 15 are full sign-off runs with drc, coverage and
mutants: top B, the partition's database of record 12 run again, and top C
(top B with the slew swaps). Both tops failed only the check levels, which
found no partition run when they started (it passes run afterwards), and
are open on data slew (29 and 14 pins over 320 ps at SS). Figures that
rest on the fakerams' typical-only model are estimates. Rows 16 are top D, top C's tree database
with the long-net slew repair at global route: the flow's own figures
before detailed routing (hold the worst of the three modes at FF), and on
the ECO stage's extraction of the routed database before the ECO (func,
worst of SS and FF). It has no final database and no sign-off run. Row 17
is top D's ECO run again after the fix for the resizer's undo of the
spacing rule: its functional pass routed with no violation and left no pin
over 310 ps (read by the next pass, in shift mode at SS), but the ECO did not end in the session, so the row has no
timing figure. Row 18 is top D finished
and signed off in full (SIGNOFF PASS, drc on the 539 windows that its deck
drew, the check levels reading record 15's partition run on the same
partition database); its hold is the worst of all modes and corners
(shift and capture at SS), and its figures are sign-off's. The run's
configuration is that of commit 0e13f4d, which only removes the pending
row. Rows 19 are the release run from a clean checkout on a new machine:
the partition's sign-off run beside the top's flow, on the partition
database that record 15 signed off (the same MD5), and the top's detailed
route, which repeated record 16's, with its figures from the ECO's extraction before the ECO
as for row 16 (func, worst of SS and FF). Rows 20 are the partition's
sign-off run on the files of commit c11ad01 (the bench with the new run
core_reset_sweep), on the database that record 15 signed off, and top E,
the top with the mended APB bridge and the shared bump array, at global
route: the flow's own figures after the func guard (hold the worst of the
three modes at FF), after detailed route on the ECO stage's extraction
before the ECO (func, worst of SS and FF), and after the ECO's functional
pass on the next pass's extraction (func, setup at SS and hold at FF), with
the route's violation count for both. Rows 21 are top E again, from the same
global-route database, with the route stage's global route made with the
functional constraints loaded and layers chosen by resistance: after
detailed route on the ECO stage's extraction before the ECO (func, worst of
SS and FF), and after the ECO's functional pass, whose repairs now work on
the extraction, on the next pass's extraction (func, setup at SS and hold
at FF). Neither has a sign-off run. Rows 22 are both levels built again
from an empty build folder on a new machine: the partition's sign-off run
on the files of commit 4f0ea7d (the bench with the stronger core-reset
sweep), on the database that record 15 signed off, and top E's
global-route stage (the flow's own figures after the func guard, hold the
worst of the three modes at FF) and detailed route (on the ECO stage's
extraction before the ECO, func, worst of SS and FF), which repeat rows 20
and 21; the top has no sign-off run in record 22. Row 23 is top E's sign-off run, on
the database that the ECO's two rounds, finish and GDS made from row 22's
routed database with the flow of commit 8da07fe (sign-off on the files
of commit 3582cf9, which change documents alone); its hold is the worst
of all modes and corners (shift and capture at SS), and its figures are
sign-off's. The project's own skew check fails on it (scan_ph0 at SS,
146.0 ps against 100 ps; record 23). Row 24 is top E2's sign-off run:
row 22's routed database taken through the ECO of commit 038d10f, whose
first functional pass sets
the phase-0 marker's clock and the APB tree on the extraction, then finish
and GDS; its hold is the worst of all modes and corners (func at FF), and
every own check passes on it (record 24). Rows 25 are top F, laid out
from the tree stage on with the flow of commit 9fccb61: the flow's own
figures at global route (hold the worst of the three modes at FF) and on
the ECO stage's extraction of the routed database before the ECO
(record 25).
