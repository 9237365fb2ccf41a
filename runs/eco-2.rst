Metal-only ECO revision
=======================

From release 1.2 the ECO revision of each grade is its base with the reserve change bound to spare cells and routed
in metal and via layers alone (Snoop-filter slice specification, section Spare cells and the metal-only ECO).
``make eco`` applies ``eco/rtl.patch`` and ``eco/tests.patch`` to a copy, synthesizes the patched RTL as before and
maps it a second time onto the spare kinds, binds the change to spares of the base's final database, routes the nets
whose pins changed with every other net held, and checks the wiring against the base. The figures below are from run
full-7 (commit 6eab919, whose flow is that of b8c7bca).

The stage
---------

.. code-block:: text

   eco: new register u_ring_node.u_registers.sticky[4] on spare_ring_139, 4.0 um from u_ring_node.u_registers.sticky[3]
   eco: new register u_tracker.ev_dma_reserve_refuse on spare_reserve_48, 19.1 um from u_tracker.ev_accept
   eco: next state of u_ring_node.core_response_data[4] copied
   eco: reserve gate on u_tracker.free_available, 1 loads moved
   eco: 90 cells to bind to spares, 9 gates of the base used again
   eco: 3 inputs taken from existing buffers and inverters
   eco: 33 far loads, 14 fed through a spare buffer beside the driver
   eco: 163 nets whose pins changed
   eco_route: 163 nets to route
   eco_route: 162 nets routed, 0 violations, 1313 keep-out markers of held nets
   wiring: 45049 nets held, 163 changed nets, 0 differ, 0 unrouted, 190500 cells, 0 differ

These are the lines of the 850 MHz ECO. The 163rd changed net is the output of the old cone of
``core_response_data[4]``, which has no load left and so needs no wire. The keep-out markers are the router's flags
of held wires of clock nets against blockages that stand for their non-default spacing, which the scratch layout
adds because a special net has no such rule. They touch no changed net.

Spares taken
------------

========== ============ ============ =======================================================================
kind       850 MHz ECO  1 GHz ECO    use
========== ============ ============ =======================================================================
NAND2x1    28           31           read-back of ``STICKY[4]``, event register's next state
NOR2x1     17           22           the same, and the reserve term
INVx1      10           8
INVx2      4            3            the accept term's load
AOI21x1    8            6            the reserve term (two) and the read-back
OAI21x1    7            5
OAI22x1    5            7
NOR3x1     4            3
NAND3x1    3            1            the reserve term
BUFx2      18           18           far loads fed beside their driver, and buffers of the mapping
SDFHx1     2            2            ``STICKY[4]`` and the event register
total      106          106
========== ============ ============ =======================================================================

Each gate was bound to the nearest free spare of its kind to its aim (Manhattan distance): 18.2 um on average and
47.8 um at most at 850 MHz, 21.4 um and 93.4 um at 1 GHz (``reports/spares.rpt`` of the stage). ``STICKY[4]`` lies
4.0 and 4.4 um from ``STICKY[3]``. The event register is the nearest spare flop of the reserve cluster to
``ev_accept``, 19.1 um away at 850 MHz and 93.4 um at 1 GHz, where the placer put ``ev_accept`` near the ring
registers. Both are sinks of ungated leaves of the base's tree, balanced when that tree was built, so the distance
moves no clock arrival. The 1 GHz ECO took 160 changed nets, all routed with 0 violations, and its wiring check also
found 0 differences.

Of 33 far loads at 850 MHz, 14 are fed through a spare buffer within 20 um of their driver. The other 19 have no spare
buffer within 20 um of their driver and are connected directly. All but one lie 20 to 30 um from it. The one is a
port buffer's output net (``port_net_1060``), whose new load lies 97.5 um away, with the nearest spare buffer 26.4 um
from the driver. At 1 GHz, 12 of 30 far loads are fed through a spare buffer.

Timing
------

The stage's own extraction of the spliced layout, and the final stage's:

=============================================== ============ ============ ============ ============
figure                                          850 base     850 ECO      1 GHz base   1 GHz ECO
=============================================== ============ ============ ============ ============
setup at SS, func (final stage)                 +133.0 ps    +121.9 ps    +25.9 ps     +25.9 ps
setup at SS, func (ECO stage, from DEF)         n/a          +121.9 ps    n/a          +16.7 ps
hold at FF, func (final stage)                  +9.6 ps      +9.6 ps      +7.6 ps      +7.7 ps
accept loop at SS                               +178.1 ps    +177.9 ps    +64.5 ps     +62.2 ps
loop from the registered terms (reserve term)   +277.6 ps    +236.9 ps    +145.7 ps    +116.9 ps
worst setup through a spare taken               n/a          +236.9 ps    n/a          +124.9 ps
worst hold through a spare taken                n/a          +31.2 ps     n/a          +36.4 ps
nets whose pins changed, nets rerouted          n/a          163, 163     n/a          160, 160
=============================================== ============ ============ ============ ============

The reserve term costs the loop's worst path nothing, because that path is the line compare, but it takes 41 ps
(850 MHz) and 29 ps (1 GHz) of the path from the registered terms, which starts at the class and free-count registers
and passes the NAND3, the NOR2, the AOI21 and the inverter. At 1 GHz its worst path through a spare ends at the
clock-gate enable of a tracker entry, with 124.9 ps. No new path comes near a hold miss, so no spare delay cell was
needed. The ECO stage's setup at 1 GHz (16.7 ps) is its extraction of the spliced DEF, and the final stage's
(25.9 ps) that of the database written from it. The sign-off's figures are in ``full-7.rst``.

Trace comparison
----------------

``make eco-trace-compare`` in run full-7 gave the result of release 1.1: 4 of 12 runs alike at the ports against the
frozen RTL, and 8 differing only from their first refusal by the reserve on. Its bad input (BIRsp ready one cycle
late) failed all 12 before any refusal. The comparison runs on the RTL, so the binding to spares does not enter it.
The ECO netlist itself is run in the bench by the sign-off's gatesim check, and proved against the patched RTL by its
equiv check (``full-7.rst``).

What failed on the way
----------------------

The first binding stopped at ``ODB-0372``: a spare's inputs hang on a dont_touch tie net, which the database refuses
to let go. The stage now lifts dont_touch from the tie net for the one disconnection and from the spare that it
takes. A check that the spare flop shared its neighbour's scan-enable net failed next, because the scan-enable tree
gives neighbours different leaves. The stage now checks only that the spare flop has a clock and a scan enable.

On the first spared bases (791 spares, ``spares-1.rst``) the 850 MHz ECO bound and routed with 0 differences in the
wiring check, but lost 42 ps of setup (+74.2 ps against the base's +116.8 ps) and left seven slew violations at the
final stage (338.8 ps against 320 ps on ``u_tracker.free_entries[5]`` and the spares that it fed). Of 32 far loads,
25 found no spare buffer within 20 um of their driver, among them the six free-count bits, 80 um from the reserve
gate, and the core reset synchronizer, whose added wire slowed its paths to the ring counters:

.. code-block:: text

   fanout  cap  slew  delay  time
        3  7.0  95.7  101.9  387.9 ^ u_core_reset_sync.second_stage_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)

The feeds beside the free-count and class registers, two buffers in each small group and the grid along the north
band took the far loads without a buffer from 25 to 19, and gave the figures above.

On the first 1 GHz binding, the event register took the nearest spare flop to ``ev_accept``, which was one of the
ring cluster. The stage now takes a new register's flop from its unit's cluster, as the specification states.

Not done: the stage has no step that binds a spare delay cell on a hold miss (design review, N4). It was not needed.
