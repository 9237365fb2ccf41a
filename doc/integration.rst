Snoop-filter slice integration notes
====================================

The slice ``snoop_filter_slice`` is a hard block with one instance for each DDR5 channel. It sits between the
transaction layer of the hosts, the peer DMA engine and one channel of the memory controller, and it joins the register
ring of the controller. The ports and their cycle-level behaviour are specified in the Snoop-filter slice interface.

Clocks and resets
-----------------

``clk`` must run at 850 MHz, or at 1 GHz for the 1 GHz grade (section Grades), from the tree that also clocks the
transaction layer and the memory controller. The block
keeps its insertion delay within 350 ps and its skew within 80 ps, and the port budgets assume that the neighbours'
flops see the same clock edge as the boundary flops of the slice. ``ring_clk`` runs at 200 MHz and may be asynchronous
to ``clk``. In the ``shift`` mode both clocks run at 100 MHz.

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released at any time, because each is synchronized
inside its own domain. Each must stay low for at least four cycles of its clock while that clock runs. After
``rst_n`` rises the slice initializes its directory, and its readies rise between 2,050 and 2,060 ``clk`` cycles
later. The two resets are independent. A core reset discards every request in the slice without a completion, and a
ring reset discards a ring response in progress.

After a core reset the slice counts 16 credits and ignores ``mc_credit`` until its initialization ends. The request
queue and credit return of the memory controller must therefore be reset by the same ``rst_n``, and no credit may be
returned afterwards for a request sent before the reset. A core reset also forgets which hosts hold which lines. Every
host must drop its copies of the lines of the slice, without writing them back, before it offers a request after the
readies rise, so the transaction layer must reset or flush the host caching agents for this slice together with
``rst_n``. Otherwise a DMA write that finds no entry sends no snoop, and a host keeps stale data.

Order to each host
------------------

The slice sends a BISnp only after every host completion queued before that snoop was decided has left on
``s2m_cmp``. The transaction layer must keep this order on the way to each host, so that a completion that grants a
line always reaches the host before a later snoop of that line. It must also take completions without waiting for a
snoop to be taken, because the snoops wait for the completions.

A host answers every BISnp with one BIRsp that carries the ``bitag`` of the snoop and its own host number. A host that
writes the line back first sends the BIRsp only after the Cmp of that write. A host that has a writeback of the line
in flight when the BISnp arrives, such as a dirty eviction, also answers only after the Cmp of that writeback.
Otherwise the snooping request can be ordered before the writeback and read or overwrite older data. A host that has
only a clean evict of the line in flight answers at once, because the clean evict is blocked behind the snooping
request and carries no data. The transaction layer marks a host write
as a writeback (``m2s_rwd_writeback`` = 1) when the host returns a line that it holds, whether it evicts the line or
answers a BISnp, and as an ordinary write otherwise. The two classes have their own readies, and the transaction layer
must not hold a writeback behind an ordinary write that waits for ``m2s_rwd_ready``, because the ordinary write can
wait for the BIRsp that follows the writeback. Only a writeback passes an entry that waits for BIRsp, and its Cmp can
leave before the snoops of that entry. A BIRsp that matches no snoop in flight is logged, counted and dropped.

Memory-controller link
----------------------

