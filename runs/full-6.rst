Sign-off of the four databases with the drifting ring clock
===========================================================

``make signoff THREADS=8 SIGNOFF_JOBS=6`` ran on a fresh clone of commit 874c5cf from an empty build folder, with the
locked files beside it. That commit adds the bench's drifting ring clock (aec24ec, run record ``ring-clock.rst``) and
empties the open-items list. The target built the 850 MHz base, then the two grades side by side, each base with its
ECO revision, to GDS and hand-off views. It ran the own checks of each database and the four sign-off runs, with no
figure recorded. The run took 139 minutes and exited 0.

.. code-block:: text

   SIGNOFF PASS snoop_filter_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_slice_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   project-checks: pass
   eco-project-checks: pass
   850 MHz revisions: exit 0, 1 GHz revisions: exit 0

The grade's bench, gate-level, coverage and mutant checks, open in run full-5, now pass:

.. code-block:: text

   snoop_filter_slice_1ghz      PASS  bench        16 of 16 items passed
   snoop_filter_slice_1ghz      PASS  coverage     3 of 3 items passed
   snoop_filter_slice_1ghz      PASS  gatesim      24 of 24 items passed
   snoop_filter_slice_1ghz      PASS  mutants      2 of 2 items passed
   snoop_filter_slice_1ghz_eco  PASS  bench        16 of 16 items passed
   snoop_filter_slice_1ghz_eco  PASS  coverage     3 of 3 items passed
   snoop_filter_slice_1ghz_eco  PASS  gatesim      24 of 24 items passed
   snoop_filter_slice_1ghz_eco  PASS  mutants      2 of 2 items passed

The layouts did not move. The final DEF of each of the four databases equals that of run full-5 byte for byte. Every
figure of the four configurations lay within the record of ``runs/signoff.csv`` (record 18 of 18 on the bases, 21 of
21 on the ECO revisions), so nothing was recorded again. The only figure that the new ring clock moved is power on the
workload, by 0.02% at most, since the ring side is clocked 0.7% slower. The grade's configurations passed the frozen
check against the 850 MHz base of the same run (4 of 4 items) and against the grade's base (6 of 6).

Release runs
------------

The clone was then brought to commit 7d7de8a, which changes only documents and records after 874c5cf, and
``signoff run --release`` ran on the same build for each configuration, two at a time at seven jobs each (the two
bases, then the two ECO revisions), with the grade's base given the 850 MHz build of the same run. A release run
takes every check, fails on any open item and compares the figures with the record. The four took 110 minutes.

.. code-block:: text

   SIGNOFF PASS snoop_filter_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_slice_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each release run gave the figures of the table below, which are those of the sign-off runs of ``make signoff``.
Commit 7d7de8a is release 1.1.

Figures
-------

=============================================== ============ ============ ============ ============
figure                                          850 base     850 ECO      1 GHz base   1 GHz ECO
=============================================== ============ ============ ============ ============
period                                          1,176 ps     1,176 ps     1,000 ps     1,000 ps
setup at SS, func                               +117.7 ps    +111.5 ps    +6.6 ps      +7.5 ps
hold at FF, func and shift                      +7.5 ps      +7.5 ps      +9.9 ps      +9.3 ps
clock skew at SS (sign-off)                     49.3 ps      49.4 ps      41.2 ps      41.2 ps
port registers from the mean, at most           23.7 ps      23.8 ps      21.5 ps      21.6 ps
IR drop, VDD                                    0.70%        0.70%        0.77%        0.77%
power on the workload (macros)                  52.0 (43.3)  52.0 (43.3)  61.1 (50.7)  61.1 (50.7)
synthesized cells (sign-off's count)            32,126       32,231       32,250       32,824
routed cells, standard-cell area (um2)          41,925 6,976 41,984 6,981 44,112 7,057 44,167 7,062
wire length                                     610 mm       612 mm       597 mm       598 mm
cells added, moved, resized, removed            n/a          66, 0, 0, 7  n/a          62, 0, 0, 7
coverage, lines and branches                    99.2, 98.0%  98.9, 97.7%  99.2, 98.0%  98.9, 97.7%
mutants caught, all and control                 100, 100%    100, 100%    100, 100%    100, 100%
=============================================== ============ ============ ============ ============

Power is in mW. The own checks of all four passed with the figures of run full-5, and each failed on its bad input:
scan shift through the 16 chains of each database, clock insertion and skew, SLVT share and the floorplan check, and
with the 850 MHz design the runs on the RTL, which the grades share (four-state runs of both RTLs, the trace
comparisons and the credit check). The trace comparison of the ECO revision gave the same result as before, 4 of 12
runs alike and 8 differing only after the first refusal by the reserve.

Not run in this record: the antenna check (not applicable, since the kit's technology has no antenna rules), the
levels and rebuilt checks (no hardened sub-block and no committed view), and no [[fault]] is listed. The sign-off's
DRC deck ran on 151 of the die's 754 windows, by its own draw. The own checks on the RTL run at 1.176 ns only.
