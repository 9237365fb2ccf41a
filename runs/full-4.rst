Recorded sign-off of both revisions
===================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit a50f477 at eight threads and twelve sign-off
jobs, from an empty build folder. It built the base revision to GDS and its views, then the ECO revision on the base's
final database of the same run, ran the own checks of each, and ran the sign-off on both configurations, one after the
other. The base passed. The ECO's sign-off stopped at once, because the target had not built the ECO revision's design
description (``build/eco/design.json``), which only the ECO's own checks had made in earlier builds. Commit 092af0d
makes the target build it. The clone was brought to that commit, which changes no input of any stage, the description
was built, and the ECO's sign-off ran again with ``--record`` on the same build, as the target runs it. The lock was not
compared in the base's run, because the clone had no copy of the locked files beside it at first. It was compared in
the ECO's run.

.. code-block:: text

   SIGNOFF PASS snoop_filter_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS snoop_filter_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   PASS  frozen       6 of 6 items passed
   PASS  goals        6 of 6 items passed

The own checks all passed, and each failed on its bad input: scan shift through the 16 chains of each revision, the
four-state runs (of the ECO RTL too), the trace comparisons (``trace-compare.rst``), the credit check, clock insertion
and skew, SLVT share and the floorplan check.

=============================================== ================== ==================
figure                                          base               ECO
=============================================== ================== ==================
setup at SS, func                               +117.7 ps          +111.5 ps
hold at FF, func and shift                      +7.5 ps            +7.5 ps
clk insertion and skew at SS (own check)        299.6 and 49.1 ps  299.6 and 49.1 ps
clk insertion and skew at FF (own check)        183.6 and 32.1 ps  183.6 and 32.1 ps
DRC                                             0 outside stock    0 outside stock
LVS                                             7 of 7             7 of 7
router violations                               0                  0
die                                             72,165 um2         72,165 um2
routed cells, standard-cell area                41,925, 6,976 um2  41,984, 6,981 um2
synthesized cells (sign-off's count)            32,126             32,231
cells added, moved, resized, removed            n/a                66, 0, 0, 7
scan chains                                     16, 107 to 656     16, 107 to 657
SLVT share (own check)                          2.3%               2.4%
power, IR drop                                  52.0 mW, 0.70%     52.0 mW, 0.70%
coverage, lines and branches                    99.2%, 98.0%       98.9%, 97.7%
mutants caught, all and control                 100%, 100%         100%, 100%
bench: no-write, write, latency                 1000, 500, 9       1000, 500, 9
=============================================== ================== ==================

The routed cells of the base by kind, from ``scripts/cell_census.tcl`` in the final stage: logic 22,042, scan flops
9,833, clock gates 116, clock-tree buffers 844, hold delay cells 4,139, port buffers 1,067, scan-enable tree 363,
and buffers and inverters of timing and slew repair 3,521.

Hold at the fast corner was the thinnest margin in run full-3 (+3.9 ps). Stitching the chains again by clock-tree
leaf (``scan-order.rst``) took it to +7.5 ps in both modes and the delay cells from 11,627 to 4,139. The ECO kept it, and its own
record is ``eco-1.rst``.

The accept loop of the specification (section Accept rules and the one-cycle loop) has 175.1 ps of slack at SS on the
base, on a path from the candidate's line address through the compare of entry 42 to that entry's clock-gate enable.
The specification estimated 16 gate levels, or about 710 ps of the 1,176 ps period, which would leave about 466 ps, and
kept two levels of spare for the ECO's reserve term. The paths from the registered terms that the reserve term joins
had 279.0 ps of slack on the base, 189 ps after three levels at 30 ps. On the ECO revision the loop keeps 174.9 ps and
those paths 242.5 ps.

The ten worst setup paths at SS and hold paths at FF of each mode are in ``build/final/reports/worst_paths_func.rpt``
and ``worst_paths_shift.rpt`` of the run, from the final stage's own extraction (within 1 ps of the sign-off's figures
here). The worst setup paths of clk at SS (func), by slack in ps, startpoint and endpoint:

.. code-block:: text

     116.8  u_core_reset_sync.second_stage_n/QN -> u_ring_node.u_registers.g_counter[0].count[31]/D
     118.8  dma_wr_valid -> u_write_buffer.operation_line[1]/D
     119.4  dma_wr_valid -> u_write_buffer.operation_line[5]/D
     121.7  dma_wr_valid -> u_write_buffer.operation_line[2]/D
     122.7  m2s_rwd_valid -> u_write_buffer.free_lines[9]/D
     122.8  dma_wr_valid -> u_write_buffer.operation_line[0]/D
     123.8  u_core_reset_sync.second_stage_n/QN -> u_ring_node.u_registers.g_counter[9].count[31]/D
     124.2  m2s_rwd_valid -> u_write_buffer.free_lines[53]/D
     125.0  dma_wr_valid -> u_ingress.m2s_rwd_writeback_ready/D
     125.4  dma_wr_valid -> u_ingress.m2s_rwd_ready/D

The worst hold paths at FF (func), over both clocks:

.. code-block:: text

       8.4  dma_wr_data[52] -> u_write_buffer.dma_input_data[52]/D
       8.4  m2s_rwd_data[441] -> u_write_buffer.rwd_input_data[441]/D
       9.4  ring_in_flit[6] -> u_ring_node.ring_out_flit[6]/D
       9.5  ring_in_flit[30] -> u_ring_node.ring_out_flit[30]/D
       9.5  ring_in_flit[38] -> u_ring_node.ring_out_flit[38]/D
       9.7  ring_in_flit[36] -> u_ring_node.ring_out_flit[36]/D
       9.8  ring_in_flit[5] -> u_ring_node.ring_out_flit[5]/D
       9.8  ring_in_flit[37] -> u_ring_node.ring_out_flit[37]/D
       9.9  ring_in_flit[31] -> u_ring_node.ring_out_flit[31]/D
      10.1  ring_in_flit[13] -> u_ring_node.ring_out_flit[13]/D

Not run in this record: the antenna check (not applicable, since the kit's technology has no antenna rules), the
levels and rebuilt checks (no hardened sub-block and no committed view), and no [[fault]] is listed.

Release runs
------------

The clone was then brought to commit 0996eee, which adds the recorded figures, and ``signoff run --release`` ran on
the same build for each configuration, one after the other, at twelve jobs. A release run takes every check and
compares the figures with the record.

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS snoop_filter_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed
   SIGNOFF PASS snoop_filter_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
