Trial netlist placed at 1176 ps
===============================

Commit 2fa1418 (tracker depth 48) was synthesized, swapped to scan flops after
the floorplan, placed timing-driven with its 16 scan chains stitched by
location, repaired and timed at the slow corner with placement parasitics.

============================ ===============
figure                       value
============================ ===============
worst setup slack            +137.3 ps
total negative slack         0
standard cells               35,535
standard-cell area           6,293 um2
macros                       10, 30,208 um2
utilization at the floorplan 52.0%
utilization after placement  52.5%
scan chains                  16, longest 636 flops
============================ ===============

The worst paths start at the data-port valid inputs, which arrive 640 ps into
the cycle (DMA) and pass through the port-ready logic of the write buffer:

.. code-block:: text

   Startpoint: dma_wr_valid (input port clocked by clk)
   Endpoint: u_ingress.dma_wr_ready$_DFF_P_
                         640.0  640.0 ^ input external delay
                                979.6   data arrival time
                                1116.9  data required time
                                137.3   slack (MET)

Before and after. The first synthesis of the complete RTL (a version before
commit 60ab4e2, tracker depth 32) missed 1176 ps by 110 ps in the synthesis
tool's own report, and its first placement met with +81.2 ps. The worst paths
then were the 32-bit event counters of the ring registers (an address decode
with about 80 loads ahead of a long carry chain), the port readies computed from
the write buffer's free vector, and the snoop state of the back-invalidate unit.
Between the two runs the core RTL was revised (completion and snoop timing, the
wake path, the candidate-compare copies of the tracker taken out), synthesis
moved to its high effort, and the tracker grew to 48 entries. The ring
registers were not changed.

============================== ========== ========= ===================================
run                            RTL        WNS (ps)  worst path
============================== ========== ========= ===================================
first placement, depth 32      before     +81.2     ring counter increment
                               60ab4e2
place-48, depth 48             2fa1418    +137.3    DMA valid to the port ready
placement of commit 61a6008    002a863    +123.6    ring counter increment
============================== ========== ========= ===================================

The accept loop of the tracker is not among the worst paths. The clock tree
is not built yet, so the figure rests on ideal clocks, and hold was not judged.
The floorplan check passed every item on this run.
