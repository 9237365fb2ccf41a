Snoop-filter slice interface
============================

The slice ``snoop_filter_slice`` connects the transaction layer of up to four hosts, a peer DMA engine and one channel
of the memory controller. Host requests, host writes with data, back-invalidate responses and DMA writes enter on
valid/ready channels. Completions, back-invalidate snoops and DMA completions leave on valid/ready channels, and
ordered requests leave for the memory controller on a credit link. A register ring on its own clock gives software
access to the registers of the slice. Everything that can be seen at these ports is specified here. The structure
behind them is described in the Snoop-filter slice specification.

Ports
-----

Every output is driven straight from a flop, valid, ready and payload alike. Every input is captured in a flop within
a few gates of its pin. The budget is the input or output delay of the interface in the ``func`` mode, counted
against the 1.176 ns period of ``clk`` or the 5 ns period of ``ring_clk``. The column "reg" is "yes" for a port that
is registered at the boundary in this sense.

Host channels (north edge, budget 0.47 ns):

============================ === ===== ===== === =============================================================
port                         dir width clock reg meaning
============================ === ===== ===== === =============================================================
``m2s_req_valid``            in  1     clk   yes request header offered
``m2s_req_ready``            out 1     clk   yes header can be taken
``m2s_req_opcode``           in  2     clk   yes 0 read shared, 1 read own, 2 clean evict, 3 reserved
``m2s_req_host``             in  2     clk   yes requesting host
``m2s_req_tag``              in  16    clk   yes host transaction tag, returned with the completion
``m2s_req_addr``             in  38    clk   yes line address within the slice
``m2s_rwd_valid``            in  1     clk   yes host write with data offered
``m2s_rwd_ready``            out 1     clk   yes ordinary write can be taken
``m2s_rwd_host``             in  2     clk   yes writing host
``m2s_rwd_tag``              in  16    clk   yes host transaction tag
``m2s_rwd_addr``             in  38    clk   yes line address
``m2s_rwd_data``             in  512   clk   yes full line of write data
``m2s_rwd_writeback``        in  1     clk   yes 1 for a writeback, 0 for an ordinary write
``m2s_rwd_writeback_ready``  out 1     clk   yes writeback can be taken
``s2m_cmp_valid``            out 1     clk   yes completion offered
``s2m_cmp_ready``            in  1     clk   yes completion taken
``s2m_cmp_host``             out 2     clk   yes host of the completed request
``s2m_cmp_tag``              out 16    clk   yes tag of the completed request
``s2m_cmp_opcode``           out 2     clk   yes 0 Cmp, 1 Cmp-S, 2 Cmp-E (3 is never sent)
============================ === ===== ===== === =============================================================

Back-invalidate channels (north edge, budget 0.53 ns):

===================== === ===== ===== === ===========================================================
port                  dir width clock reg meaning
===================== === ===== ===== === ===========================================================
``s2m_bisnp_valid``   out 1     clk   yes snoop offered, always BISnpInv
``s2m_bisnp_ready``   in  1     clk   yes snoop taken
``s2m_bisnp_host``    out 2     clk   yes host being snooped
``s2m_bisnp_bitag``   out 6     clk   yes tracker index of the snooping entry, 0 to 47
``s2m_bisnp_addr``    out 38    clk   yes line address to invalidate
``m2s_birsp_valid``   in  1     clk   yes response offered
``m2s_birsp_ready``   out 1     clk   yes core ready, registered
``m2s_birsp_host``    in  2     clk   yes responding host
``m2s_birsp_bitag``   in  6     clk   yes ``bitag`` of the snoop being answered
===================== === ===== ===== === ===========================================================

DMA channels (west edge, budget 0.64 ns):

=================== === ===== ===== === =============================================================
port                dir width clock reg meaning
=================== === ===== ===== === =============================================================
``dma_wr_valid``    in  1     clk   yes full-line DMA write offered
``dma_wr_ready``    out 1     clk   yes write can be taken
``dma_wr_tag``      in  8     clk   yes DMA tag, returned on ``dma_cmp``
``dma_wr_addr``     in  38    clk   yes line address
``dma_wr_data``     in  512   clk   yes full line of write data
``dma_cmp_valid``   out 1     clk   yes DMA completion offered
``dma_cmp_ready``   in  1     clk   yes DMA completion taken
``dma_cmp_tag``     out 8     clk   yes tag of the completed DMA write
=================== === ===== ===== === =============================================================

