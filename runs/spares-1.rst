Spare cells in the bases
========================

Release 1.2 gives each base spare cells, so that its ECO revision can be made in metal and via layers alone
(Snoop-filter slice specification, section Spare cells and the metal-only ECO). The spare stage runs in the placement
step after the first global placement. The figures below are from run full-7 (commit 6eab919, whose flow is that
of b8c7bca).

Spares by region and kind
-------------------------

The final census (``census: spares`` lines of ``scripts/cell_census.tcl``) gives, for the final database of each
base:

========================= ========= ========= ============ ===========================================
region                    850 MHz   1 GHz     area (um2)   centre (850 MHz, 1 GHz)
========================= ========= ========= ============ ===========================================
reserve cluster           49        49        5.2          (145, 216) and (122, 229), the accept load
ring cluster              142       142       14.5         (225, 226) and (216, 226), ``STICKY[3]``
count feed                12        12        0.8          the six free-count registers
class feed                8         8         0.5          the three class registers
channel groups            256       256       25.9         16 groups, 4 in each tag channel
grid groups               368       384       37.2, 38.8   23 and 24 groups
total                     835       851       84.1, 85.7
========================= ========= ========= ============ ===========================================

=============== ========= ======================================================================
kind            850 MHz   where
=============== ========= ======================================================================
NAND2x1         126       2 a small group, 6 reserve, 42 ring
NOR2x1          108       2 a small group, 6 reserve, 24 ring
INVx1           102       2 a small group and 2 a feed, 6 reserve, 14 ring
BUFx2           99        2 a small group, 8 count feed, 4 class feed, 3 reserve, 6 ring
AOI21x1         55        1 a small group, 6 reserve, 10 ring
OAI21x1         52        1 a small group, 3 reserve, 10 ring
OAI22x1         49        1 a small group, 2 reserve, 8 ring
HB1xp67         46        1 a small group, 3 reserve, 4 ring
AOI22x1         45        1 a small group, 2 reserve, 4 ring
SDFHx1          45        1 a small group, 2 reserve, 4 ring
TIEHIx1         43        1 a group
TIELOx1         43        1 a group
NOR3x1          9         3 reserve, 6 ring
NAND3x1         7         3 reserve, 4 ring
INVx2           6         2 reserve, 4 ring
=============== ========= ======================================================================

The 1 GHz base has one grid group more (16 cells of the small group's kinds). The spares take 84.1 um2 of the
7,124.3 um2 of standard cells in the 850 MHz base (1.2%), and leak 5.5 uW at the slow corner (SS, 0.63 V, 100 C),
0.9% of the 0.61 mW that all standard cells leak there (``report_power`` on the final database). The census gives
5.6 uW for the spares of the 1 GHz base. Their inputs are
tied, so they draw no switching power.

The base against release 1.1
----------------------------

The spares come before the scan stitching and the clock tree, so every later step sees them, and the placement of the
rest is new. The figures below are those of the flow's final stage (its own extraction) of run full-6 and run full-7.
The sign-off's figures are in ``full-7.rst``.

=========================================== ============ ============ ============ ============
figure                                      850, 1.1     850, 1.2     1 GHz, 1.1   1 GHz, 1.2
=========================================== ============ ============ ============ ============
setup at SS, func                           +116.8 ps    +133.0 ps    +7.4 ps      +25.9 ps
hold at FF, func                            +8.4 ps      +9.6 ps      +9.7 ps      +7.6 ps
accept loop at SS                           +175.1 ps    +178.1 ps    +52.1 ps     +64.5 ps
loop from the registered terms              +279.0 ps    +277.6 ps    +185.8 ps    +145.7 ps
routed cells                                41,925       43,463       44,112       43,466
standard-cell area (um2)                    6,976        7,124        7,057        7,085
hold delay cells                            4,139        4,974        5,856        4,451
repair buffers                              3,521        3,363        3,841        3,793
scan flops (spare flops among them)         9,833        9,878 (45)   9,833        9,879 (46)
=========================================== ============ ============ ============ ============

The routed cell count rises by the spares (835 and 851) and by what the repairs did around them. At 850 MHz the
repairs added 835 more hold delay cells than in release 1.1: the census counts 4,011 on flop data inputs against
2,736, the ports' input registers, which the port budgets already made the largest class. At 1 GHz they added 1,405
fewer. Placement with the held spares differs from release 1.1 throughout, and the repairs follow it, so neither
change is caused by a spare on those paths. Setup moved with the placement too. At 850 MHz the worst path of release
1.1, from the core reset synchronizer to a ring counter, has more slack now, and the worst is an input path from
``dma_cmp_ready``. At 1 GHz the worst is still an input path from ``dma_wr_valid`` into the write buffer's
allocation flops, with 25.9 ps against 7.4 ps. The loop from the registered terms is where
the reserve term joins, and it lost 40 ps at 1 GHz. It still leaves more than the two gate levels that the reserve
takes, as the ECO record shows (``eco-2.rst``).

The own checks on both bases, in run full-7, passed: scan shift through all 16 chains (at most 652 flops), clock
insertion and skew, SLVT share and the floorplan check. The spare stage's bad input (``make spare-case``, a ring
register name that matches nothing) stopped the stage with::

   Error: missing_spare_register.tcl, 3 spares: 0 cells match the register u_ring_node.u_registers.sticky_missing, not one

What failed on the way
----------------------

The first form of the stage (af2853b) legalized the spares with the rest of the placement. Detailed placement moved a
channel group's cells 20.5 um, out of the channel and below the macros, because the channels were full after global
placement. The stage now packs each group on free legal sites in rows around its centre and holds it (FIRM), and the
incremental placement moves the other cells out of the way. Packed so, the first block overlapped five tap cells,
and the stage now keeps clear of every fixed cell.

That form had 791 spares, without the two feeds and with one buffer a small group and the grid's rows from the bottom
of the core. Its 850 MHz base had +116.8 ps of setup and its 1 GHz base +8.6 ps, but its metal-only ECO lost 42 ps of
setup and left seven slew violations (``eco-2.rst``), because 25 of 32 far loads of the ECO found no spare buffer
within 20 um of their driver. The feeds, a second buffer in each small group and a grid whose top row runs along the
middle of the north band, where the control logic lies, gave the form of commit c486a30 and run full-7.

Run full-7a, the first ``make signoff`` of these bases (commit 7f651ad), failed the sign-off's electrical check on
both bases, each on one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

At 1 GHz the ports were ``scan_out[11]`` and ``[12]``. Every port gets a buffer before the clock tree, but the chains
are linked again by clock leaf after the tree is built, and a chain whose end met a repair buffer, not a port buffer,
was then linked to its port directly. In release 1.1 the later repairs happened to buffer every such end. Here the
chain ends on spare flops near the east edge needed no repair, so three ports were left bare. Making a port buffer in
the relinking itself took 13 port buffers into the tree stage and moved the 1 GHz base to -20.1 ps at the final
stage, on an input path from ``dma_cmp_ready`` that hold repair had padded with three delay cells. The fix of commit
b8c7bca puts a buffer on each bare output port after the repairs at global routing, so that only the detailed routing
sees it: one at 850 MHz and two at 1 GHz. Everything before that step is as in run full-7a.

Not checked: the distance of each cluster from its register or load is checked at placement only, where every
cluster cell lay within 3.7 um of its centre. The routed distance of the reserve gate from the accept load is given in
``eco-2.rst``.
