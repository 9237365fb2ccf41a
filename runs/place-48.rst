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

The accept loop of the tracker is not among the worst paths. The clock tree
is not built yet, so the figure rests on ideal clocks, and hold was not judged.
The floorplan check passed every item on this run.
