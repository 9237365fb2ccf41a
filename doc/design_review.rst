Snoop-filter slice design review
================================

The architecture of the slice was reviewed against the requirements before design work began, by readings that worked
concrete cases through it. Every finding was shown with a failing case, and the architecture was changed as the fix
column says. The Snoop-filter slice specification describes the design after these fixes. R10 was found later, while
the specification was written, and was handled in the same way. R11 to R13 were found by the protocol models after the
RTL was written, and their runs are listed in the specification, section Protocol model results. R14 was found while
the RTL was compared with the models. R15 to R17 were found by a second reading of the plan, which worked cases
through the accept rules, the exemption and the resets, and the same reading led to the directed tests now named in
the rows of R11, R12 and R14.

Two corrections were made before the review. Requests that wait for BIRsp return their memory and completion queue
places and take them again when their last BIRsp arrives, and host writes are exempt from the line compare with an
entry that waits for BIRsp (narrowed to writebacks by R15). Both are covered by ``test=next_step`` and by the
message model run ``messages_today``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Directory writes waited in a queue whose non-empty flag withheld accepts. A stream of reads that each install
       a host was accepted at a to a+4, wrote at a+6 to a+10, and was accepted again at a+11, which is 5 in 11 cycles
       (455 per 1,000) against one in two.
     - serious
     - A decision that writes the directory withholds exactly the next accept, and its write takes the tag port in the
       cycle after that (see R12).
     - ``test=workload`` (phase of reads that write the directory), pipeline model runs ``pipeline`` and
       ``pipeline_no_withhold``
   * - R2
     - A BISnp could reach a host ahead of the Cmp that granted it the line. Host h reads L and its Cmp-S waits behind
       a low ``s2m_cmp_ready``, a DMA write to L snoops h, h answers having no copy yet, and then caches stale data that
       the directory no longer lists.
     - serious
     - A BISnp leaves only after every completion queued before its snoop was decided has left. The integration notes
       require the transaction layer to keep that order to each host.
     - ``test=backpressure`` (completion back-pressure with snoops to lines just granted), message model runs
       ``messages_today`` and ``messages_no_fence``
   * - R3
     - The victim could be a line whose read still waited for BIRsp. In a full set, h's read of V waits for g, k's miss
       in the same set picks V's way and recalls V from h, and h later receives V with no directory entry.
     - serious
     - Entries record their way, and ways held by live entries of the set are masked from the victim choice. A read
       that finds every way held is served without a copy.
     - ``test=snoop`` (recall against a waiting read in a full set), message model run ``messages_no_mask``, pipeline
       model run ``pipeline_no_mask``
   * - R4
     - A refused candidate stayed in the single candidate register. DMA write D1 to L snoops g, D2 to L is refused and
       holds the register, g's writeback of L never reaches the compare, and g never answers.
     - serious
     - A header leaves its queue only on accept. A refused candidate stays at its queue head and the arbiter moves to
       the next port, with both next candidates prepared a cycle ahead. Data is written to its line once.
     - ``test=next_step`` (next-stepping host with line conflicts), pipeline model runs ``pipeline_drain`` and
       ``pipeline_hold_refused``
   * - R5
     - Read misses that recall a victim hold an entry for a host round trip, so with 48 entries and full sets they fall
       below one in two cycles once the round trip exceeds about 90 cycles.
     - minor
     - None in the design, because the requirements bound such requests by entries and round trips. The bound is
       stated beside the write bound, and the throughput figures are measured on requests that need no
       back-invalidate.
     - Specification, section Sign-off names, and ``test=workload``
   * - R6
     - The ECO reserve could be filled by host writes that need snoops. With 44 DMA writes waiting on g and four
       entries free, four host writes to lines that g holds take the last entries, and g's writebacks find none.
     - serious
     - Within the reserve only a host write whose line matches an entry waiting for BIRsp is accepted. The base already
       has that match and counts it in a ring-readable counter.
     - ``test=next_step`` of the ECO revision with snooping host writes, message model run
       ``messages_eco_any_write``
   * - R7
     - Both data ports could be given the last free buffer line. With 63 of 64 lines held, both readies were high, a
       writeback and a DMA write were taken in the same cycle, and one line received both.
     - serious
     - Each data port holds a line of its own taken from the free list ahead of time, and its ready requires that line.
     - ``test=backpressure`` (buffer filled with credits withheld, both data ports offering)
   * - R8
     - Flops behind functional clock gates did not reset. A core reset alone, while entry 3 waits for BIRsp on L, left
       entry 3 valid, so requests to L blocked after the reset and a late BIRsp released pre-reset data to memory.
     - serious
     - The ``clock_gate`` wrapper ORs the synchronized reset of its domain into the enable.
     - ``test=core_reset`` (reset in mid-traffic with snoops outstanding, then an access in the first cycle after it),
       ``test=ring`` (ring reset alone)
   * - R9
     - One data port alone reached only 4 writes in 9 cycles (444 per 1,000). Write and drain of a line are six cycles
       apart, so every fourth write met a drain, slipped a cycle, and the registered ready lost another.
     - serious
     - A data port is ready for the next cycle when its input register is empty or will be written in that cycle.
       Drains are known a cycle ahead.
     - ``test=workload`` (phases of DMA writes alone and host writes alone)
   * - R10
     - With a registered ready and a header that leaves its queue only on accept, a header occupies its queue from the
       end of cycle 0 to the end of cycle 2. A queue of two entries gives at most 2 accepts in 3 cycles from one port
       (667 per 1,000) against one in each cycle.
     - serious
     - The header queue of each port has three entries.
     - ``test=workload`` (no-write figure from one port), ``test=latency``, pipeline model run ``pipeline``
   * - R11
     - The ECO reserve as specified deadlocks through the host write queue. With every entry but the reserve waiting
       on host g, a host write to a line that no entry waits on heads the host write queue and is refused by the
       reserve. It stays at the head, so g's writeback behind it never reaches the compare and g never answers.
     - serious
     - Writebacks, which are host writes that return a line the host holds, get a header queue and a ready of their
       own on ``m2s_rwd`` in the base, so a refused ordinary write never stands ahead of one. Within the reserve of
       the ECO revision ordinary host writes, host reads and DMA writes are refused, and writebacks, clean evicts and
       the reserved opcode are accepted.
     - message model runs ``messages_eco`` (counterexample, one queue) and ``messages_eco_writeback_class`` (pass),
       ``test=next_step`` of the ECO revision, placement run (slack of the accept loop)
   * - R12
     - A single directory write register was overrun. A DMA write and a read to different sets, accepted in
       consecutive cycles, both write the directory, and the second decision finds the register still holding the
       first write, which takes the tag port only two cycles after its decision.
     - serious
     - The write passes through two registers, the decision register and the write register, so consecutive writing
       decisions never overrun each other and every write takes the tag port two cycles after its decision.
     - ``test=workload`` (consecutive reads that each write the directory), ``test=consecutive_writes`` (two and
       five installing reads accepted in consecutive cycles, each write seen by a later snoop), pipeline model runs
       ``pipeline`` and ``pipeline_single_register``
   * - R13
     - A host write accepted past a waiting entry receives its Cmp while another host may still hold the line,
       because the BISnp of the waiting entry has not yet left. Order per line holds, since the waiting request takes
       effect last.
     - minor
     - Only writebacks pass a waiting entry (R15), and the integration notes require a host with a writeback of a
       line in flight to answer a BISnp of that line after the writeback's Cmp. The writer then holds the line alone,
       and the early Cmp hides no other copy. The specification states the early Cmp as the behaviour of the design.
     - message model runs ``messages_exempt_visible`` (counterexample without the host rule) and
       ``messages_exempt_visible_hold`` (pass), ``test=next_step``, ``test=random``
   * - R14
     - A woken request could be ordered before a host write that had passed it. Host g holds L exclusive, h reads L
       and waits for g, k writes L and is accepted past h's entry, g's BIRsp arrives one to three cycles later, h's
       read is ordered and granted Cmp-S, and k's write then reaches memory with no snoop to h, whose copy is stale.
       With a waiting DMA write in place of the read, the two writes reach memory in the wrong order.
     - serious
     - A woken request is held while a host write accepted past a waiting entry is between its accept and its
       decision, at most four cycles. Since R15 only writebacks pass a waiting entry.
     - ``test=wake_hold``, a writeback past a waiting read with the BIRsp one to four cycles after the writeback's
       handshake. A directed test outside the bench reproduced the finding before the fix and not after.
   * - R15
     - The exemption let any host write pass an entry that waits for BIRsp. Host 1 holds V exclusive and dirty, a
       read miss by host 0 recalls V from host 1, and host 2, which holds no copy, writes V. The write is accepted
       past the recall entry, reaches memory and completes, and host 1's writeback of its older data then lands
       after it, so the completed write is lost. A read that waits for an exclusive holder fails in the same way.
     - serious
     - Only writebacks pass a waiting entry. An ordinary host write is blocked by the line compare until the waiting
       entry is ordered, and is then looked up, so it snoops whatever host the waiting request left listed. It waits
       in its own queue, so writebacks are never held behind it.
     - ``test=lost_write``, message model run ``messages_exempt_any_host``
   * - R16
     - The rotation locked onto the directory-write slots. With ``m2s_req`` and ``dma_wr`` both offering and reads
       and clean evicts that each write the directory on ``m2s_req``, the candidate alternated between the two
       ports, and each accept withheld after a writing decision fell on a DMA cycle. No DMA write was accepted for as
       long as the host stream lasted.
     - serious
     - When the accept is withheld by the directory-write flag or by a woken request, the candidate register keeps
       its header and the rotation does not advance.
     - ``test=rotation``
   * - R17
     - A core reset alone rewrote the directory as empty while hosts still held lines, so a later DMA write sent no
       snoop to a host with a stale copy. A memory controller that kept its queue over the reset returned credits
       for requests sent before it, which would take the slice past the 16 places of that queue.
     - serious
     - None in the slice, which already ignores ``mc_credit`` during initialization and then counts 16. The interface
       and the integration notes now require that the memory controller's queue and the hosts' copies are reset
       with the core.
     - ``test=core_reset`` with the credit check of the testbench, and its failing case with the memory controller
       kept over the reset

