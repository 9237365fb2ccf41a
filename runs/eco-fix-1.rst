Reserve disable as a metal-only fix of the ECO revision
=======================================================

Release 1.3 adds ``RESERVE_CONTROL`` to the ECO revision of each grade as a second metal-only change (Snoop-filter
slice specification, section Reserve disable). ``make eco-fix-final`` checks the ECO revision's final DEF against the
digests of release 1.2, binds the fix to spares of that database with ``flow/eco_fix.tcl``, routes the nets whose
pins changed with every other net held, checks the wiring against the ECO revision and writes the final database.
The figures below are from run eco-fix-1: the stage of commit 1bc9a9d run at ``THREADS=8`` on the build of run
full-7, whose base and ECO databases are those of release 1.2. The sign-off's figures are in ``full-8.rst``.

Start and digests
-----------------

The start check read the ECO revision's final DEF of each grade and found both digests equal to those of release 1.2
(``eco/release-1.2.digests``, written from the final DEF files of run full-7):

.. code-block:: text

   digest: 850mhz base_layers matches release 1.2 (190500 cells)
   digest: 850mhz wiring matches release 1.2 (45212 nets)
   digest: 1ghz base_layers matches release 1.2 (188509 cells)
   digest: 1ghz wiring matches release 1.2 (45190 nets)

A fresh clone of de62222 (whose flow is that of the release commit 6e31180) rebuilt all four databases of release 1.2
on this machine in 20 minutes, and each matched its digests as well: the base layers of both bases, and the base
layers and wiring of both ECO revisions. The 850 MHz ECO revision was then routed again by the stage of commit
f5c14f6, whose common steps moved into ``flow/eco_common.tcl``, and matched too. ``make digest-case`` moves one cell of
the 850 MHz ECO revision by a site in a copy and starts the fix's stage on it. The stage stops before it binds
anything:

.. code-block:: text

   moved: _32499_ right by 54 units
   digest: 850mhz base_layers differs from release 1.2: 190500 cells against 190500, 8cba417333d2c5a4 against 9bc02a212fcd099c
   digest: 850mhz wiring matches release 1.2 (45212 nets)
   START DIFFERS FROM RELEASE 1.2: build/eco_fix_start_case/start/snoop_filter_slice.def: base_layers

The stage
---------

.. code-block:: text

   eco_fix: free spares by group: channel 221, class 2, count 3, grid 314, reserve 37, ring 66
   eco_fix: mapped term _16781_ (mapped), ready term _30514_ (ready), reset _11406_ (inverted)
   eco_fix: response error cut at _52676_/A
   eco_fix: new register u_ring_node.u_registers.reserve_control on spare_ring_141, 35.3 um from u_ring_node.core_response_data[0]
   eco_fix: reserve term spare_reserve_14 replaced at spare_reserve_21/A1
   eco_fix: event register spare_reserve_48, next state spare_reserve_13 replaced
   eco_fix: 19 cells to bind to spares
   eco_fix: 12 far loads, 3 fed through a spare buffer beside the driver
   eco_fix: 0 delay cells bound, worst hold of a new path before routing 25.0 ps (target 0.0 ps)
   eco_fix: 50 nets whose pins changed
   eco_route: 50 nets to route
   eco_route: 48 nets routed, 0 violations, 1313 keep-out markers of held nets
   wiring: 45184 nets held, 50 changed nets, 0 differ, 0 unrouted, 190500 cells, 0 differ

These are the lines of the 850 MHz fix. The two changed nets without a wire are the outputs of the ECO revision's
reserve NOR2 and event NOR2, which kept their inputs and lost their only load. At 1 GHz synthesis formed the error
differently, and the stage found the terms there by their function:

.. code-block:: text

   eco_fix: mapped term _17000_ (unmapped), ready term _11398_ (not ready), reset _11393_ (inverted)
   eco_fix: response error cut at _54884_/B2, _54884_/B3
   eco_fix: new register u_ring_node.u_registers.reserve_control on spare_ring_138, 36.9 um from u_ring_node.core_response_data[0]
   eco_fix: 20 cells to bind to spares
   eco_fix: 46 nets whose pins changed
   wiring: 45165 nets held, 46 changed nets, 0 differ, 0 unrouted, 188509 cells, 0 differ

