Scan chains by clock-tree leaf
==============================

Run route-2 recorded that hold repair added about 11,000 delay cells, mostly on scan links. The layout of commit
1c249bb, rebuilt from an empty folder (49,405 cells, the same layout as run full-3), was counted by
``scripts/cell_census.tcl``, which follows each string of delay cells to the pins that it pads. 7,950 of its 11,627
delay cells padded scan inputs.

The cause was the order of the chains. They were stitched in location stripes at placement, before the clock tree
existed, so neighbours on a chain sat under different leaves and clock gates. A scan link has no logic, only the
clock-to-output of its launching flop (about 31 ps at FF), so a link between leaves fails hold as soon as the capture
leaf is clocked some 15 ps after the launching one. The links of the tree's database before any repair (``tree.odb``
of the clock-tree stage), timed in the shift mode at FF with placement parasitics, confirm it:

.. code-block:: text

   stitch order   links within a leaf   within a clock gate   across clock gates   failing hold
   by location    3,453                 794 (10 failing)      5,570 (1,229 failing)  1,239
   by leaf        9,144                 62 (none failing)     611 (42 failing)       42

   census: worst link   -33.0 ps  u_memory_queue.u_storage.entry[4].value[43] -> u_memory_queue.data_header[38]

No link within a leaf failed. ``flow/scan_order.tcl`` now stitches the chains again right after the tree is built and
before any repair. The core chains take whole leaves, in stripes by height matched to their ports as before, and each
chain runs leaf by leaf along the same serpentine path. Chain 15 keeps the ring flops, ordered by leaf. The chains hold
636 to 656 flops (chain 15: 107), and the scan shift simulation passes through all 16 on the final netlist. The buffers
that the old links had from placement (46) are removed.

The route stage also repairs the slew and load limits once more after the last hold repair: on the first layout with
the new order, two delay cells placed at the driver end of 130 um nets into a buffer macro broke the slew limit.

Figures
-------

Before is the layout of 1c249bb, with the sign-off figures of run full-3. After is the layout of 84b830e, built from an
empty folder with 4 threads, with ``signoff run --only slack,clocks,electrical,power,placement,goals``. That partial run
passed placement, electrical, slack, power and clocks. Its goals check failed only on the three bench figures, which
the partial run did not measure.

=========================================== ============ ============
figure                                      before       after
=========================================== ============ ============
delay cells, padding scan inputs            7,950        576
delay cells, padding flop data inputs       2,624        2,736
delay cells, through logic                  517          427
delay cells, padding macro inputs           300          272
delay cells, mixed and output ports         236          128
delay cells, total                          11,627       4,139
routed cells, taps and fill left out        49,405       41,925
standard-cell area                          7,418 um2    6,976 um2
hold at FF, func (sign-off)                 +3.9 ps      +7.5 ps
hold at FF, shift (sign-off)                +3.9 ps      +7.5 ps
setup at SS, func (sign-off)                +108.3 ps    +117.7 ps
clk skew at SS (sign-off)                   49.2 ps      49.3 ps
power (sign-off, workload)                  52.0 mW      52.0 mW
=========================================== ============ ============

The delay cells on flop data inputs pad the input registers of the host and DMA data ports, whose input delay of 0 is
counted from the mean clock arrival while many of those flops are clocked later. They follow from the port budgets
and were not changed. Power barely moves because the macros take 43.3 of the 52.0 mW, and the delay cells switch only
while the chains or the data inputs do.
