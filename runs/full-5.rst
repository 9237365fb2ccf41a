Recorded sign-off of the four databases
=======================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 RECORD="snoop_filter_slice_1ghz snoop_filter_slice_1ghz_eco"`` ran on a fresh
clone of commit c4c4d7f from an empty build folder, with the locked files beside it. It built the 850 MHz base, then
the two grades side by side: the 850 MHz ECO revision on that base, and the 1 GHz base and ECO revision in
``build/1ghz``, each to GDS and its hand-off views. It ran the own checks of each database and the four sign-off
runs. The two 850 MHz configurations were compared with their record of run full-4, and the two of the grade were
recorded. The run took 155 minutes. The grade's ECO sign-off stopped at once in it with ``SIGNOFF ERROR: -D base: [vars]
has no such entry``, because the target gave the 850 MHz build to both grade configurations, and only the base
configuration has that entry. Commit bf8d2df gives it to the base configuration alone and changes no input of any
stage. The clone was brought to that commit, and the grade's ECO sign-off ran again on the same build, as the target
runs it (``--record``, six jobs), in 78 minutes.

.. code-block:: text

   SIGNOFF PASS snoop_filter_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN snoop_filter_slice_1ghz (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN snoop_filter_slice_1ghz_eco (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
     not applicable: antenna, rebuilt, levels, faults, record

   snoop_filter_slice       PASS  record       18 of 18 items passed, 0 s
   snoop_filter_slice_eco   PASS  record       21 of 21 items passed, 0 s
   snoop_filter_slice_eco   PASS  frozen       6 of 6 items passed, 281 s
   snoop_filter_slice_1ghz  PASS  frozen       4 of 4 items passed, 391 s
   snoop_filter_slice_1ghz_eco  PASS  frozen   6 of 6 items passed, 287 s
   make signoff             850 MHz revisions: exit 0, 1 GHz revisions: exit 2 (the SIGNOFF ERROR above)

The 850 MHz databases did not move. The final DEF of the base and of the ECO revision equal those of run full-4 byte
for byte (the GDS differ only in the dates that their library and cell records carry), and every figure lay within
the record. The grade's two
final DEF equal those of run 1ghz-5 in the working build.

The grade's open items are all one bench run, ``test=errors,rearm`` (``test=errors,rearm,reserve_sticky`` in the ECO
bench). At 1.000 ns it stops at its watchdog after 200,000 cycles, because its re-arm sweep waits for a ``ring_clk``
edge 0.10 to 0.19 ns after a ``clk`` edge, and with the bench's 5.0 ns ring clock, five core periods, every ring edge
falls 0.731 ns after one. The run fails in bench and gatesim, and coverage and mutants cannot be counted while it fails.
The bench is locked for this job, so these items stand in ``tb/pending``. A change to the bench that lets the ring
edge drift against the core clock, for example a ring period that is not a multiple of 1.000 ns for that run, would
clear them. No RTL change is involved.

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
clk insertion and skew at SS (own check)        299.6, 49.1  299.6, 49.1  300.8, 56.8  300.8, 56.8
IR drop, VDD                                    0.70%        0.70%        0.77%        0.77%
power on the workload (macros)                  52.0 (43.3)  52.0 (43.3)  61.1 (50.7)  61.1 (50.7)
synthesized cells (sign-off's count)            32,126       32,231       32,250       32,824
routed cells, standard-cell area (um2)          41,925 6,976 41,984 6,981 44,112 7,057 44,167 7,062
wire length                                     610 mm       612 mm       597 mm       598 mm
SLVT share (own check)                          2.3%         2.4%         6.7%         6.7%
longest scan chain (own check)                  656          657          669          670
cells added, moved, resized, removed            n/a          66, 0, 0, 7  n/a          62, 0, 0, 7
nets rerouted by the ECO                        n/a          169          n/a          155
coverage, lines and branches                    99.2, 98.0%  98.9, 97.7%  not counted  not counted
mutants caught, all and control                 100, 100%    100, 100%    not counted  not counted
=============================================== ============ ============ ============ ============

Power is in mW. The sign-off's clock skew counts the flops alone, and the own check also counts the SRAM clock pins,
which are clocked about 10 ps ahead of the flops by design.

The own checks of all four passed, and each failed on its bad input: scan shift through the 16 chains of each
database, clock insertion and skew, SLVT share and the floorplan check, and with the 850 MHz design the runs on the
RTL, which the grades share (four-state runs of both RTLs, the trace comparisons and the credit check).
