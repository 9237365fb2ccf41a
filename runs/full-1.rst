Full sign-off run from a clean checkout
=======================================

``make signoff`` ran on a fresh clone of commit c53a977, with its build folder
empty, at four threads and four sign-off jobs. It built every stage from
synthesis to GDS and the hand-off views, ran the project's own checks, and then
the whole sign-off. The own checks all passed, each also failing on its bad
input, and the sign-off left only the run record open.

.. code-block:: text

   SIGNOFF OPEN snoop_filter_slice (not signed off): 27 passed; open: record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults
   OPEN  record       0 of 1 items passed
   error run: runs/signoff.csv has no row for snoop_filter_slice

The run was not recorded, because the RTL was about to change (writeback class,
candidate hold; Snoop-filter slice design review, R15 and R16). It shows that
the crossing and electrical failures of route-2 are mended in a full run.

================================ ===============================================
figure                           value
================================ ===============================================
setup, func, SS (sign-off)       +93.9 ps
hold, FF (sign-off)              +8.6 ps
clk insertion and skew, SS       279.5 ps and 44.4 ps (project's own check)
clk insertion and skew, FF       181.5 ps and 40.2 ps
DRC                              0 outside the stock rules (73,151 stock markers)
global-route overflow            9 gcell edges over the derated capacity, none short of tracks
router violations                0
die                              286.85 x 250.56 um (71,873 um2), aspect 1.145
cells, standard-cell area        49,412, 7,345 um2, utilization 54.5% (sign-off's count)
synthesized cells                31,507 (9,637 registers)
SLVT share                       3.4%
power, IR drop                   51.9 mW, 0.59%
coverage                         99.2% lines, 98.0% branches
mutants                          96.7% (all), 95.0% (control)
================================ ===============================================

Two mutants survived, both noted by the mutant check. One inverts a reset
constant of a pending-snoop bit of entry 3 (rtl/back_invalidate.v), and one
holds the host-write term of the exemption count at 1 (rtl/tracker.v). The
second term was replaced by the writeback class; the first is listed as open in
signoff/pending until the testbench catches it.
