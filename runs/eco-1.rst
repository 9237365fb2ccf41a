ECO revision
============

The ECO revision adds the tracker reserve of the Snoop-filter slice specification, section ECO provisions, to the
signed-off base layout. ``make eco`` applies ``eco/rtl.patch`` and ``eco/tests.patch`` to a copy of the sources,
synthesizes the copy and runs ``flow/eco.tcl`` on the final database of the base (run full-4, commit a50f477, the
same run that built the base). The figures below are from run full-4, whose ECO sign-off gave ``SIGNOFF PASS
snoop_filter_slice_eco: 29 passed``.

The stage
---------

The new netlist has 32,241 cells against the base's 32,136. The stage finds the registers that the new netlist has and
the base lacks, and the one register whose next state changed (bit 4 of the ring's response data, which gains
``STICKY[4]``). It copies their next-state cones from the new netlist, stopping at registers, clock gates, macros and
ports, and uses an equal gate of the base where one exists. The accept term is changed by an inserted gate: the one
functional load of ``u_tracker.free_available`` now reads ``!(free_available & !reserve_refuse)``, with the reserve
term built from the registered free count and bit 1 of the class in three cells.

.. code-block:: text

   eco: new register u_ring_node.u_registers.sticky[4] beside u_ring_node.u_registers.sticky[3]
   eco: new register u_tracker.ev_dma_reserve_refuse beside u_tracker.ev_accept
   eco: next state of u_ring_node.core_response_data[4] copied
   eco: reserve gate on u_tracker.free_available, 1 loads moved
   eco: 54 cells added, 16 gates of the base used again, 7 removed
   eco: 11 inputs taken from existing buffers and inverters
   eco: 12 far loads fed through a buffer
   eco: 71 fill cells taken out, 66 cells added in all
   eco: 143 nets rerouted

Each new flop takes the clock net and scan enable of the base register beside which it is named, and follows that
register in its scan chain, so chains 4 and 5 gain one flop each (657 and 648, at most 800). Inputs of new gates are
taken from the nearest net of the same polarity in the driver's buffer and inverter tree, as the reference on ECOs
with existing buffers and inverters describes, so that no register gets a new load at its own output. Loads more than
20 um from their driver are fed through a buffer beside it. New cells are placed in gaps of fill next to their drivers
and loads while every other cell is locked, and the nets whose pins changed are routed again incrementally. The stage
repairs no timing, and it stops with an error on a negative slack at its own extraction.

Figures
-------

=============================================== ================ ================
figure                                          base             ECO
=============================================== ================ ================
cells added, moved, resized, removed (sign-off) n/a              66, 0, 0, 7
nets rerouted (sign-off)                        n/a              169
setup at SS, func (sign-off)                    +117.7 ps         +111.5 ps
hold at FF, func and shift (sign-off)           +7.5 ps          +7.5 ps
accept loop at SS, worst path                   +175.1 ps        +174.9 ps
accept loop from the registered terms           +279.0 ps        +242.5 ps
clk insertion and skew at SS (sign-off)         299.6, 49.1 ps   299.6, 49.1 ps
routed cells                                    41,925           41,984
cell area                                       6,976 um2        6,981 um2
scan chains, longest                            16, 656          16, 657
coverage, lines and branches (sign-off)         99.2%, 98.0%     98.9%, 97.7%
mutants caught, all and control (sign-off)      100%, 100%       100%, 100%
power (sign-off, workload)                      52.0 mW          52.0 mW
=============================================== ================ ================

The worst path through the reserve term starts at bit 1 of the candidate class and passes the three new cells before
the accept (about 250 ps of the path), beside the line compare. It ends at the candidate register with 242.5 ps to
spare, so the loop's worst path is still the compare (174.9 ps). The specification's estimate kept two gate levels of
spare for the term; the term took more than two levels' delay on its own path but none on the loop's worst one.

What failed on the way
----------------------

The first version of the stage copied cones without reusing gates and connected copied gates straight to register
outputs. It added 70 cells and kept setup at only +59.0 ps at sign-off (on the layout of 1c249bb), because a copied gate
90 um away loaded the output of the core reset synchronizer:

.. code-block:: text

   fanout  cap  slew  delay  time
        2  1.6  33.3   69.7  360.6 ^ u_core_reset_sync.second_stage_n$_DFF_P_/QN   (base)
        3  8.4 113.4  110.4  402.7 ^ u_core_reset_sync.second_stage_n$_DFF_P_/QN   (first version)

Reusing equal gates of the base, taking inputs from the driver's buffer tree and feeding far loads through a buffer
brought it back. With the base bench on the ECO RTL, five runs failed, because they expected every entry to be
usable by reads and DMA writes. The ECO revision's bench (``eco/tests.patch``) holds all but the reserve in those tests
and adds the reserve checker and four tests.

Trace comparison
----------------

``make eco-trace-compare`` runs the ECO revision's bench on the frozen RTL of 73ec268 and on the patched copy. Runs in
which the reserve never refuses must be alike, and every other run may differ only from its first refusal by the
reserve on. Its bad input (the ECO copy with BIRsp ready one cycle late) fails all twelve runs before any refusal. The
summary of run full-4 is in ``trace-compare.rst``.