Memory-controller link (south edge, budget 0.42 ns):

=================== === ===== ===== === =============================================================
port                dir width clock reg meaning
=================== === ===== ===== === =============================================================
``mc_req_valid``    out 1     clk   yes one request in each cycle it is high, using one credit
``mc_req_write``    out 1     clk   yes 1 write, 0 read
``mc_req_host``     out 2     clk   yes requesting host, 0 for a DMA write
``mc_req_tag``      out 16    clk   yes host tag, or ``{8'h00, dma_wr_tag}`` for a DMA write
``mc_req_addr``     out 38    clk   yes line address
``mc_req_data``     out 512   clk   yes write data, without meaning for a read
``mc_credit``       in  1     clk   yes one credit returned in each cycle it is high
=================== === ===== ===== === =============================================================

Ring, clocks, resets and test:

==================== === ===== ======== === ====== ====================================================
port                 dir width clock    reg budget meaning
==================== === ===== ======== === ====== ====================================================
``clk``              in  1                         core clock, 850 MHz, north edge
``rst_n``            in  1     async               core reset, active low, north edge
``ring_clk``         in  1                         ring clock, 200 MHz, asynchronous to ``clk``, east
``ring_rst_n``       in  1     async               ring reset, active low, east
``ring_in_valid``    in  1     ring_clk yes 2.5 ns flit present on the incoming slot
``ring_in_flit``     in  47    ring_clk yes 2.5 ns incoming flit
``ring_out_valid``   out 1     ring_clk yes 2.5 ns flit present on the outgoing slot
``ring_out_flit``    out 47    ring_clk yes 2.5 ns outgoing flit
``ring_node_id``     in  4     ring_clk yes 2.5 ns static strap, the node number of this slice
``scan_en``          in  1                         scan shift enable, 0 in function
``scan_mode``        in  1                         scan mode, 0 in function
``scan_in``          in  16                        chain inputs, chain 15 on ``ring_clk``
``scan_out``         out 16                        chain outputs
==================== === ===== ======== === ====== ====================================================

The scan ports are timed in the ``shift`` mode only, with a budget of the project's own. ``rst_n`` and
``ring_rst_n`` are asynchronous and are synchronized inside, each in its own domain.

A line address is a 38-bit line number within the slice. The set is ``addr[10:0]`` and the tag is ``addr[37:11]``.
All 38 bits are significant, and every value is legal.

Handshake rules
---------------

A transfer takes place at a rising edge of the channel's clock at which both valid and ready are 1. The sender
asserts valid without waiting for ready, and once valid is asserted it holds valid and the payload unchanged until
the transfer. The slice follows these rules on its outputs and expects them on its inputs. A ready of the slice can
be high without valid and can fall without a transfer, because it is computed one cycle ahead from the state of the
slice. The payload of an output has no meaning while its valid is 0.

``m2s_rwd`` carries two classes of host write, each with its own ready. A writeback (``m2s_rwd_writeback`` = 1)
returns a line that the writing host holds, which is a dirty eviction or the data of a line that a BISnp asks for.
Every other host write is an ordinary write. A transfer on ``m2s_rwd`` takes place at an edge at which
``m2s_rwd_valid`` is 1 and the ready of the offered class is 1, ``m2s_rwd_ready`` for an ordinary write and
``m2s_rwd_writeback_ready`` for a writeback. In a cycle without a transfer the host may withdraw its offer or offer a
write of the other class instead, so that a writeback never waits behind an ordinary write that the slice cannot take.
This is the only exception to the rule above.

``mc_req`` has no ready. Each cycle with ``mc_req_valid`` high is one request and uses one credit. The ring has
neither valid/ready nor credits, and is described in section Register ring.

Cycle numbers below count ``clk`` cycles from the handshake of a request at cycle 0. A request is *accepted* when it
is admitted to the tracker, which is cycle 2 at the earliest. It is *ordered* when its place among the requests to
the memory controller and among the completions is fixed. That happens at its decision, in cycle 6 when it is
uncontended, for a request that sends no snoop, and after the last BIRsp for its snoops otherwise.

Request channels
----------------

``m2s_req`` and ``dma_wr`` have a header queue of three entries each, and ``m2s_rwd`` has two, one for ordinary
writes and one for writebacks. A header leaves its queue only when it is accepted, so a queue never holds more than
three headers that have not been accepted. Headers of one queue are accepted in the order of their handshakes. The
four queues are offered to the tracker in the rotation ``m2s_req``, ordinary writes, writebacks, ``dma_wr``, which
advances at every reload of the candidate register, and a header that is refused stays at the head of its queue while
the next queue in rotation is offered. When the accept of a cycle is withheld because the decision of the previous
cycle wrote the directory or because a woken request waits to be ordered, the candidate register keeps its header and
the rotation does not advance in that cycle. The Snoop-filter slice specification, section Accept rules and the
one-cycle loop, gives the rule.

The ready of a queue is high in cycle t+1 when the core is ready and the queue holds at most two headers at the end of
cycle t, counting the handshake and the accept of cycle t. For ``m2s_req`` this is the whole rule. A port whose headers
are accepted as they arrive therefore keeps its ready high and takes one header in every cycle.

``m2s_rwd`` and ``dma_wr`` also carry data. The data goes into the port's input register at the handshake and from
there into a line of the write buffer, in the first cycle in which the buffer port is free. Drain reads for the memory
controller take the buffer port first, and the two input registers take turns when both wait, the one that did not
write last going first (``m2s_rwd`` after a core reset). Each data port holds a buffer line of its own, reserved ahead
of time from the free list, and gives that line to its next handshake. Two ports never hold the same line. The two
classes of ``m2s_rwd`` share its input register and its reserved line. A ready of a data port (``m2s_rwd_ready``,
``m2s_rwd_writeback_ready`` or ``dma_wr_ready``) is high in cycle t+1 when all of these hold:

- the queue rule above holds for its queue,
- the port holds a reserved line for cycle t+1,
- the port's input register is empty in cycle t+1 or is written into the buffer in cycle t+1.

A line is held from the handshake until the data is read for the memory controller. While neither a drain read nor the
other input register takes the buffer port, a data port is ready in every cycle. A drain read that meets a full input
register delays that write by one cycle and drops the port's ready for one cycle.

``m2s_birsp_ready`` is a registered copy of the core-ready state that ``STATUS[0]`` reads, so it rises in the same
cycle as the other readies and falls at the reset edge E (section Resets). Every BIRsp is taken at once.

Latency and throughput
----------------------

The latencies below hold for an uncontended request. All queues are empty, no earlier request blocks it, a
memory-controller credit is available, and ``s2m_cmp_ready``, ``dma_cmp_ready`` and ``s2m_bisnp_ready`` are 1. The
cycle is the first cycle in which the output valid is high, counted from the handshake of the request at cycle 0.
``r`` is the cycle of the handshake of the last BIRsp that the request waits for.

=========================================== ================= ===== ================ =================
request                                     completion        snoop ``mc_req_valid`` completion opcode
=========================================== ================= ===== ================ =================
read shared or read own, no snoop           8                 none  8 (read)         Cmp-S or Cmp-E
read served without a copy (every way held) 8                 none  8 (read)         Cmp
read miss that recalls a victim             8                 10    8 (read)         Cmp-S or Cmp-E
read that snoops a listed host              r+4               8     r+4 (read)       Cmp-S or Cmp-E
clean evict, or reserved opcode             8                 none  none             Cmp
host write, no snoop                        8                 none  9 (write)        Cmp
host write that snoops other hosts          r+4               8     r+5 (write)      Cmp
DMA write, no snoop                         8 (``dma_cmp``)   none  9 (write)        none
DMA write that snoops hosts                 r+4 (``dma_cmp``) 8     r+5 (write)      none
=========================================== ================= ===== ================ =================

A request that is accepted in cycle a instead of cycle 2 is shifted by a-2 cycles. An uncontended request therefore
reaches ``mc_req_valid`` at most 9 cycles after its handshake. A request that snoops several hosts sends one BISnp in
each cycle from cycle 8 on.

The tracker accepts at most one request in each cycle, from any port. A decision that writes the directory withholds
the accept of the next cycle, and a host or DMA write uses the single buffer port twice, once to write its line and
once to drain it. The sustained rates under continuous offer are therefore:

=========================================================== =========================================
requests                                                    accepts per 1,000 cycles
=========================================================== =========================================
neither directory nor buffer written, from one port or more 1,000 (one in each cycle)
directory or buffer written (writes, installing reads)      500 (one in two cycles)
writes that snoop, and read misses that recall a victim     one per tracker entry per host round trip
=========================================================== =========================================

A request writes the directory when its decision changes the entry of its line (installs or removes a host, changes
the exclusive bit, or empties the entry) or when its lookup corrected a single-bit error that is written back.

Requests and directory actions
------------------------------

The outcome of each request is given in the Snoop-filter slice specification, section Requests and directory actions.
The following rules complete it at the ports.

- Read shared grants Cmp-S and leaves the requesting host listed with the exclusive bit clear, also when that host
  held the line exclusive. Read own grants Cmp-E and leaves the requesting host listed alone with the exclusive bit
  set. A read that cannot install its host completes with Cmp.
- A clean evict from a host that the directory does not list completes with Cmp and changes nothing. It is not an
  error.
- A host write snoops every listed host other than the writer. A DMA write snoops every listed host.
- A request with the reserved opcode 3 is accepted and looked up like any request, changes nothing, sends nothing to
  the memory controller, and completes with Cmp when it is ordered. It sets ``STICKY[3]`` and is logged in
  ``PROTO_LOG`` with kind 1.
- A recall snoops every host of the victim with BISnpInv and sends nothing to the memory controller. The entry that
  recalls holds the victim's line address until the last BIRsp, so requests to the victim line wait for it.
- When the lookup finds no empty way, the victim is chosen among the ways that no waiting read or recall entry holds,
  by the rotating pointer of the specification. The victim can be identified from the address of its recall snoops.
- A double-bit error in a way makes that way count as empty for the lookup. The line it held is no longer tracked.

Completions and snoops
----------------------

Host completions leave on ``s2m_cmp`` in the order in which their requests are ordered, and DMA completions on
``dma_cmp`` in the same way. A request that waits for BIRsp is ordered later than requests accepted after it, so
completions of requests to different lines can leave in an order other than the order of acceptance. Requests to one
line complete in the order of acceptance, except for a writeback accepted past a waiting entry, which completes
first, possibly before the BISnp of the waiting entry has left.

A BISnp is sent only after every host completion that was queued in or before the cycle in which its snoop was decided
has left on ``s2m_cmp``. The rule covers the completions to all hosts. In particular, a host never receives a snoop of
a line ahead of the completion that granted it that line. When the last such completion leaves in cycle c, the snoop
has ``s2m_bisnp_valid`` high in cycle c+2 at the earliest. Snoops that may leave are sent one in each cycle. The slice
takes the tracker entries in rotation, starting above the entry that sent the last BISnp, and sends the snoops of one
entry to its lowest host first.

A BIRsp is matched by ``m2s_birsp_bitag`` and ``m2s_birsp_host`` against the snoops in flight. A snoop is in flight
from the edge at which its ``s2m_bisnp_valid`` rises until a BIRsp with its entry's index and its host arrives. A
BIRsp that matches no snoop in flight, a second BIRsp to one snoop, or a BIRsp to a snoop whose valid has not yet
risen is unmatched. It is counted in ``BIRSP_COUNT``, sets ``STICKY[2]``, is logged in ``PROTO_LOG`` with kind 0, and
is dropped. A BIRsp that answers a snoop sent before a core reset is unmatched in the same way.

When the last BIRsp that a request waits for arrives in cycle r, the request is ordered in cycle r+2, or in the first
later cycle that has no decision, room in its queues and no writeback in flight that was accepted past a waiting
entry (such a write is ordered first, at most four cycles later). It then takes places in the memory and completion queues
ahead of requests that were accepted later.

The transaction layer must keep, to each host, the order in which completions and snoops leave the slice, and it must
take completions without waiting for a snoop to be taken. The Snoop-filter slice integration notes repeat this
requirement.

Memory-controller link
----------------------

The slice starts with 16 credits when the core leaves reset, the depth of the request queue of the memory controller.
Each cycle with ``mc_req_valid`` high uses one credit, and each cycle with ``mc_credit`` high returns one. The slice
never has more requests outstanding than credits. A credit returned in cycle t can be used by the request issued in
cycle t+1, so a read that waits only for credits has ``mc_req_valid`` high in cycle t+3 and a write in cycle t+4. A
write takes one cycle more than a read to reach the port, so a read is never issued in the cycle after a write, and
it leaves in the cycle after the write at the earliest.

Requests leave in the order in which they are ordered, at most one in each cycle. Requests to one line therefore
leave in the order of acceptance, except for a writeback accepted past an entry that waits for BIRsp, which leaves
ahead of the request of that entry. A write carries the data of its own handshake.

Requests that meet
------------------

The table gives the outcome wherever requests can meet on one line, one set or one resource. Where it says that the
order is free, the testbench must accept every order that the rules above allow.

===================================== ============================================================================
case                                  outcome
===================================== ============================================================================
two requests to one line              The second is not accepted while the entry of the first is live. An entry is
                                      live from its accept until it is ordered, and a recall entry until its last
                                      BIRsp. The second request sees the directory as the first left it. Between
                                      queues, the rotation of the arbiter decides which comes first.
two requests to one set               The second is not accepted until the first has decided, and, when the first
                                      writes the directory, until that write is done. Each lookup sees the
                                      directory as left by every request accepted before it.
writeback past a waiting entry        A writeback to a line whose entry waits for BIRsp is accepted at once. It
                                      changes no directory entry and sends no snoop. Its memory write and its Cmp
                                      are queued at its decision, ahead of the waiting request, which takes effect
                                      last. Its Cmp can leave before the BISnp of the waiting entry.
                                      ``WRITEBACK_PAST_WAIT_COUNT`` counts it at accept. A woken request is not
                                      ordered while such a writeback is between its accept and its decision.
two writebacks past one waiting       The second waits for the first to be ordered, then passes the waiting entry
entry                                 in the same way.
ordinary write and a waiting entry    An ordinary host write to a line whose entry waits for BIRsp is not
                                      accepted until that entry is ordered, or, for a recall entry, until its
                                      last BIRsp. It is then looked up like any host write, so it snoops the
                                      hosts that the waiting request left listed, after their completions. It
                                      waits in its own queue, and writebacks are taken meanwhile.
both data ports and the last line     Only one port holds the last free line. The other port's ready stays low
                                      until a drain read frees a line. When both ports want the last line in one
                                      cycle, they get it in turn, ``m2s_rwd`` first after a core reset. No line
                                      ever receives data from two handshakes.
snoop and completion to one host      The snoop leaves after every host completion queued in or before the cycle
                                      of its decision, so a grant always precedes a later snoop of that line to
                                      that host.
recall against a waiting read         A way held by a read that waits for BIRsp, or by a recall entry, is never
                                      chosen as a victim. The waiting read receives its line with its directory
                                      entry intact.
full set with every way held          A read that misses finds no free way and is served without a copy. It
                                      completes with Cmp, changes nothing and reads memory at once.
credits exhausted                     Requests wait in the memory queue in order, and ``mc_req_valid`` stays low.
                                      Accepts that need a memory place stop once the 16 places are reserved.
                                      A memory place is released in the cycle in which its request is issued.
                                      Clean evicts and the reserved opcode still complete when they reach the
                                      head of their queue. Writes then fill their header queues, and the readies
                                      of their ports fall.
completion back-pressure              While ``s2m_cmp_ready`` is low, the completion queue (8 places, counting
                                      the output register) fills and host requests are no longer accepted. Their
                                      header queues fill and ``m2s_req_ready``, ``m2s_rwd_ready`` and
                                      ``m2s_rwd_writeback_ready`` fall.
                                      Snoops decided after a waiting completion are held. DMA writes that need no
                                      snoop continue, and ``m2s_birsp_ready`` stays 1. ``dma_cmp`` back-pressure
                                      stops DMA writes in the same way, with 4 places.
waiting requests and queue places     A request that waits for BIRsp returns its memory and completion places at
                                      its decision. It takes them again when its last BIRsp arrives, ahead of
                                      new requests, so waiting requests never hold the places that a writeback
                                      past them needs.
BIRsp and BISnp in one cycle          A BIRsp whose handshake is at or after the edge at which the snoop's
                                      ``s2m_bisnp_valid`` rises matches it, also before the BISnp handshake. A
                                      host that keeps the protocol never answers that early.
===================================== ============================================================================

Register ring
-------------

The ring is a slotted ring on ``ring_clk``. In each cycle a slot either is empty (``ring_in_valid`` = 0) or carries
one 47-bit flit.

====== ============================================================================
bits   field
====== ============================================================================
46     1 for a response, 0 for a request
45:42  node number, the destination of a request and the source of a response
41     1 for a write, 0 for a read, echoed in the response
40     error, in a response
39:32  register word address, echoed in the response
31:0   write data in a request, read data in a response (0 for writes and errors)
====== ============================================================================

The flit on ``ring_in`` in ring cycle n appears on ``ring_out`` in cycle n+1, with these exceptions. A request with
bit 46 = 0 and bits 45:42 equal to ``ring_node_id`` is addressed to this node. When the node takes it, the slot leaves
empty. A response of this node is put into the first empty slot (``ring_in_valid`` = 0). Responses, and requests to
other nodes, are passed on unchanged.

The node serves one access at a time. An access is in flight from the cycle in which its request is taken until its
response has been put on the ring. The response is ready at most 12 ``ring_clk`` cycles after the request was taken,
while ``clk`` runs at 850 MHz, and leaves in the first empty slot from then on. A request to this node that arrives
while an access is in flight, or while the ring side sees the core in reset or initializing, is not taken. It is
answered in its own slot, in cycle n+1, with an error response (error = 1, data 0). A response carries
``ring_node_id`` as its source and echoes bits 41 and 39:32 of the request.

Accesses reach the registers in the ``clk`` domain through a request and acknowledge handshake, and a read returns the
value of the register in the ``clk`` cycle of the access. Reads and writes take the same number of ``clk`` cycles to
cross. An unmapped address is answered with error = 1 and data 0. A write to a read-only register is ignored without
error. Bits shown as reserved read 0 and ignore writes.

============================= ======= ================ ==============================================================
register                      address access           fields
============================= ======= ================ ==============================================================
``NODE_INFO``                 0x00    read-only        [31:16] 0x5346, [15:8] ``TRACKER_DEPTH``, [7:0] 0x01
``CONTROL``                   0x01    write pulse      [0] write 1 to clear every event counter, reads 0. An event
                                                       in the cycle of the clear counts after it.
``STATUS``                    0x02    read-only        [0] core ready, [13:8] free tracker entries
``FREE_COUNT``                0x03    read-only        [5:0] free tracker entries, 0 to 48
``STICKY``                    0x04    write 1 to clear [0] single-bit error corrected, [1] double-bit error detected,
                                                       [2] unmatched BIRsp, [3] reserved opcode, [4] reserved
``ERR_INJECT``                0x05    read-write       [6:0] check-bit flip mask, [7] armed
``ECC_LOG``                   0x06    read-only,       [0] valid, [1] double (1) or single (0), [4:2] way, [15:5] set
                                      write clears
``PROTO_LOG``                 0x07    read-only,       [0] valid, [1] kind (0 unmatched BIRsp, 1 reserved opcode),
                                      write clears     [3:2] host, [9:4] ``bitag`` (0 for kind 1)
``RESERVE_CONTROL``           0x09    read-write       [0] ``disable``, 1 turns the tracker reserve off (fixed ECO
                                                       revision only, see below)
``ACCEPT_COUNT``              0x10    read-only        accepted requests
``REFUSE_COUNT``              0x11    read-only        cycles with a candidate that was refused
``DIR_WRITE_COUNT``           0x12    read-only        directory writes by decisions and single-bit write-backs
``BISNP_COUNT``               0x13    read-only        BISnp handshakes
``BIRSP_COUNT``               0x14    read-only        BIRsp handshakes, matched or not
``WRITEBACK_PAST_WAIT_COUNT`` 0x15    read-only        writebacks accepted past an entry waiting for BIRsp
``RECALL_COUNT``              0x16    read-only        victims recalled, one for each victim
``SEC_COUNT``                 0x17    read-only        lookups with a corrected single-bit error
``DED_COUNT``                 0x18    read-only        lookups with a double-bit error
``MC_REQUEST_COUNT``          0x19    read-only        requests sent to the memory controller
============================= ======= ================ ==============================================================

Every register resets with the core reset and keeps its value through a ring reset. After the core reset every
register reads 0, except that ``NODE_INFO`` reads 0x5346_3001 with the default depth of 48, and ``STATUS`` and
``FREE_COUNT`` read 0x0000_3001 and 0x30 while the tracker is empty. Bits not listed read 0. The free count shows an
entry from the second cycle after its release, and an allocation from the cycle after the accept.

The counters are 32 bits wide and wrap. ``ACCEPT_COUNT`` counts every accepted header of the four header queues.
``REFUSE_COUNT`` counts every cycle in which the candidate register holds a header that is not accepted, including
cycles in which a directory write or a woken request withholds the accept. ``SEC_COUNT`` and ``DED_COUNT`` count a
lookup once however many of its ways show the error.

``STICKY`` bits are set by their events and cleared by writing 1. Bit 4 reads 0 in the base revision. In the ECO
revision it is set in every cycle in which the candidate is a DMA write and ``FREE_COUNT`` is 4 or less, so that the
reserve holds it back (Snoop-filter slice specification, section ECO provisions). A refusal in the cycle before a
clearing write is recorded after the clear too. Everything else in this document holds for every revision, except
``RESERVE_CONTROL`` below. ``ECC_LOG`` and ``PROTO_LOG`` hold the first error seen while their valid bit is 0, and a
write of any value clears them. When one lookup shows errors in several ways, ``ECC_LOG`` names the lowest way with a
double-bit error, or the lowest corrected way if no way has one. When an unmatched BIRsp and a reserved opcode are
reported in the same cycle, ``PROTO_LOG`` records the BIRsp. An event in the same ``clk`` cycle as a clearing write is
recorded after the clear, so no event is lost.

``ERR_INJECT`` is written by software. While bit 7 is set, the next directory write (a decision's write or a
single-bit write-back) stores its check bits XORed with the mask. Bit 7 clears at the edge at which that write is
loaded into the directory write register. A mask with one bit set gives a single-bit error at the next lookup of that
entry, and a mask with two bits set gives a double-bit error. A mask may have one or two bits set; more are forbidden.
A write of ``ERR_INJECT`` in the cycle in which an armed injection is taken is applied after that injection. The
directory write taken in that cycle uses the old mask, and the written value then stands. If it arms a new injection,
that injection is taken by the next directory write that does not fall in the cycle right after the one taken, so none
is lost and none is taken twice. The directory initialization after a core reset never uses it.

``RESERVE_CONTROL`` exists in the fixed ECO revision alone. The base and ECO revisions answer address 0x09 as an
unmapped address, with error = 1 and data 0, and address 0x08 stays unmapped in every revision. The register is a
core register like the others: the core reset clears it, so the reserve is on after every core reset, and a ring
reset alone leaves it. An access to 0x09 while the core is in reset or initializing is answered with error = 1, as
for every address. Bits 31:1 read 0 and ignore writes, and a read returns ``disable`` in bit 0.

============== ===========================================================================================
``disable``    behaviour of the fixed ECO revision
============== ===========================================================================================
0              The ECO revision at every port, cycle for cycle, apart from ring accesses to 0x09. The reserve
               refuses the classes with bit 1 clear (DMA writes, host reads and ordinary host writes) while
               ``FREE_COUNT`` is 4 or less, and ``STICKY[4]`` is set as above.
1              No request is refused for the reserve, and the reserve sets no ``STICKY[4]``. Every port behaves
               as in the base revision, cycle for cycle, apart from ring accesses to 0x09 and reads of a
               ``STICKY[4]`` that was set before the bit, which stays set until it is cleared by writing 1.
============== ===========================================================================================

A write to 0x09 changes the register at the ``clk`` edge that ends the cycle of the access, as a write of any other
core register does, and the accept reads the register from the next cycle on. These are the outcomes when it is
written in mid-traffic:

- Set while the reserve holds requests back: a header refused by the reserve at the head of its queue is accepted the
  next time that it is the candidate, from the first cycle after the register changes, unless something else holds
  it back. A DMA write that is the
  candidate with ``FREE_COUNT`` at 4 or less in the cycle of the write, or in any cycle before it, sets
  ``STICKY[4]`` two cycles later, as it would without the write.
- Cleared with ``FREE_COUNT`` at 4 or less: refusals start in the first cycle after the register changes. Entries
  already taken past the reserve stay in use until they are released, so ``FREE_COUNT`` can read below 4 until then.
- Written with the value that it holds: no effect.

The bit may be set only while every host answers a BISnp at once, and cleared only while the slice is idle or every
host answers at once (Snoop-filter slice integration notes, section Revisions).

Which corrected way is written back is given in the Snoop-filter slice specification, section Requests and directory
actions. A write-back counts in ``DIR_WRITE_COUNT``. An error that is not written back is counted in ``SEC_COUNT``
and reaches ``ECC_LOG`` again at every lookup that finds it.

Resets
------

The core reset and the ring reset are independent. Each is asserted by its pin going low, which may happen at any
time, and is synchronized into its own domain by two flops. The pin must stay low for at least four cycles of its
clock while the clock runs. The logic of the domain is reset at the edge E at which it first sees its synchronized
reset, the third or fourth rising edge of its clock after the pin falls. The domain leaves reset at the third or
fourth rising edge of its clock after the pin rises. A transfer whose handshake is at E or earlier is discarded with
the rest of the state of the domain. From E on, every ready and valid of the domain is 0, so no port accepts a
transfer while the logic behind it is in reset.

After ``rst_n`` rises, the core writes the empty codeword to all 2048 sets of the directory. The core readies rise,
and ``STATUS[0]`` reads 1, between 2,050 and 2,060 ``clk`` cycles after ``rst_n`` rises. A transfer offered in the
first cycle in which a ready is high is taken and served normally, and a request to a line that had a live entry
before the reset is not blocked by it.

============================== ================================================= ===================================
ports                          core reset alone                                  ring reset alone
============================== ================================================= ===================================
``m2s_req``, ``m2s_rwd``,      ready 0 from E until initialization ends. Queued  no effect
``dma_wr``                     headers and buffered data are discarded.
``m2s_birsp``                  ready 0 from E until initialization ends. A       no effect
                               BIRsp for a snoop sent before the reset is
                               unmatched afterwards.
``s2m_cmp``, ``dma_cmp``       valid 0 from E. Completions not yet taken are     no effect
                               never sent.
``s2m_bisnp``                  valid 0 from E. Snoops not yet taken are never    no effect
                               sent.
``mc_req``                     valid 0 from E. Requests not yet sent are never   no effect
                               sent.
``mc_credit``                  ignored from E until initialization ends. The     no effect
                               slice then counts 16 credits.
``ring_in``, ``ring_out``      flits are passed on. Requests to this node are    ``ring_in`` is ignored and
                               answered with an error response, as below.        ``ring_out_valid`` is 0 from E.
                                                                                 Flits and a response held in the
                                                                                 node are lost.
``ring_node_id``               no effect                                         may change only while the ring
                                                                                 reset is asserted
``scan_*``                     no effect                                         no effect
============================== ================================================= ===================================

A core reset alone discards every request, snoop and directory entry of the slice, so the parties that hold state
about them must be reset with it. The memory controller returns no credit, after initialization ends, for a request
sent before E, so its request queue must be emptied or reset with the core. No host may hold a copy of a line of the
slice when it offers its first request after the readies rise. The Snoop-filter slice integration notes state both
requirements. Under them the slice never has more than 16 requests outstanding at the memory controller.

The ring side learns that the core is ready through a two-flop synchronizer, so the ring answers requests to this
node with an error response until at most three ``ring_clk`` cycles after the core readies rise, and it may take up
to three ``ring_clk`` cycles after E to start doing so. An access that reaches the core registers while the core is
in reset or initializing is answered with error = 1 in the first empty slot, and an access that the core completed
before the reset is answered normally. A write just before the reset has no lasting effect, because every register
resets.

A ring reset alone clears the ring side. An access in flight in the core completes, and its response is discarded. The
registers keep their values. A request to this node sampled at the edge at which the ring side leaves reset is taken
and served normally, within the same 12 cycles.

Test ports
----------

``scan_en`` and ``scan_mode`` must be 0 in function. In the ``shift`` mode both are 1 and both clocks run at
100 MHz. ``scan_in`` and ``scan_out`` are the ends of 16 chains of at most 800 flops each, chains 0 to 14 on ``clk``
and chain 15 on ``ring_clk``. ``scan_mode`` makes both reset synchronizers follow their pins directly, so the scan
controls the resets. ``scan_out`` has no meaning in function.
