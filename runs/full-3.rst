Recorded sign-off run on the frozen RTL
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit ace2c63,
whose RTL is the frozen RTL of 73ec268 (writeback class and candidate hold), at
four threads and six sign-off jobs. Every stage was built from an empty build
folder. The own checks all passed, each also failing on its bad input: scan
shift through the 16 chains, the four-state runs, the trace comparison against
the frozen RTL (12 of 12 runs alike, and 12 of 12 different with BIRsp ready a
cycle late), the credit check, clock insertion and skew, SLVT share and the
floorplan check.

An earlier attempt from commit 582abde (full-2) was stopped once the sign-off's
design check failed with ``fail bench/runs: 16 runs (at most 12)``. The four
directed tests of the second review were then chained into existing runs, which
keeps twelve runs, in ace2c63.

.. code-block:: text

   SIGNOFF FAIL snoop_filter_slice (not signed off): 27 passed; failed: record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  record       0 of 1 items passed
   fail pending/*: nothing fails under the pending row snoop_filter_slice:record: remove the row
   note: 16 figures were written to runs/signoff.csv, not compared

The record check failed only because its pending row had become stale once the
run wrote runs/signoff.csv. The file and the removal of the row were committed
in 7405c7c. The clone was brought to that commit, whose flow inputs are those of
ace2c63, so that no stage was redone, and ``make signoff`` ran again on the same
build at eight sign-off jobs (full-3b). Every own check passed again, and the
sign-off passed:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS snoop_filter_slice: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults
   project checks: pass

================================ ===============================================
figure                           value
================================ ===============================================
setup, func, SS (sign-off)       +108.3 ps
hold, FF (sign-off)              +3.9 ps
clk insertion and skew, SS       299.6 ps and 49.2 ps (project's own check)
clk insertion and skew, FF       184.2 ps and 32.0 ps
DRC                              0 outside the stock rules (77,550 stock markers)
global-route overflow            5 gcell edges over the derated capacity, none short of tracks
router violations                0
die                              285.55 x 252.72 um (72,165 um2), aspect 1.130
cells, standard-cell area        49,405, 7,418 um2, utilization 54.3% (sign-off's count)
synthesized cells                32,126 (9,833 registers)
scan chains                      16, 107 to 649 flops
SLVT share                       3.1%
power, IR drop                   52.0 mW, 0.62%
coverage                         99.2% lines, 98.0% branches
mutants                          93.3% (all), 95.0% (control)
================================ ===============================================

Hold at the fast corner is the thinnest margin. The clock tree left 33 ps of
hold misses at FF before repair, and routing repair brought them to +6.1 ps in
the flow's own report and +3.9 ps in the sign-off's extraction.

Three mutants survived, all in the tracker: the release of entry 39 with the
decision's free term held at 0, one bit of the prefix chain of the free-entry
search held at 0, and the decide condition of entry 35 inverted in its recall
flag. Both runs left the same three. The testbench has no test yet that reaches
them, and they are listed in signoff/pending.