Spares taken
------------

========== ============ ============ ===============================================================================
kind       850 MHz fix  1 GHz fix    use
========== ============ ============ ===============================================================================
SDFHx1     1            1            ``RESERVE_CONTROL``, a free flop of the ring cluster on an ungated ``clk`` leaf
NAND3x1    2            2            the six zero bits of the 0x09 decode
NOR2x1     2            2            the decode
NAND2x1    3            3            the decode, the served term and the hold of the register
NOR3x1     4            4            the load and the read term (ring cluster), the reserve term and the event
                                     register (reserve cluster)
AOI21x1    2            2            the read data cut and the mapped-term cut
OAI22x1    1            1            the next state of the register
INVx1      4            5            polarity (at 1 GHz one more, for the unmapped term)
INVx2      1            1            ``disable``, beside the register
BUFx2      3            1            far loads fed beside their driver
total      23           22
========== ============ ============ ===============================================================================

Every gate of the change is a ring-cluster spare but the two NOR3 of the reserve cluster. The gates lie 6.5 to 33.1 um
from their aims, and the register 35.3 and 36.9 um from ``core_response_data[0]``, the ring cluster's free flops
being that far from it. No kind ran out in its cluster. Of 12 far loads at 850 MHz, 3 are fed through a spare buffer
within 20 um of their driver, and at 1 GHz 1 of 15. The others, the held address bits among them, lie 20 to 36 um
from their driver. After the fix the ring cluster keeps 50 and 53 free spares and the reserve cluster 37 and 38, two
tie cells each included (``scripts/cell_census.tcl`` on the fixes' final databases). The reserve cluster has no NOR3
left in either grade, and the 850 MHz ring cluster no NAND3 and no INVx2.

Timing
------

The final stage of each fix against the ECO revision of release 1.2 on the same build (the loop report of
``flow/loop_report.tcl``):

=============================================== ============ ============ ============ ============
figure (final stage, SS unless named)           850 ECO      850 fix      1 GHz ECO    1 GHz fix
=============================================== ============ ============ ============ ============
setup, func                                     +121.9 ps    +120.0 ps    +25.9 ps     +25.8 ps
hold at FF, func                                +9.6 ps      +9.6 ps      +7.7 ps      +7.7 ps
accept loop, worst path (the line compare)      +177.9 ps    +177.8 ps    +62.2 ps     +62.2 ps
reserve term, from the registered terms         +236.9 ps    +227.4 ps    +116.9 ps    +114.8 ps
reserve term, from ``RESERVE_CONTROL``          n/a          +318.7 ps    n/a          +163.3 ps
worst hold of a new path, before routing        n/a          +25.0 ps     n/a          +24.3 ps
nets whose pins changed, nets routed            163, 162     50, 48       160, 159     46, 44
=============================================== ============ ============ ============ ============

The loop's worst path is the line compare, which the fix does not touch. The reserve term from the count and class
registers loses 9.5 ps at 850 MHz and 2.1 ps at 1 GHz to the NOR3 in place of the NOR2. The path from
``RESERVE_CONTROL`` crosses about 100 um between the clusters through the INVx2 and has more than a third of the
period left at 1 GHz.

What failed on the way
----------------------

- The first form of the stage looked for the NAND2 that forms the response error from the mapped term and the ready
  term. That is the 850 MHz netlist. At 1 GHz synthesis formed the error as an AO332 of the unmapped term and the
  complement of the ready term, and the stage stopped with ``no NAND2 forms the next state of
  u_ring_node.core_response_error``. The stage now evaluates the nets of the error's cone from their Liberty functions
  and finds each term, and its polarity, by function.
- At 1 GHz the release 1.2 stage had taken ``free_available`` for the reserve gate from a buffer of its tree, so the
  search for the AOI21 on the register's own output found none. It now searches the tree.
- The first new net clashed with a net name of the ECO revision (``ODB-0440``). New cells and nets now take the
  name of the change (``eco_fix_cell_N``, ``eco_fix_net_N``).
- The first decode used three NAND3. The 850 MHz ring cluster has two free, so the third was bound in the reserve
  cluster, 106 um from its aim. The served term is now a NAND2 of the 0x09 match and the ready term.
- The read term took the true access and write flags from inverters of their trees. Both inverters lie on the path
  from ``core_write`` to the ring counters' clear, and their added load cost that path 18.7 ps at 850 MHz (+103.2 ps
  against +121.9 ps) and 11.2 ps at 1 GHz (+14.7 ps against +25.9 ps). The read term is now formed from QN nets and
  the load, as the table of the specification gives it, and the loss is 1.9 and 0.1 ps.

