Runs
====

Each row is one run of the flow that decided something. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty. Before the
clock tree is built the clocks are ideal, so hold is not judged there. Cell
counts leave out taps and macros, and area is that of standard cells.

=========== ======= ============ ========= ======= ===== ======== ===== =======================
run         commit  stage        WNS (ps)  TNS     hold  overflow DRC   cells / area (um2)
=========== ======= ============ ========= ======= ===== ======== ===== =======================
synth-depth c003f56 synthesis    met       0       n/a   n/a      n/a   23,703 / 27,074 / 33,211
place-48    2fa1418 placement    +137.3    0       n/a   n/a      n/a   35,535 / 6,293
place-head  61a6008 placement    +123.6    0       n/a   n/a      n/a   35,454 / 6,324
route-1     2fa1418 routed, GDS  +92.5     0       +4.2  9        0 (1) 47,443 / 7,182
route-2     b9f78a2 full signoff +86.4     0       +7.1  8        0     47,973 / 7,242
full-1      c53a977 full signoff +93.9     0       +8.6  9        0     49,412 / 7,345
full-3      ace2c63 full signoff +108.3    0       +3.9  5        0     49,405 / 7,418
full-3b     7405c7c sign-off     +108.3    0       +3.9  5        0     49,405 / 7,418
scan-order  84b830e partial      +117.7    0       +7.5  5        0 (1) 41,925 / 6,976
full-4      a50f477 full signoff +117.7    0       +7.5  5        0     41,925 / 6,976
full-4 ECO  092af0d full signoff +111.5    0       +7.5  n/a      0     41,984 / 6,981
1ghz-1      5a76599 final stage  -16.0     -16.0   +8.4  10       0 (1) 43,812 / 7,087
1ghz-2      4d34532 final stage  +23.4     0       +8.4  n/a      0 (1) 43,432 / 7,079
1ghz-3      (2)     final stage  -5.5      -5.5    +5.4  n/a      0 (1) 42,385 / 6,996
1ghz-4      (2)     final stage  +10.2     0       +7.3  n/a      0 (1) 43,025 / 7,022
1ghz-5      158acb3 final stage  +7.4      0       +9.7  6        0 (1) 44,112 / 7,057
full-5      c4c4d7f full signoff +117.7    0       +7.5  5        0     41,925 / 6,976
full-5 ECO  c4c4d7f full signoff +111.5    0       +7.5  n/a      0     41,984 / 6,981
full-5 1G   c4c4d7f full signoff +6.6      0       +9.9  6        0     44,112 / 7,057
full-5 1GE  bf8d2df full signoff +7.5      0       +9.3  n/a      0     44,167 / 7,062
full-6      874c5cf full signoff +117.7    0       +7.5  5        0     41,925 / 6,976
full-6 ECO  874c5cf full signoff +111.5    0       +7.5  n/a      0     41,984 / 6,981
full-6 1G   874c5cf full signoff +6.6      0       +9.9  6        0     44,112 / 7,057
full-6 1GE  874c5cf full signoff +7.5      0       +9.3  n/a      0     44,167 / 7,062
spares-a    af2853b final stage  +116.8    0       +5.2  (4)      (4)   42,502 / 7,034
eco-2a      (3)     final stage  +74.2     0       (4)   n/a      (4)   42,502 / 7,034
full-7a     7f651ad signoff FAIL +147.4    0       +9.1  5        0     43,462 / 7,124
full-7      6eab919 full signoff +143.3    0       +9.2  5        0     43,463 / 7,124
full-7 ECO  6eab919 full signoff +128.1    0       +9.4  n/a      0     43,463 / 7,124
full-7 1G   6eab919 full signoff +27.8     0       +6.7  8        0     43,466 / 7,085
full-7 1GE  6eab919 full signoff +26.9     0       +6.0  n/a      0     43,466 / 7,085
eco-fix-1   1bc9a9d final stage  +120.0    0       +9.6  n/a      0 (1) 43,463 / 7,124
eco-fix-1 G 1bc9a9d final stage  +25.8     0       +7.7  n/a      0 (1) 43,466 / 7,085
full-8      7d49993 full signoff +143.3    0       +9.2  5        0     43,463 / 7,124
full-8 ECO  7d49993 full signoff +128.1    0       +9.4  n/a      0     43,463 / 7,124
full-8 fix  7d49993 full signoff +126.8    0       +9.4  n/a      0     43,463 / 7,124
full-8 1G   7d49993 full signoff +27.8     0       +6.7  8        0     43,466 / 7,085
full-8 1GE  7d49993 full signoff +26.9     0       +6.0  n/a      0     43,466 / 7,085
full-8 1GF  7d49993 full signoff +27.8     0       +5.8  n/a      0     43,466 / 7,085
=========== ======= ============ ========= ======= ===== ======== ===== =======================

