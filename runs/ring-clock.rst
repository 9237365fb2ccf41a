Ring clock of the testbench
===========================

Runs full-5 left the 1 GHz grade open on one bench run. At 1.000 ns the re-arm sweep (``test=errors,rearm``, and
``test=errors,rearm,reserve_sticky`` in the ECO bench) stopped at its watchdog after 200,000 cycles. The bench drove
``ring_clk`` at exactly 5.000 ns, five core periods, so every ring edge fell 0.731 ns after a ``clk`` edge. The sweep
waited for a launch edge 0.10 to 0.19 ns after a ``clk`` edge, fitted to the four phases that occur at 1.176 ns, and
that window never opened. Every other ring crossing of the bench was also exercised at that one phase at 1.000 ns.

Change
------

Commit aec24ec sets the bench's ring period to 5.036 ns. Its edges drift by 36 ps a ring cycle against 1.000 ns and
by 332 ps against 1.176 ns, and never meet a core edge exactly (section Testbench clocks of the specification). The
re-arm sweep works out its launch window from the two periods at run time, bounds its search for a launch edge to 40
ring cycles and ends with a named failure when none is found. Every check of the sweep and its offsets are as
before. ``eco/tests.patch`` changes only in the line numbers of its hunks.

Bench runs
----------

``signoff run --only bench`` ran on each of the four configurations at commit aec24ec, with the RTL as frozen and the
ECO patches applied for the ECO configurations. All twelve runs passed in each, at the period of its design
description. No run that uses the ring failed at the new phases, so there is no finding to list.

.. code-block:: text

   snoop_filter_slice         PASS  bench        16 of 16 items passed, 195 s
   snoop_filter_slice_eco     PASS  bench        16 of 16 items passed, 250 s
   snoop_filter_slice_1ghz    bench 16 of 17 items passed: fail pending/run/test=errors,rearm: nothing fails
                              under the pending row
   snoop_filter_slice_1ghz_eco  bench 16 of 17 items passed: fail pending/run/test=errors,rearm,reserve_sticky:
                              nothing fails under the pending row

The two grade configurations failed only on their open-item rows, under which nothing failed any more. Commit 874c5cf
removes those rows. The sweep of the grade's base:

.. code-block:: text

   run errors,rearm, clock period 1.000 ns
   rearm: launch window 0.321 to 0.643 ns after a clk edge
   rearm step 6: reads -2 core cycles after the ring launch, lookups '{'h1, 'h0, 'h0, 'h0, 'h0}, ERR_INJECT 00000083, new mask at 5
   rearm step 7: reads -1 core cycles after the ring launch, lookups '{'h1, 'h0, 'h0, 'h0, 'h2}, ERR_INJECT 00000006, new mask at 4
   rearm step 8: reads 0 core cycles after the ring launch, lookups '{'h1, 'h0, 'h0, 'h2, 'h0}, ERR_INJECT 0000000c, new mask at 3
   rearm step 9: reads 1 core cycles after the ring launch, lookups '{'h1, 'h0, 'h2, 'h0, 'h0}, ERR_INJECT 00000018, new mask at 2
   rearm step 10: reads 2 core cycles after the ring launch, lookups '{'h1, 'h0, 'h2, 'h0, 'h0}, ERR_INJECT 00000030, new mask at 2
   rearm step 11: reads 3 core cycles after the ring launch, lookups '{'h2, 'h0, 'h0, 'h0, 'h0}, ERR_INJECT 00000060, new mask at 0
   rearm step 12: reads 4 core cycles after the ring launch, lookups '{'h2, 'h0, 'h0, 'h0, 'h0}, ERR_INJECT 00000003, new mask at 0
   rearm: 13 steps, ring write in the cycle of the taken injection at offset 2, seen 1 times

================================== ===================== =====================
figure                             1.176 ns              1.000 ns
================================== ===================== =====================
launch window after a ``clk`` edge 0.281 to 0.563 ns     0.321 to 0.643 ns
steps of the sweep                 12 (offsets -8 to 3)  13 (offsets -8 to 4)
offset with the ring write in the  1                     2
cycle of the taken injection
run length                         14,887 cycles         17,144 cycles
================================== ===================== =====================

At 1.176 ns the sweep gives the same twelve outcomes, offset for offset, as in run full-5, and the run is shorter
(14,887 cycles against 17,927), since a launch edge is found sooner. At 1.000 ns the ring write
lands one core cycle later after its launch, since a ring cycle spans five core cycles, and the sweep runs one step
further to its two steps at read 0.

Bad input
---------

The search for a launch edge was made to fail once. In a copy of the project the ring period was set back to 5.000 ns
and the grade's bench was run (``--only bench``). The re-arm run failed at its first step with the named failure, not
at the watchdog. The period was then restored, and no commit holds the copy.

.. code-block:: text

   run errors,rearm, clock period 1.000 ns
   rearm: launch window 0.333 to 0.667 ns after a clk edge
   ERROR at 11168000 cycle 11168: rearm step 0: no ring edge in the launch window 0.333 to 0.667 ns within 40 ring cycles
   BENCH FAIL 1 errors in run errors,rearm

Not run here: gate-level runs, coverage and mutants of the grade. They are part of run full-6.
