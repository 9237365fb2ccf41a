Closure of the 1 GHz grade
==========================

The grade is the frozen RTL of 73ec268 synthesized, placed and routed against ``constraints/func_1ghz.sdc`` (clk at
1,000 ps, port budgets unchanged), in ``build/1ghz`` by ``make grade-TARGET``. Every run below was built from an empty
grade folder at eight threads, synthesis to the final database, and judged by the final stage's extracted timing
(``flow/finish.tcl``) unless it says otherwise. The run record of 850 MHz (run full-4) predicted four classes of
path below zero at 1,000 ps, by its slack minus 176 ps.

Baseline, run 1ghz-1
--------------------

Commit 5a76599 builds the grade with the floorplan, flow and settings of 1.0. Synthesis at 1,000 ps gave 32,260
cells (32,136 at 850 MHz) with the same 9,833 registers, and placement met the clock with +31.5 ps on placement
wires. The routed layout missed by 16.0 ps on a single endpoint:

.. code-block:: text

   dma_wr_valid (input)   u_write_buffer.u_dma_input_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)   -16.0
   s2m_bisnp_ready (input) u_back_invalidate.s2m_bisnp_addr[18]$_DFFE_PP_/D                  20.3
   dma_wr_valid (input)   u_write_buffer.operation_line[2]$_DFF_P_/D                          22.8
   m2s_rwd_writeback (input) u_write_buffer.free_lines[51]$_DFFE_PP_/D                        25.0

   clock network delay (propagated)   289.7   launch, the mean arrival that the budget counts from
   input external delay               640.0
   dma_wr_valid -> INV -> INV -> AND2 -> OR2 -> ENA, all SLVT   119.9
   clock network delay (propagated)   124.1   capture, at the clock pin of the gate
   library setup time                  55.5

The four predicted classes came out better than predicted, because synthesis and repair at 1,000 ps used SLVT on the
port cones (4.9% of the synthesized cells, against 3.5% at 850 MHz). The accept loop kept +68.1 ps, and the reset synchronizer to
the ring counters and ``m2s_rwd_valid`` to the free lines were not among the ten worst paths. Only the DMA valid, with
325 ps inside the block, failed, and only at the gate of the DMA input data register. That gate drives 518 flops
along the west edge through a subtree of three levels, so the tree clocks it 165 ps ahead of the flops, and its
enable loses those 165 ps of the DMA budget.

Useful skew for late gates, runs 1ghz-2 to 1ghz-4
-------------------------------------------------

``flow/gate_skew.tcl`` gives a clock gate whose enable misses setup the SLVT flavour of its cell and, if that is not
enough, one BUFx2 ahead of its clock pin, which clocks the gate and its flops about 30 ps later. The SLVT cell alone
was worth 9.4 ps on the baseline gate.

Run 1ghz-2 (4d34532) applied it on the bare tree, before any repair. 62 gates missed there, most of them tracker and
memory-queue entries that repair would have met, and 61 were delayed. Setup went to +23.4 ps (+27.5 ps in a partial
sign-off run on slack and electrical), hold at FF stayed +8.4 ps and skew rose from 39.6 to 58.0 ps. The run showed
a second fault: the pin placer places pins after the netlist, and the grade's netlist differs from 1.0's, so 1,891
of 1,993 pins had moved. The grade must keep the pins of 1.0, so the run was set aside.

``flow/floorplan.tcl`` now copies every signal pin of the 850 MHz floorplan of the same build. Run 1ghz-3 placed them
with the pin command, with the skew still on the bare tree. With the 1.0 pins 68 gates were delayed, and their flops
pulled the mean arrival later, away from the write buffer's allocation flops, which the tree clocks 45 to 48 ps
ahead of the mean. ``dma_wr_valid`` to ``u_write_buffer.operation_line[0]`` missed by 5.5 ps, and hold at FF fell to
+5.4 ps. Run 1ghz-4 moved the skew behind the first setup repair of the clock-tree stage, so that only gates that
repair leaves late are delayed: four gates, the DMA input data gate and the three entries of the DMA header queue.
Setup came to +10.2 ps. The pin command had rounded the centre of 813 pins with an odd width by 1 nm, which the
frozen check would count as a moved pin.

Run 1ghz-5
----------

Commit 158acb3 writes each copied pin shape into the database as the 850 MHz floorplan has it, and all 1,993 pins
match the 1.0 base. The pin counts of this record are those of the DEF, which lists the block's 1,991 signal pins and
the two supply pins ``VDD`` and ``VSS``. The same four gates are delayed by 36 to 41 ps at the estimate of the clock-tree stage.

========================================= ========== ========== ========== ========== ==========
figure                                    1ghz-1     1ghz-2     1ghz-3     1ghz-4     1ghz-5
========================================= ========== ========== ========== ========== ==========
pins as 1.0                               102        102        1,180      1,180      1,993
gates delayed                             0          61         68         4          4
setup at SS, func (final stage)           -16.0 ps   +23.4 ps   -5.5 ps    +10.2 ps   +7.4 ps
hold at FF, func and shift                +8.4 ps    +8.4 ps    +5.4 ps    +7.3 ps    +9.7 ps
accept loop at SS                         +68.1 ps   +84.4 ps   +45.0 ps   +41.7 ps   +52.1 ps
routed cells, taps and fill left out      43,812     43,432     42,385     43,025     44,112
standard-cell area                        7,087 um2  7,079 um2  6,996 um2  7,022 um2  7,057 um2
global-route overflow, gcell edges        10         n/a        n/a        n/a        6
========================================= ========== ========== ========== ========== ==========

The overflow of runs 1ghz-2 to 1ghz-4 was not kept. No run had an edge short of tracks, and every run routed with no
router violation. On the layout of 1ghz-5 the classes of the 1.0 record stand as follows at SS:

============================================================= ================ ===========
path class                                                    predicted        1ghz-5
============================================================= ================ ===========
core reset synchronizer to the ring-register counters         -59 ps           +78.0 ps
``dma_wr_valid`` to the write buffer's allocation             -57 ps           +7.4 ps
``m2s_rwd_valid`` to the write buffer (its input data gate)   -53 ps           +47.1 ps
the accept loop                                               -1 ps            +52.1 ps
the ECO reserve term from its registered inputs               +66 ps           +185.8 ps
============================================================= ================ ===========

The SLVT share of the final netlist is 6.7% (2,965 of 44,112 cells), the clock tree reaches its sinks within 300.8 ps
with 56.8 ps of skew at SS (184.0 and 31.3 ps at FF), and the floorplan, scan shift and both clock checks pass with
their bad inputs failing. Hold repair took 5,856 delay cells, against 4,139 in 1.0, mostly on the data-port input
registers (4,517 pad flop data inputs). The grade's ECO on this layout added 62 cells and kept +7.4 ps and +9.7 ps.

What was not tried: a region for the write buffer's allocation logic nearer the west edge. The allocator sits in the
north band beside the host write data, about 150 um of wire from ``dma_wr_valid``, and is the tightest class left.
