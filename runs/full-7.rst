Sign-off of the four databases with spare cells and metal-only ECO revisions
============================================================================

``make signoff THREADS=8 SIGNOFF_JOBS=6 RECORD="..."``, with all four configurations named in RECORD, ran on a fresh
clone of commit 6eab919 from an empty build folder, with the locked files beside it. The flow of that commit is that
of b8c7bca, which adds the port buffers below to the spare stage of the bases and the metal-only ECO revisions
(``spares-1.rst``, ``eco-2.rst``); the commits between them change records and documents alone. The target built the 850 MHz base, then the two grades side by side, each base with
its ECO revision, to GDS and hand-off views, ran the own checks of each database and the four sign-off runs, and
recorded their figures in ``runs/signoff.csv``. The run took 189 minutes and exited 0.

.. code-block:: text

   SIGNOFF PASS snoop_filter_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snoop_filter_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snoop_filter_slice_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS snoop_filter_slice_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   project-checks: pass
   eco-project-checks: pass
   850 MHz revisions: exit 0, 1 GHz revisions: exit 0

The record check is not applicable in a run that records. Both ECO configurations passed the frozen check against
their base of the same run with ``base_layers``, ``placement`` and the whole ``clock_tree`` kept and no exception:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         ports, pins, pin_order, outline, clock_tree, placement, base_layers: 0 changes each
   eco_cells_added_or_moved = 0 (at most 300), eco_cells_resized = 0, eco_cells_removed = 0

The same on both ECO configurations. The 1 GHz base's frozen check (ports, pins, pin order and outline against the
850 MHz base of the run) passed 4 of 4.

A first run of the same target on a fresh clone of b8c7bca was cut off when its machine was shut down, during the
two ECO sign-off runs. Its two base sign-offs had passed (28 and 29 passed) with the figures below, and its own checks
of all four databases had passed. Its build was lost with the machine, and this record is the run on 6eab919 from
the start. Its figures and those of run full-7 agree to the last digit given.

Run full-7a
-----------

The same target on commit 7f651ad, the commit before b8c7bca, built the same layouts up to the detailed routing. Its
two base sign-offs failed on one item each, a scan output without a port buffer:

.. code-block:: text

   SIGNOFF FAIL snoop_filter_slice (not signed off): 27 passed; failed: electrical
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
   snoop_filter_slice_1ghz  FAIL  electrical   12 of 13 items passed

(at 1 GHz the ports were ``scan_out[11]`` and ``[12]``). Every other check of the 850 MHz base passed in that run,
DRC and mutants among them, and the 1 GHz base's run was stopped after its electrical check failed. The cause and the
fix are in ``spares-1.rst``. The ECO revisions of full-7a were built and their own checks passed, but their sign-off
runs were stopped, since their bases had failed.

Release 1.1 rebuilt from its commit
-----------------------------------

The flow of release 1.2 adds spares, so the databases of releases 1.0 and 1.1 are built from their own commit. To
see that this still works with the tools of this machine, a fresh clone of 7d7de8a (release 1.1) ran ``make final
eco-final grade-final grade-eco-final THREADS=8`` beside run full-7. All four databases reached the final stage.
Their cells and standard-cell area equal those of run full-6 on each, and the bases' setup and hold equal the
final-stage figures of release 1.1 in ``spares-1.rst``. The final-stage timing of the ECO revisions was not recorded
in release 1.1, so those two columns have nothing to compare with:

=============================== ============ ============ ============ ============
figure (final stage)            850 base     850 ECO      1 GHz base   1 GHz ECO
=============================== ============ ============ ============ ============
setup at SS, func               +116.8 ps    +110.4 ps    +7.4 ps      +7.4 ps
hold at FF, func                +8.4 ps      +8.7 ps      +9.7 ps      +9.7 ps
cells, standard-cell area       41,925,      41,984,      44,112,      44,167,
                                6,976 um2    6,981 um2    7,057 um2    7,062 um2
=============================== ============ ============ ============ ============

The rebuild stopped at the final stage: no GDS, views or sign-off run were made from it, and its databases were not
compared byte for byte with those of run full-6, which are gone.

Release runs
------------

``signoff run --release -j 7`` ran on all four configurations at commit 6e31180, the commit that lands this record,
on the build of run full-7 (the grade with ``-D build`` and ``-D base`` as ``make signoff`` gives them), two at a
time, from 13:20 to 15:14 UTC. Each compared its figures with the record of ``runs/signoff.csv`` and passed:

.. code-block:: text

   SIGNOFF PASS snoop_filter_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_slice_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS snoop_filter_slice_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed (21 of 21 on the two ECO configurations)

Their figures equal those of the table below. Commit 6e31180 is release 1.2.

Figures
-------

================================================ ============ ============ ============ ============
figure (sign-off unless named)                   850 base     850 ECO      1 GHz base   1 GHz ECO
================================================ ============ ============ ============ ============
setup at SS, func (period)                       +143.3 ps    +128.1 ps    +27.8 ps     +26.9 ps
                                                 (1,176 ps)   (1,176 ps)   (1,000 ps)   (1,000 ps)
hold at FF                                       +9.2 ps      +9.4 ps      +6.7 ps      +6.0 ps
clock skew, port skew                            62.1, 26.5   62.1, 26.4   54.2, 35.1   54.2, 35.1
clk insertion and skew, SS (own check)           289.8, 72.1  289.9, 72.1  288.3, 52.7  288.3, 52.7
clk insertion and skew, FF (own check)           180.4, 44.8  180.4, 44.8  179.3, 38.0  179.4, 38.0
scan chains, longest (own check)                 16, 666      16, 666      16, 667      16, 667
SLVT share (own check)                           2.6%         2.6%         6.5%         6.5%
synthesized cells                                32,126       32,231       32,250       32,824
routed cells, standard-cell area (um2)           43,463       43,463       43,466       43,466
                                                 7,124.4      7,124.4      7,085.0      7,085.0
wire length                                      611 mm       614 mm       603 mm       606 mm
router violations, DRC outside the stock rules   0, 0         0, 0         0, 0         0, 0
LVS items                                        7 of 7       7 of 7       7 of 7       7 of 7
static IR drop                                   0.81%        0.81%        0.87%        0.87%
power on the workload (in the macros)            52.2 mW      52.2 mW      61.0 mW      61.0 mW
                                                 (43.3)       (43.3)       (50.7)       (50.7)
lines, branches covered                          99.2, 98.0%  98.9, 97.7%  99.2, 98.0%  98.9, 97.7%
mutants caught, control mutants                  100, 100%    100, 100%    100, 100%    100, 100%
no-write, write throughput; latency              1000, 500; 9 1000, 500; 9 1000, 500; 9 1000, 500; 9
================================================ ============ ============ ============ ============

Power is in mW, on the bench's workload at the signed-off period. The own checks of all four passed, and each failed
on its bad input: scan shift through the 16 chains of each database, clock insertion and skew, SLVT share, the
floorplan check, the spare stage's missing register, the ECO's wiring check against its base, and with the 850 MHz
design the runs on the RTL, which the grades share (four-state runs of both RTLs, the trace comparisons and the credit
check). The wiring check found 0 differences on each ECO revision and named the moved net on its bad input.

Not run in this record: the antenna check (not applicable, since the kit's technology has no antenna rules), the
levels and rebuilt checks (no hardened sub-block and no committed view), and no [[fault]] is listed. The sign-off's
DRC deck ran on its own draw of windows. The own checks on the RTL run at 1.176 ns only.
