Port traces against the frozen RTL
==================================

Run full-4 (commit a50f477) compared the port traces of every bench run with those of the frozen RTL of 73ec268, edge
by edge on each clock. ``make trace-compare`` runs the base bench on both RTLs, and ``make eco-trace-compare`` runs the
ECO revision's bench on the frozen RTL and on the patched copy, where a run may differ only from its first refusal by
the reserve. Each has a bad input that fails all twelve runs (BIRsp ready one cycle late), in the same run.

Base revision
-------------

.. code-block:: text

   test=workload,rotation: 22667 clk and 5331 ring_clk edges alike
   test=consecutive_writes,latency: 6366 clk and 1497 ring_clk edges alike
   test=snoop,occupancy: 25346 clk and 5961 ring_clk edges alike
   test=next_step,wake_hold,lost_write: 11689 clk and 2749 ring_clk edges alike
   test=errors,rearm: 17927 clk and 4216 ring_clk edges alike
   test=backpressure: 5605 clk and 1318 ring_clk edges alike
   test=fill: 24143 clk and 5678 ring_clk edges alike
   test=core_reset: 16842 clk and 3961 ring_clk edges alike
   test=ring: 8526 clk and 2005 ring_clk edges alike
   test=random,seed=1: 12842 clk and 3020 ring_clk edges alike
   test=random,seed=2: 13016 clk and 3061 ring_clk edges alike
   test=random,seed=3: 12850 clk and 3022 ring_clk edges alike

All twelve runs are alike.

ECO revision
------------

.. code-block:: text

   test=workload,rotation: 22667 clk and 5331 ring_clk edges alike
   test=consecutive_writes,latency,reserve_edges: first difference at clk edge 8839: mc_req_addr is 0000028f9a frozen, 0000028f9b now, after the first reserve_refusal at clk edge 8833
   test=snoop,occupancy,reserve_next_step: first difference at clk edge 21037: mc_req_addr is 0000802796 frozen, 00007e5f9b now, after the first reserve_refusal at clk edge 21031
   test=next_step,wake_hold,lost_write: 11689 clk and 2749 ring_clk edges alike
   test=errors,rearm,reserve_sticky: first difference at clk edge 20353: mc_req_addr is 000002df9b frozen, 000002d7d4 now, after the first reserve_refusal at clk edge 20347
   test=backpressure,reserve_resets: first difference at clk edge 4471: dma_wr_ready is 1 frozen, 0 now, after the first reserve_refusal at clk edge 4470
   test=fill: first difference at clk edge 3136: m2s_req_ready is 1 frozen, 0 now, after the first reserve_refusal at clk edge 3122
   test=core_reset: 16842 clk and 3961 ring_clk edges alike
   test=ring: 8526 clk and 2005 ring_clk edges alike
   test=random,seed=1: first difference at clk edge 9362: mc_req_addr is 00008027ce frozen, 00007e5fd4 now, after the first reserve_refusal at clk edge 9356
   test=random,seed=2: first difference at clk edge 9600: mc_req_addr is 00008027cf frozen, 00007e5fd4 now, after the first reserve_refusal at clk edge 9594
   test=random,seed=3: first difference at clk edge 9418: mc_req_addr is 00008027cf frozen, 00007e5fd4 now, after the first reserve_refusal at clk edge 9412
   4 of 12 runs alike, 8 differ only after the first reserve_refusal

The ring-clock part of each differing line is left out here. The four runs in which the reserve never refuses a
candidate are alike. In the other eight the first difference comes a few cycles after the first refusal, where the
refused request or the one behind it reaches a port later than on the frozen RTL. The ring side of those runs differs
later still, where the tests read registers that the reserve changed.
