Clock gating, checked on the six final netlists
================================================

This run is the first of the own check of clock gating (specification, section Clocks) of commit d53d521.

Build
-----

The six databases were built again in an empty build folder at ``THREADS=8`` from commit 878c988, whose layout stages
and their inputs commit d53d521 leaves as they were. The 850 MHz floorplan came first, then the two grades side by
side, each to its fixed revision's final database, in 8 minutes (06:17 to 06:25 UTC). The 850 MHz make was started a
second time at 06:19: its first start, beside the grade's, stopped on the synthesis stamp that both rewrote, which
``make signoff`` avoids by building the 850 MHz base before the grade. The base and ECO revisions of both grades
matched the release 1.2 digests (``digest-check``), and ``digest-case`` stopped the fix's stage on its start with one
cell moved.

Every own check of the six databases was then run with the check in place, from the work tree of d53d521, as
``make signoff`` runs them, one grade beside the other. The project checks of the base, the ECO revision and the
fixed revision, ``digest-check`` and ``digest-case`` all exited 0:

.. code-block:: text

   850 MHz: project-checks 330 s, eco-project-checks 234 s, eco-fix-project-checks 260 s, digest-check 14 s,
            digest-case 13 s
   1 GHz:   project-checks 307 s, eco-project-checks 212 s, eco-fix-project-checks 204 s, digest-check 15 s

The list
--------

``make clock-gating-list`` wrote ``scripts/clock_gating.list`` from the 850 MHz synthesized netlist of the frozen RTL:
100 register groups of 7,829 flops, clocked through 116 gates. The other 2,004 of the netlist's 9,833 flops are not
gated. The groups are the tracker entries' payload, the header queues' entries, the completion and memory-queue
storage, the data registers of the tag pipeline, the way checks, the tracker's lookup register, the memory queue and
the write buffer's inputs, and the ring's ten event counters. The write step fails on a group gated in part, and none
was. The 1 GHz synthesized netlist passes the check against the same list (7,829 of 7,829 flops, 116 gates).

Results
-------

The 850 MHz base's check had passed by hand just before, so its project checks found the stamp and skipped it; it
was made again with its stamp removed afterwards (``make check-clock-gating check-clock-gating-case``). It first wrote
the list again and found it equal to the committed one. Each final netlist then gave:

.. code-block:: text

   pass clock_gating_list: scripts/clock_gating.list is the list of build/synth/snoop_filter_slice.synth.v
   info clock_gating: build/final/snoop_filter_slice.v: 9878 flops, 7829 clocked through 116 gates, 116 ICG cells
   info clock_gating: build/eco/final/snoop_filter_slice.v: 9878 flops, 7829 clocked through 116 gates, 116 ICG cells
   info clock_gating: build/eco_fix/final/snoop_filter_slice.v: 9878 flops, 7829 clocked through 116 gates, 116 ICG cells
   info clock_gating: build/1ghz/final/snoop_filter_slice.v: 9879 flops, 7829 clocked through 116 gates, 116 ICG cells
   info clock_gating: build/1ghz/eco/final/snoop_filter_slice.v: 9879 flops, 7829 clocked through 116 gates, 116 ICG cells
   info clock_gating: build/1ghz/eco_fix/final/snoop_filter_slice.v: 9879 flops, 7829 clocked through 116 gates, 116 ICG cells
   pass gated_flops: 7829 of 7829 listed flops in 100 groups clocked through ICG cells     (each of the six)
   pass clock_gates: 116 gates clock flops, at least 116                                   (each of the six)

The extra 45 and 46 flops of the final netlists are the spare flops, which no group holds. After the clock tree, the
gated flops reach their gates through the tree's buffers, and the check follows them there.

The bad input
-------------

``make check-clock-gating-case`` bypasses tracker entry 0's gate (its output's loads moved onto its clock net) and ties
the enable of the DMA input register's gate to the netlist's first tie-high cell. In both grades the check failed on
exactly the seven groups of those two gates, on the flop count and on the gate count (850 MHz shown):

.. code-block:: text

   bypassed: u_tracker.entry[0].u_entry.u_clock_gate.u_cell, 1 pins moved from _10733_ to clknet_leaf_5_clk
   tied: the enable of u_write_buffer.u_dma_input_gate.u_cell to spare_channel0_4_tie_high of spare_channel0_4_1
   fail gated_group: u_tracker.entry[*].u_entry.address[*]: 1786 of 1824 flops gated, 1824 listed
   fail gated_group: u_tracker.entry[*].u_entry.host[*]: 94 of 96 flops gated, 96 listed
   fail gated_group: u_tracker.entry[*].u_entry.kind[*]: 141 of 144 flops gated, 144 listed
   fail gated_group: u_tracker.entry[*].u_entry.line[*]: 282 of 288 flops gated, 288 listed
   fail gated_group: u_tracker.entry[*].u_entry.tag[*]: 752 of 768 flops gated, 768 listed
   fail gated_group: u_write_buffer.dma_input_data[*]: 0 of 512 flops gated, 512 listed
   fail gated_group: u_write_buffer.dma_input_line[*]: 0 of 6 flops gated, 6 listed
   fail gated_flops: 7246 of 7829 listed flops in 100 groups clocked through ICG cells
   fail clock_gates: 114 gates clock flops, at least 116

On the placed netlist, as CI runs it (``make ci-clock-gating`` in this build), the bypass moved the 65 flops of
entry 0 onto ``clk``, and the check failed in the same way.

CI
--

``.ci/run`` on a fresh clone of d53d521 with an empty home folder passed 13 of 13 in 939 s (15 min 39 s), from 06:56
UTC, with nothing else running on the machine but checks of a few seconds each. The clock-gating step took 17 s; the
fixed revision's lane, with its mutants, was the longest at 939 s.

Two changes of the RTL
----------------------

The failing case of the issue was made twice in a scratch copy of the sources, synthesized, and checked with the
committed list. Neither copy is kept.

- The ``clock_gate`` wrapper's enable tied to 1: synthesis removed all 116 gates. The check failed on all 100 groups,
  0 of 7,829 flops gated, and on 0 gates.
- The DMA input register written on ``clk`` under its handshake, without the wrapper: synthesis kept 115 gates. The
  check failed on ``u_write_buffer.dma_input_data[*]`` and ``u_write_buffer.dma_input_line[*]``, 7,311 of 7,829 flops
  gated, and on 115 gates.

What the check does not see
---------------------------

- A gate's enable driven by logic that is always 1 without a tie cell passes, and so does a gate whose test enable is
  not ``scan_en``. A gate that stays shut in shift is left to the scan shift check, which shifts every chain through
  the gated flops with ``scan_en`` at 1 and the resets released. On a copy of the 850 MHz final netlist with the test
  enable of the DMA input register's gate moved to a tie-low net, ``make scan-shift`` failed on 8 of the 16 chains,
  2,178 bits wrong (``SCAN SHIFT FAIL``), where the netlist itself passes. The copy is not
  kept.
- A register group added after the freeze is not held to a gate, because the list is that of the frozen RTL. The
  registers that the ECO and fixed revisions take from the spare flops are on ungated leaves, as their stages
  intend.
- The synthesized netlists of the ECO and fixed revisions were not checked; their layouts are bound to spares of the
  base, and their final netlists were.
