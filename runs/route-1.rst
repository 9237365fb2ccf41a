First routed layout
===================

The RTL of commit 2fa1418 (tracker depth 48) was taken through the clock tree,
routing, fill and GDS by the back-end scripts in an earlier state of those
committed in 61a6008, and the sign-off command was started on the result. The
run was stopped after two hours with its DRC deck still running, so it gave no
verdict. The checks that finished are below.

================================ ===============================================
figure                           value
================================ ===============================================
setup, func, SS                  +92.5 ps, TNS 0
hold, func, FF                   +4.2 ps, TNS 0
setup and hold, shift            +5,332.7 ps and +4.2 ps
clk insertion and skew, SS       300.3 ps and 74.5 ps (project's own check)
clk insertion and skew, FF       194.5 ps and 60.1 ps
router violations, antennas      0 and 0 (the router's own checks)
global-route overflow            9 tracks on 9 gcell edges
cells, standard-cell area        47,443 with repair and clock tree, 7,182 um2
utilization                      53.7%
SLVT share                       1.5%
power, IR drop                   51.4 mW (43.3 mW of it the macros), 0.59%
================================ ===============================================

Passed on this layout: lock, size, structure, design, equiv, placement, grid,
lvs, parasitics, slack (36 of 36), corners, macros, rtl, routing, exceptions,
clocks, constrained and sdc. Power, IR and gate simulation passed in a second
run with the current bench (`--only gatesim,power,ir`, 24 of 24 gate
simulations).

Failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 44 ports meet logic with no buffer or pad between:
           dma_wr_valid, m2s_birsp_valid, ring_in_flit[10], ring_in_flit[11], ...
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 55 crossings with no [[crossing]] entry

The crossings were then listed in the configuration, and the check passed 7 of
7 on the same layout. The bench, coverage, mutant and gate-simulation failures
of that run came from the bench of the time, which still assumed 32 tracker
entries. The port buffers are open: the placement stage puts no buffer on an
input port yet. DRC and antennas were not judged.