Records
-------

* ``synth-depth.rst`` chose the tracker depth.
* ``place-48.rst`` is the trial netlist placed at the specification's clock.
* ``route-1.rst`` is the first routed layout and the first sign-off checks on it.
* ``route-2.rst`` is the first full sign-off run (FAIL on crossings, electrical and record).
* ``full-1.rst`` is the first ``make signoff`` from a clean checkout (OPEN on the record alone).
* ``full-3.rst`` is the recorded run on the frozen RTL (FAIL on a stale pending row alone) and its repeat
  full-3b on the same build (SIGNOFF PASS).
* ``scan-order.rst`` stitches the chains by clock-tree leaf after the tree is built, which took the delay cells from
  11,627 to 4,139 (a partial sign-off run).
* ``full-4.rst`` is the recorded ``make signoff`` of both revisions, with the accept loop and the worst paths, and
  the release runs of 1.0 at 0996eee (SIGNOFF PASS on both configurations).
* ``eco-1.rst`` is the ECO stage and its figures, and ``trace-compare.rst`` the port traces of both revisions against
  the frozen RTL.
* ``full-5.rst`` is the recorded ``make signoff`` of all four databases: SIGNOFF PASS on both 850 MHz configurations,
  which did not move, and SIGNOFF OPEN on both 1 GHz configurations, open on one bench run alone.
* ``full-6.rst`` is ``make signoff`` of all four databases with the bench's drifting ring clock: SIGNOFF PASS on
  all four configurations, with layouts equal to those of full-5, and the release runs of 1.1 at 7d7de8a (SIGNOFF
  PASS on all four).
* ``ring-clock.rst`` is the bench's drifting ring clock, with its bench runs at both periods in all four
  configurations and the re-arm search failing on a ring period of five core periods.
* ``1ghz-closure.rst`` takes the 1 GHz grade from its baseline (1ghz-1, the 1.0 floorplan and settings at 1,000 ps)
  to closure (1ghz-5), with the path classes of the 1.0 record before and after.
* ``spares-1.rst`` gives each base its spare cells: the spares by region and kind, their cost, the bases against
  release 1.1, the first form of the stage (spares-a) and the port buffers that run full-7a lacked.
* ``eco-2.rst`` makes each ECO revision a metal-only change bound to those spares: the spares taken, the nets
  rerouted, the loop's slack and the trace comparison, with the first binding (eco-2a) that lost 42 ps.
* ``full-7.rst`` is ``make signoff`` of all four databases with spares and metal-only ECO revisions, and the release
  runs of 1.2.
* ``full-8.rst`` is ``make signoff`` of all six databases, with the fixed revisions: three SIGNOFF PASS, and three
  runs cut short by memory and run again on the same build, which gave SIGNOFF PASS.
* ``eco-fix-1.rst`` makes the reserve disable a metal-only fix of each grade's ECO revision of release 1.2, on the
  build of run full-7: the start digests, the spares taken, the timing against release 1.2, the hold step, the new
  tests on the ECO revision's RTL and the trace comparison.
* ``clock-gating-1.rst`` is the first run of the own check of clock gating, on the six final netlists of a rebuild
  that matched the release 1.2 digests, with its bad input and two changes of the RTL that it catches. It changed no
  layout, so it has no row above.
* ``directory-ecc-1.rst`` is the first run of the directory ECC bench: the main bench passing on the fault that it
  was written for, the bench failing on that fault and on 185 of 185 OR-for-XOR faults of the SEC-DED equations, the
  sign-off's function checks on the six configurations, CI, and ``make signoff`` at b8d4c87 (SIGNOFF PASS on all
  six, with the figures of full-8). It changed no layout, so it has no row above.

(1) The router's own count; the sign-off DRC deck did not finish on route-1 and was not run on scan-order, on the
1 GHz runs 1ghz-1 to 1ghz-5 or on eco-fix-1.

(2) The working tree of commit 730f1bc with the changes that 158acb3 then made in part: the 850 MHz pins placed by the
pin command, with the gate skew before (1ghz-3) or after (1ghz-4) the first setup repair.

(3) The spare stage of af2853b with the metal-only ECO stage as it stood before commit 75d32a6, in a working tree.

(4) Not kept: the run's build folder is gone, and its record (``spares-1.rst``, ``eco-2.rst``) gives setup, the
slew violations and the cells alone.