ECO revision
------------

The reserve of section ECO provisions of the specification was reviewed before its patch was written. The reading
had only the requirements and the specification's sections on accept rules, ECO provisions and protocol model results,
and worked concrete cases through them: the reserve at four and five free entries with a release and an allocation in
one cycle, the exempt classes and a woken request within the reserve, ``STICKY[4]`` against its clearing write, each
reset alone, the new register's clock, scan and reset, and the loop's slack. Fifteen findings resulted. Where a finding
rested on a document that the reading did not have, the fix column names it. The specification and the integration
notes were changed where the fix says so. The message model passes at the final rule (``messages_eco_writeback_class``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With one ready on ``m2s_rwd``, an ordinary write refused by the reserve holds the port, and the writeback that
       answers a BISnp, behind it on the same port, never enters.
     - none
     - Already handled: the port has a ready for each class, and a host may withdraw an offer or offer the other
       class in a cycle without transfer (Snoop-filter slice interface, the ``m2s_rwd`` port). The integration notes
       forbid holding a writeback behind an ordinary write.
     - ``test=reserve_next_step``
   * - E2
     - Waiting DMA writes and refused queued writes can hold every write-buffer line, so a writeback finds no line.
     - none
     - Already bounded. The bound in the specification, section Pipeline, now counts the writeback queue too: at most
       59 of the 64 lines wait for anything but memory credits.
     - ``test=reserve_next_step``
   * - E3
     - The reserved opcode has no class of its own, and loaded as a read it would be refused.
     - spec gap
     - The class register holds the opcode (3 for the reserved one), and the refused classes are those with bit 1
       clear, which the specification now states.
     - ``test=reserve_next_step`` (a reserved opcode accepted within the reserve)
   * - E4
     - Clean evicts and the reserved opcode can take the last four entries, and a clean evict behind a refused read
       waits with it.
     - spec gap
     - The specification now says that the last four entries are kept for requests that need no snoop, which release
       their entries at their decisions, and how a request behind a refused header waits.
     - ``test=reserve_next_step`` (a clean evict accepted within the reserve). A clean evict behind a refused read is
       tested from release 1.3 on, in the fixed revision's bench (``test=fix_evict``), not in the ECO revision's.
   * - E5
     - A host that waits for the Cmp of its clean evict before answering a BISnp of that line deadlocks with the
       snooping entry, which blocks the clean evict.
     - spec gap
     - The integration notes now require a host to answer at once when only a clean evict of the line is in flight.
     - not tested: the host models of the testbench always answer at once
   * - E6
     - A capacity recall that allocated an entry of its own would take entries past the reserve.
     - none
     - Already so in the RTL: a recall is tracked in the entry of its read. The specification now states it.
     - ``test=fill``
   * - E7
     - A refusal in the cycle of a write of 1 to ``STICKY[4]`` could be lost.
     - none
     - Already specified for every ``STICKY`` bit: an event in the cycle of a clearing write is recorded after the
       clear (Snoop-filter slice interface, section Register ring).
     - ``test=reserve_sticky``
   * - E8
     - The text did not say whether ``STICKY[4]`` is set when a DMA write is also blocked or withheld for another
       reason, and one reading needs the inverse of the blocking terms on the loop.
     - spec gap
     - ``STICKY[4]`` is set whenever the candidate is a valid DMA write and ``FREE_COUNT`` <= 4, from registers only.
     - ``test=reserve_sticky``
   * - E9
     - The new ``STICKY[4]`` flop on a gated leaf could miss a refusal.
     - spec gap
     - The ``STICKY`` bits have no enable, and the new flop joins the leaf of ``STICKY[3]`` and its scan chain (ECO
       run record).
     - gate-level runs of the sign-off on the ECO netlist, scan shift through the ECO chains
   * - E10
     - The domain and reset of ``STICKY[4]`` and the reset value of the free count were not stated for each reset
       alone.
     - spec gap
     - ``STICKY[4]`` is a core register like bits 3 to 0, and ``FREE_COUNT`` resets to the depth (Snoop-filter slice
       interface, section Register ring).
     - ``test=reserve_resets``
   * - E11
     - A ring read of the 6-bit ``FREE_COUNT`` across the clock crossing could mix two values.
     - none
     - Already handled: a ring read is answered from a core-side response register held until the request falls.
     - ``test=ring``
   * - E12
     - The rule read as a true count predicts an accept one cycle before the registered count allows it.
     - spec gap
     - The specification now states the rule on ``FREE_COUNT``, with allocations counted from t+1 and releases from
       t+2.
     - ``test=reserve_edges``
   * - E13
     - Nothing bounds the wait of a DMA write or read once the reserve is left.
     - note
     - The specification states what bounds it (the lines that the hosts hold) and gives no bound in cycles.
     - not tested
   * - E14
     - The number of loop levels that fit did not follow from the stated figures.
     - note
     - Derived again on one basis (31 levels, 27 with skew and derate kept).
     - routed loop slack in the ECO run record
   * - E15
     - The ECO run as planned would pass an RTL that accepts ordinary writes within the reserve.
     - note
     - The ECO runs check that no read, ordinary write or DMA write is accepted while ``FREE_COUNT`` <= 4, and that
       writebacks, clean evicts and the reserved opcode are.
     - ``test=reserve_next_step``, ``test=reserve_edges``

Spare cells and the metal-only ECO
----------------------------------

The plan for spare cells and a metal-only ECO revision (release 1.2) was reviewed in two readings. The first had the
requirements, the plan and the sign-off command's notes on frozen checks and ECOs, and gave S1 to S6. The second had
only the requirements and the specification's section Spare cells and the metal-only ECO, as first written, and gave
N1 to N6. Each worked concrete cases through the text. The specification describes the design after the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Spares added once the functional cells are legal, all dont_touch, come before the clock tree in this flow, and
       the tree builder stops on a dont_touch flop. Before the tree there is no leaf to clock a spare flop from.
     - serious
     - Spares are added after the first global placement. Only gates, delay cells and ties are dont_touch. Spare flops
       hang on the core clock's root net, so the tree builder balances them, and the scan stitching chains them.
     - both bases through routing in run full-7, with the own clock-tree and scan-shift checks on each
   * - S2
     - One flop site both within 10 um of ``STICKY[3]`` and beside the tracker's registers, about 220 um apart, puts
       about 220 um of clock wire on one sink (about 90 ps late, past the 80 ps skew limit).
     - serious
     - Two flop sites: two spare flops in the reserve cluster for the event register and four in the ring cluster
       for ``STICKY[4]``. A new register takes a flop of its unit's cluster.
     - the ECO run record (distance of each new register from its neighbour), the own clock-tree check on each ECO
       database
   * - S3
     - Moving both new flops onto the leaf of ``STICKY[3]`` changes a signed-off leaf's load and skew, and the event
       register belongs beside ``ev_accept``.
     - serious
     - A new register is a spare flop that keeps its own leaf and chain place. Only its D changes, and the hold and
       clear terms of ``STICKY[4]`` are built into D from spare gates. [frozen] keeps the whole clock tree.
     - the ECO sign-off's frozen check with ``clock_tree`` and no flop exception, its equiv check, and the ECO bench's
       ``test=reserve_sticky`` and ``test=reserve_edges``
   * - S4
     - A router pass confined to the changed nets still moves neighbours and clock trunks, which can cost a few
       picoseconds on a path the ECO never touched, and the 1 GHz base had +6.6 ps of setup.
     - serious
     - The changed nets are routed in a scratch layout with every other net held as special wiring, and their wiring
       is spliced into the bound layout. The stage compares every other net's wiring with the base and stops on a
       difference.
     - the ECO stage's wiring check (``make eco-check-wiring``) and its bad input (``make eco-check-wiring-case``),
       nets rerouted against nets whose pins changed in the ECO run record
   * - S5
     - A 40 um grid over a 285.55 um die lands in only one or two of the four tag channels, so most pairs would have
       their nearest spare across a macro, where M1 to M4 are blocked.
     - minor
     - Groups every 40 um along each tag channel, 16 in all.
     - the base run record (spares by region)
   * - S6
     - One tie cell a group gives one constant, so a three-input gate used for two inputs costs an inverter.
     - note
     - Every group holds one TIEHI and one TIELO.
     - specification, section Spare cells and the metal-only ECO
   * - N1
     - The binding named only the new registers and bit 4 of the ring's response data as changed. The accept also
       changes the next state of every entry, the free count and the ingress queues, so the reserve term belonged to
       no copied cone, or else the copy would take the write-enable logic of every entry.
     - serious
     - The reserve term enters at one cut point, the input of the gate that reads ``free_available``. The registers
       behind the accept change through that input alone. The stage already worked so; the specification now says
       it.
     - the ECO sign-off's equiv check against the patched RTL, the ECO bench's reserve tests
   * - N2
     - The section gave 42 spare flops, where its groups hold 46.
     - minor
     - Counted again after the feeds were added and the grid moved: 45.
     - the own floorplan check's scan count on each base
   * - N3
     - The requirements ask new flops to join existing clock-gate leaves, and spare flops sit on ungated leaves.
     - minor
     - ``STICKY[3]`` and ``ev_accept`` have no enable and sit on ungated leaves, so the new registers join leaves of
       the kind that their neighbours have. The specification says so.
     - the own clock-tree check and the frozen ``clock_tree`` check on each ECO database
   * - N4
     - The delay cells are listed for hold on new paths, but no step binds one, so a hold miss stops the stage.
     - minor
     - Not fixed. The stage stops on any negative slack at its own extraction, and a delay cell would be bound by
       a change of the stage. No new path missed hold in the runs.
     - hold at the fast corner in the ECO run record
   * - N5
     - A new gate whose neighbours are all new has no place to aim at.
     - minor
     - A new neighbour counts at its own aim, and the aims are settled in four passes in the order of the copy. The
       stage reports each spare taken and its distance from its aim.
     - the ECO stage's spare report in the ECO run record
   * - N6
     - The reserve cluster was centred on the mean of several loads and checked only at placement.
     - note
     - ``free_available`` has one functional load, on which the cluster is centred. The routed distance of the
       reserve gate from that load is not checked again.
     - the ECO run record (distance of each spare taken from its aim)

Reserve disable
---------------

The plan for the reserve disable (release 1.3), a second metal-only change made on the ECO revision, was reviewed in
two readings. The first had the requirements and the plan and gave F1 to F6. The second had only the requirements
and the new text of the specification (section Reserve disable), the interface (section Register ring) and the
integration notes (section Revisions), as first written, and gave G1 to G6. Each worked concrete cases through the
text. The documents describe the design after the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The fix checked only against the ECO revision of the same rebuild would pass on a rebuild whose base moved
       one cell, and its metal would not fit the masks of release 1.2. A refactored ECO stage could also move the
       ECO revision's own wiring unseen.
     - serious
     - Digests of release 1.2's base layers and of the ECO revision's wiring, for each grade, are committed with
       their generator. The fix's stage stops when its start differs, and the rebuilt ECO revisions must match.
     - ``make digest-check`` on both grades in run full-8, and ``make digest-case``, which stops the fix's stage on
       a start with one cell moved
   * - F2
     - A reserve-term gate bound from a far group, or a change nearer the accept load, would add delay to the path
       into every entry's write enable, which a metal fix cannot win back.
     - note
     - The disable enters at the reserve NOR2, on the registered side. The gates from there to the accept load and
       the compare inputs do not change, and the reserve NOR3 comes from the reserve cluster alone.
     - the fix's run record: the loop's worst path and the reserve term's path at both periods against release 1.2
   * - F3
     - Cutting 0x09 out of the final error of the ring response would also drop an error with another cause, such
       as an access during initialization.
     - minor
     - The cut is on the mapped-address term.
     - bench, ``test=fix_resets`` (an access to 0x09 while the core initializes, answered with an error)
   * - F4
     - The load reads the held ring address and data into a core flop, which is safe only with the same held copy
       and synchronized strobe as the existing core register writes, also under a ring reset alone in mid-write.
     - minor
     - The load uses ``core_address``, ``core_write_data`` and ``core_access``, as the writes of ``ERR_INJECT`` do.
     - the sign-off's crossings check on the fixed netlist; bench, ``test=fix_resets`` (ring reset alone in
       mid-traffic)
   * - F5
     - Gating the set of ``STICKY[4]`` after the event register would drop a refusal made in the cycle before the bit
       was set.
     - minor
     - The condition is applied to the event register's next state, where the refusal is formed.
     - bench, ``test=fix_midtraffic`` (a refusal in the cycle before the set still recorded in ``STICKY[4]``)
   * - F6
     - Each fix waits for its grade's ECO revision, which waits for its base, so ``make signoff`` gains one ECO stage
       and one sign-off run on its longest chain.
     - note
     - The three sign-off runs of a grade run side by side once their databases exist, and the record gives the
       chain and the run's time.
     - run full-8 record
   * - G1
     - The rule for the bit held only at the moment it was written. A next-stepping host attached later, with the
       bit still 1, deadlocks the slice as the base does. The idle condition for clearing it could not be seen from
       the ring, and a ring reset alone can discard the response of a write to 0x09.
     - serious
     - The rule is a condition for the whole time that the bit is 1. The bit is cleared and read back before a
       next-stepping host is attached. Idle, for a clear, is the DMA engine and the hosts stopped at their source and
       ``FREE_COUNT`` reading the tracker depth.
     - integration notes, section Revisions. A rule for software, which no test of the slice can cover
   * - G2
     - The text did not say which clock the new flop has. A spare on a ``ring_clk`` leaf or behind a clock gate
       would miss its loads or its clear, and no check would see it.
     - serious
     - Every spare flop hangs on an ungated leaf of ``clk``. The stage traces the flop's clock back to the ``clk``
       port and stops on a clock gate or another clock.
     - the fix's stage; the frozen ``clock_tree`` check; bench and gate-level runs of the new tests
   * - G3
     - The table of cut points gave gate kinds without inputs or polarities. Read literally, the decode matched
       0x00, the next state of the register stored its complement, and the error cut inverted the mapped term.
     - serious
     - The table gives every gate with its inputs and their polarity, and how the mapped and ready terms are found
       by function in each grade. The sign-off's equivalence checks prove the bound netlist against the fixed RTL.
     - the fix's sign-off, ``equiv`` and ``rtl``; gate-level runs of the new tests
   * - G4
     - With the bit set the revision was called the base at every port, while a ``STICKY[4]`` set before the bit
       stays set and reads differently from the base.
     - minor
     - The interface names that exception.
     - bench, ``test=fix_disable`` (``STICKY[4]`` not set with the bit set) and ``test=fix_midtraffic``
   * - G5
     - The table listed DMA writes, reads and ordinary host writes as refused, where the requirements name DMA
       writes and host reads.
     - minor
     - Ordinary host writes are refused by the ECO revision's reserve since the review of that revision (R6). The
       table now names the classes by their class bit and points to the specification.
     - the ECO revision's reserve tests
   * - G6
     - A delay cell bound at an endpoint slows every path into it, so a hold miss at a load of the accept term would
       put a delay cell on the loop.
     - note
     - A delay cell is bound only where a new gate drives the endpoint's net. A miss anywhere else stops the stage.
     - ``make eco-fix-hold-case``, which binds three delay cells at such endpoints
