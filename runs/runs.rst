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
=========== ======= ============ ========= ======= ===== ======== ===== =======================

Records
-------

* :doc:`synth-depth` chose the tracker depth.
* :doc:`place-48` is the trial netlist placed at the specification's clock.