``mc_req`` has no ready. Each cycle with ``mc_req_valid`` high is one request, and the slice sends one only while it
holds a credit. The memory controller starts with room for 16 requests and returns one credit with each cycle of
``mc_credit`` high, at most one in each cycle. Requests are in the order in which the slice has ordered them, and the
memory controller must keep that order for requests to one line. A DMA write carries host 0 and the tag
``{8'h00, dma_wr_tag}``. The read data goes from the memory controller to the requester, not through the slice.

Ring strap
----------

``ring_node_id`` is the number of this slice on the register ring. It must be tied to a value that no other node on
the ring uses, and it may change only while ``ring_rst_n`` holds the ring side in reset. The slice forwards every flit
with one ``ring_clk`` cycle of delay and takes off the requests addressed to it.

Scan
----

``scan_en`` and ``scan_mode`` must be tied to 0 in function and set to 1 in the ``shift`` mode. The 16 chains run from
``scan_in[15:0]`` to ``scan_out[15:0]``, with at most 800 flops each. Chain 15 is on ``ring_clk`` and the others on
``clk``. While ``scan_mode`` is 1 the reset synchronizers follow their pins, so the tester controls ``rst_n`` and
``ring_rst_n``.

Port budgets and pins
---------------------

The chip may use up to the budget below outside the slice, on either side of the boundary. Inputs are timed as driven
by BUFx2_ASAP7_75t_L, and outputs as loading 4 fF.

=========================== ========== ====================== ======== ======
interface                   edge       ports                  budget   pins
=========================== ========== ====================== ======== ======
host channels               north      ``m2s_req``,           0.47 ns  654
                                       ``m2s_rwd``,
                                       ``s2m_cmp``
BISnp and BIRsp             north      ``s2m_bisnp``,         0.53 ns  58
                                       ``m2s_birsp``
core clock and reset        north      ``clk``, ``rst_n``              2
DMA                         west       ``dma_wr``,            0.64 ns  570
                                       ``dma_cmp``
memory controller           south      ``mc_req``,            0.42 ns  571
                                       ``mc_credit``
ring                        east       ``ring_in``,           2.5 ns   100
                                       ``ring_out``,
                                       ``ring_node_id``
ring clock and reset        east       ``ring_clk``,                   2
                                       ``ring_rst_n``
scan                        east       ``scan_*``             shift    34
=========================== ========== ====================== ======== ======

North and south pins are on M5 and east and west pins on M4, spaced by interface along the part of each edge that
faces their logic. ``clk`` and ``rst_n`` are near the centre of the north edge.

Power
-----

The supply pins of the block are the M8 and M9 mesh, VDD and VSS. The static IR drop inside the block is held within 3%
of the supply on each rail, with 2.0 mW for each tag macro and 1.5 mW for each buffer macro (2.36 and 1.77 mW in the 1
GHz grade). That 3% is the block's own share, so the chip grid must deliver the supply to the mesh pins within its own
share on top of it, at the feed pitch assumed by the block's IR check.

Revisions
---------

The block comes in two revisions with the same ports, pins, outline and clock tree. From release 1.2 the two
revisions of a grade also share every base layer: the ECO revision is the base with its change bound to spare cells
of the base and routed in metal and via layers alone, so a lot can be split into either revision after the base
layers. The base revision suits hosts that
answer a BISnp at once. A host of the next stepping answers a BISnp of a line that it holds dirty only after the Cmp
of its writeback of that line, and with such hosts the base can deadlock: DMA writes to lines that one host holds dirty
can fill every tracker entry, and the host's writebacks then find no entry. The ECO revision keeps the last four
entries for requests that need no snoop (Snoop-filter slice specification, section ECO provisions) and must be used
with next-stepping hosts. It works with hosts of either kind.

The reserve changes nothing while more than four entries are free, which is every cycle of a workload whose requests
need no back-invalidate. With next-stepping hosts that hold lines that DMA writes or reads snoop, it engages once 44
entries are in use, and DMA writes, host reads and ordinary host writes are then refused until entries are released.
Their throughput in that phase is set by the hosts' writebacks and BIRsps, each of which frees an entry, while
writebacks, clean evicts and the reserved opcode are still accepted.

Software reads ``FREE_COUNT`` to see how close the tracker is to the reserve, and ``STICKY[4]`` to learn that the
reserve held a DMA write back at least once since the bit was last cleared by writing 1. A bit that is set again soon
after each clear shows that DMA writes wait on the hosts, so that DMA throughput is limited by snoops, not by memory.
Both registers read the same in the base, where ``STICKY[4]`` stays 0.

Release 1.3 adds a third revision, the fixed ECO revision, which is the ECO revision with a ring register
``RESERVE_CONTROL`` (address 0x09, Snoop-filter slice interface, section Register ring) whose bit ``disable`` turns
the reserve off. It is made from the ECO revision's database in metal and via layers alone, so all three revisions
of a grade share the base layers, and the fixed revision keeps the ECO revision's wiring on every net that the fix
does not change. After a core reset the bit is 0 and the fixed revision is the ECO revision. With the bit set it is
the base revision at every port apart from ring accesses to 0x09 and a ``STICKY[4]`` set before the bit, and gives
the four reserved entries back to DMA writes and reads. One part can then serve either kind of host.

With the reserve off, DMA writes that snoop can take every entry, and a host that answers a BISnp with a writeback
that needs an entry then deadlocks the slice, as the base revision does. The rule is therefore a condition that must
hold for the whole time that ``disable`` is 1: no host attached to the slice answers a BISnp with a writeback that
needs an entry, that is, every attached host answers at once. Software keeps it as follows:

- Set ``disable`` only while every attached host answers at once. Setting it in mid-traffic is safe then.
- Before a next-stepping host is attached, or is allowed its first request, write 0 to 0x09 and read 0x09 back. The
  read-back matters because a ring reset alone discards the response of a write in flight, so the write may or may
  not have landed.
- Clear ``disable`` only while every attached host answers at once, or while the slice is idle. Entries taken past
  the reserve while it was off stay in use until released, so a next-stepping host that already holds lines could
  find no entry for its writebacks. Idle is seen from the ring as follows: stop the DMA engine and the hosts at their
  source, then wait until ``FREE_COUNT`` reads the tracker depth, before the bit is cleared and they resume.
- After a core reset the bit is 0, so a system with next-stepping hosts is safe from reset on. A system with only
  today's hosts that wants the four entries back sets the bit once initialization has ended (``STATUS[0]`` reads 1).
  Until then the ECO revision's reserve applies and may set ``STICKY[4]``, which software can clear.

A system that mixes the two kinds of host keeps the bit at 0.

Grades
------

Each revision comes in two grades, built from the same RTL and ECO patch. The 850 MHz databases are release 1.0, and
release 1.1 adds the 1 GHz databases, with the 850 MHz ones unchanged. Release 1.2 builds all four again, each base
with spare cells and each ECO revision in metal only. Its bases are placed and routed anew around the spares, so their
layouts differ from those of releases 1.0 and 1.1, though their ports, pins, outline and function do not. Release 1.3
adds the fixed revision of each grade on the ECO revisions of release 1.2, which it leaves as they are.
The 1 GHz grade is for the controller product that runs the slice at 1 GHz in the same footprint.

======================= ============================= ==================================== ============================
product                 base hosts                    next-stepping hosts                  either kind, one part
======================= ============================= ==================================== ============================
controller at 850 MHz   base revision, 850 MHz        ECO revision, 850 MHz                fixed revision, 850 MHz
controller at 1 GHz     base revision, 1 GHz grade    ECO revision, 1 GHz grade            fixed revision, 1 GHz grade
======================= ============================= ==================================== ============================

The grades are the same block at the chip level. Their outline, pins, pin layers and shapes, pin order, ports,
function and cycle-level behaviour are those of the 850 MHz base, so a chip floorplan and the pin plans of the
transaction layer and the memory controller serve both. The port budgets are the same in picoseconds, so the
wires between the slice and its neighbours may keep their delay.

They differ in their timing and power views. The SDC of the 1 GHz grade has a core period of 1,000 ps and bounds the
reset pins and the clock crossings by 1,000 ps. Its Liberty models are written from its own layout, whose cells and
clock tree differ from the 850 MHz layout's, so every arc of the models differs somewhat. At SS, for example, the
grade's model asks a hold of 180 ps after the clock at ``dma_wr_valid`` and ``m2s_req_valid``, against 154 and 149 ps at
850 MHz, and ``mc_req_valid`` rises 375 ps after the clock at the least load, against 360 ps (run full-5, the views of
release 1.1; those of release 1.2 are written from its new layouts and differ again). Its power on the workload is
61.0 mW against 52.2 mW (run full-7), and its IR check takes the macro powers scaled by the clock ratio (2.36 mW a tag
macro, 1.77 mW a buffer macro). A chip must read the views of the grade and release that it places.

Spare cells and later fixes
---------------------------

Each base carries spare gates, buffers, delay cells, scan flops and tie cells in groups: two clusters beside the
accept logic and ``STICKY[3]``, two feeds beside the free-count and class registers, a group every 40 um along each
tag channel, and a grid over the rest (Snoop-filter slice specification, section Spare cells and the metal-only ECO).
In the base revision every spare is free. The ECO revision takes some of them, the fixed revision some more, and
the rest serve a later fix of any revision. The census of the final stage (``scripts/cell_census.tcl``, run on any final database) lists the
spares of each region with how many are free, and each kind by region.

A later fix is made as the ECO revision is made, or as the reserve disable of release 1.3 is made on the ECO revision.
Its RTL change is a patch in ``eco/``, and a stage binds the changed logic to the nearest free spares and routes the
nets whose pins change with every other net held. The reserve change's stage (``flow/eco.tcl``) maps the patched RTL
onto the spare kinds and copies the changed cones from the base. The fix's stage (``flow/eco_fix.tcl``) starts from
the ECO revision's final database, after it has matched the digests of release 1.2 (``eco/release-1.2.digests``), and
builds its gates at named cut points. The steps that both share are in ``flow/eco_common.tcl``. A fix of the fixed
revision would start from the fixed revision's final database in the same way, with digests of the release whose
masks it must fit.

These spares are free in the fixed revisions of release 1.3 (census of the final databases of run eco-fix-1, tie cells
included):

============================== =========== =========== =========== =========== ===========
region                         in the base free, 850   free, 850   free, 1 GHz free, 1 GHz
                                           MHz ECO     MHz fix     ECO         fix
============================== =========== =========== =========== =========== ===========
reserve cluster (accept logic) 49          39          37          40          38
ring cluster (``STICKY[3]``)   142         68          50          72          53
count feed (free-count regs)   12          5           5           5           5
class feed (class registers)   8           4           4           8           8
tag channels, 16 groups        256         253         253         247         247
grid, 23 or 24 groups          368 or 384  360         357         373         372
============================== =========== =========== =========== =========== ===========

The grid has 23 groups in the 850 MHz base and 24 in the 1 GHz base, because a grid point within 20 um of a cluster
is left out and the clusters follow their registers. Every group holds two spare tie cells, which stay free. After
the fix the reserve cluster has no NOR3 left in either grade, and the 850 MHz ring cluster no NAND3 and no INVx2, so
a later fix takes those kinds from the nearest group that has them or forms them from others. A fix has these
limits:

- Only the kinds of the spares are available (NAND2, NAND3, NOR2, NOR3, AOI21, AOI22, OAI21, OAI22, INVx1, INVx2,
  BUFx2, HB1xp67 and SDFHx1), all LVT. No cell can be resized or moved.
- A new register is a spare flop on an ungated leaf of the core clock. A register on ``ring_clk`` or behind a clock
  gate has no spare, and would need the gate's enable built into its D.
- Hold on a new path can be mended only by a spare delay cell, which the fix's stage binds where a new gate drives the
  endpoint's net. A miss at an endpoint that old paths share stops the stage.

Hand-off views
--------------

``make views`` writes the views of the base revision to ``build/views``, ``make eco-views`` those of the ECO
revision to ``build/eco/views`` and ``make eco-fix-views`` those of the fixed revision to ``build/eco_fix/views``,
from the final database of each. ``make grade-views``, ``make grade-eco-views`` and ``make grade-eco-fix-views``
write those of the 1 GHz grade to ``build/1ghz/views``, ``build/1ghz/eco/views`` and ``build/1ghz/eco_fix/views``.

======== ================================================== =============================================================
view     file                                               contents
======== ================================================== =============================================================
GDS      ``snoop_filter_slice.gds`` (in ``final``)          the routed block with the standard cells merged
LEF      ``snoop_filter_slice.lef``                         the abstract with pins, blockages up to M7 and the M8 and M9
                                                            supply mesh
Liberty  ``snoop_filter_slice.slow.lib``, ``.fast.lib``     timing model at SS and FF, each written in a session with only
                                                            that corner loaded
netlist  ``snoop_filter_slice.v``                           the routed netlist with scan chains, without fill and taps
SPEF     ``snoop_filter_slice.slow.spef``, ``.fast.spef``   parasitics extracted from the routed block, one file a corner
SDC      ``snoop_filter_slice.func.sdc``, ``.shift.sdc``    the constraints by mode, as the layout reads them
======== ================================================== =============================================================

The Liberty models are written from the functional constraints without their input driver, which would otherwise be
counted into every arc and make hold at the next level look better than it is. Both SPEF files come from the one set of
extraction rules of the platform, so they differ only in name. The timing models hold no shift-mode arcs, and the
tester's constraints are in the shift-mode SDC.

The Liberty views of the SRAM macros are typical only and carry a 10% derate. Every timing figure through a macro,
and so the block Liberty model and the slack reported for paths that enter or leave the macros, is an estimate. The
macro powers in the IR check are given figures, not derived from the macro views. The SRAM macros have no layout in the
kit, so the GDS holds an empty cell of each macro's name, to be replaced by the memory's own layout.