Hold step
---------

No new path came near a hold miss, so the build's target of 0 ps bound no delay cell. ``make eco-fix-hold-case`` runs
the stage on the 850 MHz ECO revision with a target of 30 ps, above the worst new path, and shows the step (design
review, N4 of release 1.2):

.. code-block:: text

   eco_fix: hold at u_ring_node.core_response_data[0]$_DFFE_PP_/D 25.0 ps, below 30.0 ps: delay cell spare_grid24_14 bound, 16.4 um away
   eco_fix: hold at spare_ring_141/D 26.5 ps, below 30.0 ps: delay cell spare_ring_137 bound, 1.2 um away
   eco_fix: hold at spare_reserve_48/D 25.0 ps, below 30.0 ps: delay cell spare_reserve_46 bound, 2.2 um away
   eco_fix: 3 delay cells bound, worst hold of a new path before routing 36.9 ps (target 30.0 ps)

Each endpoint's net is driven by a gate of the fix, so each delay cell slows new paths alone.

Tests and trace comparison
--------------------------

The five new tests of ``eco/reserve_disable/tests.patch`` were run, each alone at 1.176 ns in the simulator, on a copy
of the ECO revision's sources with the fixed revision's bench. All five failed, as they should:

================ ===================================================== ================================================
test             first failing message on the ECO revision's RTL       what followed
================ ===================================================== ================================================
fix_register     ring: read of register 09 answered with an error      0x09 reads 0 after a write of ffffffff
fix_disable      disable: write of RESERVE_CONTROL answered with an    44 of 48 DMA writes accepted, FREE_COUNT 4,
                 error                                                 ``STICKY[4]`` set
fix_resets       resets: write of RESERVE_CONTROL answered with an     a read within the reserve never completes
                 error
fix_midtraffic   mid-traffic, value held: write of RESERVE_CONTROL     the refused DMA write is never accepted
                 answered with an error
fix_evict        evict, bit set: write of RESERVE_CONTROL answered     the refused read and the clean evict behind it
                 with an error                                         never complete
================ ===================================================== ================================================

The first half of ``fix_evict``, in which a freed entry lets the read in, passes on the ECO revision, as it should.
On the fixed revision all twelve runs pass at 1.176 and 1.000 ns, in the sign-off's Verilator build and in the
simulator. ``signoff run --only mutants`` on the fixed revision caught 30 of 30 and 20 of 20. The draw put no mutant
in the new register's logic, so 22 mutants of it were made by hand (lost reset, write data, write decode at each
one-bit neighbour of 0x09, read-back, the disable terms, and a disable one cycle late at the accept and at
``STICKY[4]``) and run on the five runs that hold the new tests at both periods. All were caught. The late
``STICKY[4]`` mutant survived the first form of the set sweep, which then gained repeated points around the change.
These runs were made on the tests as committed in 1b179fe; the hand-made mutants are not part of the project.

``make fix-trace-compare`` on the same build gave 12 of 12 runs alike in both comparisons, the ECO bench on the ECO
and fixed revisions and the base bench on the frozen RTL and on the fixed revision with the register held at 1.
``make eco-fix-project-checks`` then passed every own check of the fixed revision: the wiring check against the ECO
revision and its bad input, the clock tree, the SLVT share, the four-state runs, the scan shift through the 16 chains
and its bad input, and ``fix-trace-compare-case``, whose bad input made all 24 runs of the two comparisons differ at
``m2s_birsp_ready``.

Not run here: the sign-off of the fixed revisions, which is in ``full-8.rst``.
