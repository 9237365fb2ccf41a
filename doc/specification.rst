Snoop-filter slice specification
================================

The slice ``snoop_filter_slice`` keeps an inclusive directory of the lines of one DDR5 channel that up to four hosts
may cache, and it orders every request to that channel. The memory expander has four such slices, one for each
channel. Host requests, host writes with data, back-invalidate responses (BIRsp) and peer DMA writes enter on
valid/ready ports. Back-invalidate snoops (BISnp), completions and an ordered stream of requests with write data to
the memory controller leave it. A register-ring node on its own clock gives software access to configuration,
status and error registers. The slice is one flat level with ten SRAM macros, in ASAP7 at 850 MHz.

The ports and everything seen at them, cycle by cycle, are specified in the Snoop-filter slice interface.

Units
-----

=================== =========================================================================== ===================
unit                function                                                                    main state
=================== =========================================================================== ===================
``ingress``         four header queues (``m2s_req``, ordinary host writes, writebacks,          3 headers a queue,
                    ``dma_wr``), the input data registers of the two data ports, and the        2 x 512 data bits
                    round-robin arbiter that loads the candidate register
``write_buffer``    64 lines of 512 bits in two 64x256 macros, the free list of lines and the   64-bit free vector
                    scheduler of the single buffer port
``tracker``         ``TRACKER_DEPTH`` entries, the compare of the candidate against every live  about 85 bits an
                    entry, accept, allocation and the free count                                entry
``tag_pipeline``    eight ways of one 2048x39 macro each, SEC-DED decode and encode, tag        read registers for
                    compare, victim choice, the decision and the directory write register       each way
``back_invalidate`` BISnp issue from entries with snoops to send, BIRsp matching by tracker     2 bits for each
                    index and host                                                              host of each entry
``memory_queue``    the ordered queue to the memory controller, its credit counter and the      16 requests
                    output register
``completion``      the completion queues for hosts and for the DMA engine                      8 and 4 entries
``ring_node``       flit forwarding on ``ring_clk``, the crossing to the core, and the control, about 400 flops
                    status, counter and error registers
=================== =========================================================================== ===================

``TRACKER_DEPTH`` moves the size more than any other parameter, because every entry holds a 38-bit line address that
is compared in every cycle. It may be set from 24 to 48 and is 48, the largest value in that range. Every other size
is fixed. The cell counts below are standard cells before scan insertion,
from the synthesis flow at 1,176 ps and SS on the RTL of commit c003f56.

=============== ===========
depth           cells
=============== ===========
24              23,703
32              27,074
48              33,211
=============== ===========

The requirements estimated about 50,000 cells, which no depth in the range reaches, and no logic was added to reach a
size. The planned size is therefore the synthesized count at depth 48, about 32,000 cells (32,136 on the frozen RTL,
section RTL freeze), and the locked ceiling on cells is twice that, 64,000.

Requests and directory actions
------------------------------

A line address has 38 bits, of which bits 10 to 0 are the set and bits 37 to 11 the tag. A directory entry holds 32
data bits under 7 check bits of a (39,32) Hsiao code.

========== ======================================
bits       field
========== ======================================
0          exclusive
4:1        presence, one bit for each host 3 to 0
31:5       tag
38:32      check bits
========== ======================================

An entry with no presence bit set is empty, and the empty codeword is all zeros. After a core reset the slice writes
it to all 2048 sets before any port is ready, and a decision that empties an entry writes it too. Every accepted
request reads the eight ways of its set once, and the decision then acts as follows. h is the requesting host.

====================== ================================= ========================== ================= =================
request                found in the directory            directory change           back-invalidate   memory controller
====================== ================================= ========================== ================= =================
read shared            miss                              install h in an empty way, victim's hosts    read at once
                                                         or in a victim way
read shared            hit, no other exclusive holder    add h if absent, clear     none              read at once
                                                         exclusive
read shared            hit, another host g exclusive     h only                     g                 read after BIRsp
read own               hit with h alone                  h only, exclusive          none              read at once
read own               hit with other hosts              h only, exclusive          other listed      read after BIRsp
                                                                                    hosts
read own               miss                              install h exclusive        victim's hosts    read at once
read shared or own     miss, every way held              none (served without a     none              read at once
                                                         copy)
clean evict            hit with h                        remove h                   none              none
clean evict            miss, or hit without h            none                       none              none
host write             miss, or hit with h alone         entry emptied              none              write at once
host write             hit with other hosts              entry emptied              other listed      write after BIRsp
                                                                                    hosts
writeback              line has an entry waiting for     none                       none              write at once,
                       BIRsp                                                                          ahead of the wait
DMA write              miss                              none                       none              write at once
DMA write              hit                               entry emptied              every listed host write after BIRsp
reserved opcode 3      anything                          none                       none              none
====================== ================================= ========================== ================= =================

A host write is either a writeback, in which a host returns a line that it holds, or an ordinary write. Both are
decided by the host write rows, and only a writeback is accepted past an entry that waits for BIRsp. An ordinary write
to such a line waits until the entry is ordered and is then looked up, so the table applies to it unchanged.

A decision writes the directory only when the entry of its line changes. A read own by the sole exclusive holder
writes nothing, and neither does a read shared by a listed host while the exclusive bit is clear. A read shared by the
exclusive holder keeps it listed and clears the exclusive bit.

Read shared completes with Cmp-S and read own with Cmp-E. A read served without a copy, a clean evict, a host write
and the reserved opcode complete with Cmp, and a DMA write completes on ``dma_cmp``. Each completion is queued when
its request is ordered. The reserved opcode is also logged as a protocol error.

A victim is the lowest empty way. When no way is empty, it is the first way at or above a rotating pointer, wrapping
past way 7, that no live entry holds. The slice has one pointer for all sets, which moves to the way above each
recalled victim. The pointer is at way 0 after a core reset. The victim is chosen in the match stage, so a request
that decides in the cycle after a recall uses the pointer from before that recall. A read that waits for BIRsp holds
the way in which it installed its host until it is ordered, and a recall entry holds the victim's way until its last
BIRsp. The set compare at accept gives the mask of held ways. When every way of a full set is held, the read is served
without a copy. A recall snoops the victim's hosts with BISnpInv and needs no memory access. The read that recalls is
ordered at its decision, and its tracker entry then becomes the recall entry, with the victim's line address, until
the last BIRsp.

A decision makes at most one directory write. A single-bit error is corrected in the lookup, and an error in the check
bits alone counts as one. When the decision writes the directory, a corrected error in another way stays in the macro
and is corrected, counted and logged again at the next lookup of the set. When the decision writes nothing, the lowest
corrected way is written back. A double-bit error is logged with set and way and counted, and the way counts as empty,
so a miss may install into it. Coherence is lost for the line it held, and the log reports it. A BIRsp that matches no
snoop in flight is a protocol error, logged and dropped.

Ordering and back-invalidate
----------------------------

A BISnp is issued only after every host completion that was queued in or before the cycle of its snoop's decision has
left the slice. The count includes the completions queued in the decision's own cycle, so the snoops of a recall wait
for the Cmp of the read that recalls. A host therefore never sees a snoop of a line ahead of the completion that
granted it the line. The transaction layer must keep that order to each host, which the Snoop-filter slice integration
notes state.

A host answers a BISnp with BIRsp. A host of the next stepping may first write the line back on ``m2s_rwd``, and it
sends the BIRsp only after the Cmp of that write. A writeback is therefore never held by an entry that waits for
BIRsp. It is accepted past that entry and ordered ahead of the waiting read or write, which then takes effect last.
Writebacks have a header queue and a ready of their own, so they never wait behind an ordinary write. The BIRsp port is
always ready outside reset.

Only writebacks pass a waiting entry. A host that writes a line that it does not hold must be ordered after the
waiting request, because a host that the entry snoops may still write back older data, and because the waiting
request may leave a host listed that the write must snoop. An earlier version exempted every host write, and lost a
completed write in that case (Snoop-filter slice design review, R15). An ordinary write is therefore blocked by the
line compare until the waiting entry is ordered, and it waits in its own queue while writebacks go ahead.

Whether a writeback passes a waiting entry is fixed at its accept. It changes no directory entry and sends no snoop,
and its Cmp is queued at its decision, possibly before the BISnp of the waiting entry has left. Order per line is
kept, because the waiting request takes effect last. A writer holds the line alone, so no other host keeps a copy
that the Cmp would hide, provided that a host with a writeback of a line in flight answers a BISnp of that line only
after the writeback's Cmp, as the Snoop-filter slice integration notes require. If the waiting entry were woken and ordered before the writeback decides, the writeback would
be ordered after it, still without a directory change or snoop, so a host that a waiting read made a holder would keep
a copy older than the write. To avoid this, a woken request is not ordered while a writeback that was accepted past a
waiting entry is between its accept and its decision, so every such writeback is ordered while the entry it passed
still waits. The hold lasts at most four cycles, because accepts are withheld while a wake is pending.

A request that waits for BIRsp gives back its places in the memory and completion queues at its decision, and takes
them again, ahead of new requests, when its last BIRsp arrives. Otherwise waiting requests could hold every place in
the memory queue while the writeback that they wait for needs one.

Pipeline
--------

Cycle 0 is the handshake at the input port. An uncontended request reaches ``mc_req_valid`` within 9 cycles of that
handshake, which is the latency limit.

===== =========== ==================================================================================
cycle stage       work
===== =========== ==================================================================================
0     port        header into its queue, data into the port's input register
1     arbitrate   candidate register loaded, data written into its buffer line
2     accept      candidate compared with every live entry, accept, entry allocated
3     tag read    set presented to the eight tag macros
4     correct     read data corrected beside each pair of macros and registered
5     match       tag compare, hit way, presence, exclusive, victim
6     decide      action, new entry into the decision register, enqueue to memory, completion or snoop
7     issue       memory queue head to the output register, buffer read for a write, check bits added
                  into the directory write register
8     port        ``mc_req_valid`` for a read, completion and snoop valid, directory write
9     port        ``mc_req_valid`` for a write
===== =========== ==================================================================================

The drain read of a write is announced to the buffer in the cycle before it takes place, so the buffer port is
scheduled a cycle ahead. Every accepted request reads the tag macros once. A directory write passes through two
registers, the decision register and then the write register, which adds the check bits and the injected error. The
decision register withholds the accept of the cycle after the decision, and the write register takes the tag port in
the cycle after that, two cycles after the decision. Each directory write therefore costs exactly one accept, and
directory writes of consecutive decisions follow each other through the two registers without overrun. A single
register is overrun in that case, as the pipeline model showed (section Protocol model results). A read that converts
its entry into a recall entry does so in the cycle in which it is ordered and its directory write is registered.

The buffer port serves drain reads first and then the waiting input registers, which take the write slot in turn when
both wait. Each data port takes a free line into a register of its own ahead of time and is ready only while it holds
one, so two ports never receive the same line. The host write port takes the lowest free line and the DMA port the
highest, and when both want the last free line they take it in turn. Data is written into its line once, from the
input register, whatever happens to the header in arbitration. The data of a handshake in cycle t is written in cycle
t+1 at the earliest, and its line counts as written, ready for the drain, from cycle t+2. A core reset frees every
line.

A request that writes neither the directory nor the buffer is accepted in every cycle, and one that writes either is
accepted every second cycle. A write that needs a back-invalidate, and a read miss that recalls a victim, hold a
tracker entry for one host round trip, so they are limited to one per entry per round trip. With 48 entries and full
sets, recalling reads fall below one in two cycles once the round trip exceeds about 90 cycles. The throughput
figures are therefore measured on requests that need no back-invalidate.

Buffer lines are held from the handshake until the drain read. Lines that wait for anything other than memory credits
are held by tracker entries, by the DMA ingress (three headers and its reserved line) and by the queues of ordinary
host writes and of writebacks (three headers each) with the reserved line that they share, at most ``TRACKER_DEPTH`` +
11, which is 59 at the depth of 48. A writeback can therefore always obtain one of the 64 lines once the memory queue
drains, also while the ECO's reserve refuses DMA writes and ordinary writes that hold lines.

Accept rules and the one-cycle loop
-----------------------------------

A candidate is accepted when all of these hold:

- no live entry blocks it,
- a tracker entry is free,
- a place is free for it in the memory queue (reads and writes) and in the host or DMA completion queue,
- the decision of the previous cycle wrote no directory entry,
- no woken request waits to be ordered.

An entry blocks a candidate when their line addresses are equal, or when their sets are equal and the entry has not
yet decided. The accept withheld after a writing decision keeps the next lookup behind the directory write. A
writeback is not blocked by the line compare with an entry that waits for BIRsp, so writebacks are held only by
entries that finish without any host action. A header leaves its queue only when it is accepted.

The candidate register is reloaded in every cycle from the next queue, in the rotation ``m2s_req``, ordinary host
writes, writebacks, ``dma_wr``, that holds a header, the current queue coming last. After an accept the current queue
offers the header behind the accepted one. A refused header therefore never holds back the other queues. The next
candidate for accept and the next for refusal are both prepared a cycle ahead, so the reload adds only a 2:1 select.

When the accept is withheld by the directory-write flag or by a woken request, the candidate register keeps its header
and the rotation does not advance. Otherwise a withheld accept would always fall on the same queue when two queues
alternate and one of them writes the directory. A stream of reads and clean evicts on ``m2s_req`` that each write the
directory, accepted every second cycle against DMA writes, withholds the accept five cycles after each of its own
accepts, which is always a DMA cycle, and the DMA writes were never accepted (Snoop-filter slice design review, R16).
Both terms are registers, so the hold selects on the refusal side of the reload and adds nothing to the loop.

The lowest free entry is allocated. Entries and queue places released in cycle t can be claimed again from cycle t+2,
because the free count and the place counts take their releases through a register. A request whose last BIRsp has
arrived is woken, the lowest such entry first, and is ordered in the first cycle that has no decision and room in the
memory queue and in its completion queue. While a woken request waits to be ordered, every accept is withheld, also
while it waits for room.

These terms, the allocation and the reload of the candidate register form one loop that must close in one cycle,
because two requests to one line must never both be accepted. An entry allocated in one cycle is compared in the
next. The free count, the queue reservations and the directory-write flag are registers, so only the compare and the
exemption lie on the loop. The estimate below counts gate levels at about 30 ps each at SS.

============================================================== ======
step                                                           levels
============================================================== ======
38-bit line compare and 11-bit set compare against every entry 5
entry state and writeback exemption                            2
OR of the blocking terms of up to 48 entries                   3
accept, with the registered terms                              1
fan-out to allocation, queue pop and clock-gate enables        4
2:1 reload of the candidate register                           1
total in the base                                              16
ECO reserve term (kept as spare)                               2
============================================================== ======

With about 130 ps for clock-to-output, setup and uncertainty and about 100 ps of wire in the centre column, the loop
needs about 710 ps of the 1,176 ps period in the base. On these figures alone (1,176 - 230) / 30 = 31 levels fit, and
27 once 80 ps of clock skew and the 5% derate of the data path are kept as well, so the ECO's 18 levels fit with room.
The reserve term of section ECO provisions is built from registers and should cost less, but the loop keeps these two
levels of spare in the base at sign-off. The figures are estimates, and the routed slack of the loop in the run record
is the measure.

Memories
--------

================================ ================ =============== ============================================
instances                        macro            size (um)       placement
================================ ================ =============== ============================================
``u_way0`` to ``u_way7``         fakeram7_2048x39 20.33 x 166.6   four facing pairs, MY and R0, pins toward a
                                                                  shared channel
``u_buffer_low`` (bits 255:0),   fakeram7_64x256  33.25 x 46.8    one facing pair in the south band
``u_buffer_high`` (bits 511:256)
================================ ================ =============== ============================================

Every macro sits behind a wrapper (``tag_ram``, ``buffer_ram``). The kit ships only a black box for
fakeram7_64x256, so the project writes simulation models of both macros, with a plain write and the read data
registered at the clock edge. The signal pins lie on one long edge in M4. A tag macro has 92 signal pins spread over
the 166.6 um edge, and a buffer macro has 521 on consecutive M4 tracks of its 46.8 um edge.

The Liberty views of both macros are typical only and carry a 10% derate, so every figure through them is an
estimate. They give 218 ps from clock to read data (240 ps with the derate), 50 ps of setup and about 50 ps of hold at
every corner. The estimated slack at the macro boundaries, with 35 ps of uncertainty, 70 ps clock-to-output and 25 ps
setup for a flop, is:

========================================================= ============= ====================================
path                                                      time left     used by
========================================================= ============= ====================================
set register to the address pins of eight macros          1,021 ps      fan-out over up to 105 um
tag read data to the corrected read register              876 ps        SEC-DED decode, about 260 ps
input data register to the buffer write pins              1,021 ps      about 200 um of wire from the north
buffer read data to the ``mc_req`` output register        876 ps        about 80 um of wire
========================================================= ============= ====================================

Clocks
------

============ ============ ============================== =====================================
clock        port         period                         domain
============ ============ ============================== =====================================
``clk``      ``clk``      1.176 ns (850 MHz), 10 ns      everything but the ring side of
                          in shift                       ``ring_node``
``ring_clk`` ``ring_clk`` 5 ns (200 MHz), 10 ns in shift the ring side of ``ring_node``
============ ============ ============================== =====================================

The two clocks are asynchronous and are declared so in the constraints. A ring access reaches the core registers
through a request and acknowledge handshake with two-flop synchronizers, and its address and data are held stable
until the acknowledge. The core-ready state crosses to the ring side through a two-flop synchronizer. These and the
two reset synchronizers are the only crossings. The three crossing synchronizers and the three handshake flops on the
core side have no reset, so that a core reset cannot cut off an acknowledge while the ring side captures the held
response. They settle within two cycles of their clock. Every flop is clocked on the rising edge. Clock gates are ICG
cells behind the ``clock_gate`` wrapper, with the test enable from ``scan_en``. They gate the wide registers, which
are the tracker entries, header queue entries, data registers and queue storage, and the ring's event counters. The
register groups that the synthesized netlist of the frozen RTL clocks through ICG cells are listed, with their numbers
of flops and the number of gates, in ``scripts/clock_gating.list``, which ``make clock-gating-list`` writes from that
netlist. The own check of clock gating (``make check-clock-gating``, and the same on the ECO and fixed revisions)
traces every flop's clock pin in the final netlist back through buffers and inverters. It fails when a flop of a
listed group is missing or is clocked other than through an ICG cell whose enable a logic cell or a port drives, when
a group holds more flops than listed, or when fewer gates clock flops than the list gives. On the 850 MHz design it
first writes the list again from the synthesized netlist and fails when it differs from the committed one. ``make
check-clock-gating-case`` shows it failing on a copy of the final netlist with one gate bypassed and another's enable
tied high. CI runs both on the placed netlist. The clock tree must keep insertion delay within 350 ps and skew within
80 ps, so that the slice balances with the transaction layer and the memory controller on the same clock.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is synchronized into its own domain by a ``reset_sync``
wrapper, and the logic resets synchronously. Scan flops in ASAP7 have no asynchronous reset, so no flop has one. The
``clock_gate`` wrapper ORs the synchronized reset of its domain into the functional enable, because a gated flop that
resets synchronously resets only while its gate is open.

A core reset alone empties the tracker, the queues and the buffer, discards the requests in them, and reinitializes
the directory. Every core ready and valid is 0 from the edge at which the reset takes effect until the initialization
of 2048 sets ends, and ``mc_credit`` is ignored in that time. The slice then counts 16 credits. The ring keeps
forwarding flits and answers requests to this node with an error response. All registers of the ring map are in the
``clk`` domain and reset with the core.

A ring reset alone clears the ring side of ``ring_node``. ``ring_out_valid`` is 0 and ``ring_in`` is ignored while it
lasts, and an access in flight in the core completes with its response discarded. The core ports and the registers
are unaffected.

No port accepts a transfer while the logic behind it is in reset. The cycle-level behaviour of both resets at every
port is given in the Snoop-filter slice interface, section Resets.

Modes and scan
--------------

The sign-off modes are ``func`` and ``shift``. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both
are 1 and both clocks run at 100 MHz. The design uses full scan with 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``) of at most 800 flops. Chain 15 holds the ``ring_clk`` flops and chains 0 to 14 the ``clk``
flops, so no chain crosses a domain. ``scan_mode`` makes the reset synchronizers follow their pins, so that the scan
controls the resets. The chains are stitched by the flow after placement, and ``scan_out`` is tied to 0 in the RTL.

The placement run at depth 48 stitched 9,637 flops. Chain 15 holds the 107 ``ring_clk`` flops, and chains 0 to 14
hold the 9,530 ``clk`` flops with at most 636 in a chain, well under 800.

Targets
-------

The targets are the specification's limits. The sign-off command checks those marked "sign-off", which the locked
limits file holds, and the project's own scripts measure the rest. There is one hardened level, so no script for
flat timing across a hierarchy is needed.

============================== ================================================================== ===============
target                         limit                                                              checked by
============================== ================================================================== ===============
core clock                     850 MHz (1.176 ns) at SS, 0.63 V, 100 C, hold also at FF           sign-off
clock uncertainty              35 ps for setup, 8 ps for hold, both clocks and modes              sign-off
on-chip variation              5% derate                                                          sign-off
ring clock                     200 MHz (5 ns), asynchronous to the core clock                     sign-off
scan shift                     100 MHz (10 ns) on both clocks                                     sign-off
scan chains                    16 chains of at most 800 flops, full scan                          own script
clock gating                   ICG cells throughout, behind ``clock_gate``                        own script
clock tree                     insertion delay at most 350 ps, skew at most 80 ps                 own script
host channels                  0.47 ns input and output delay                                     sign-off
BISnp and BIRsp                0.53 ns input and output delay                                     sign-off
DMA channels                   0.64 ns input and output delay                                     sign-off
memory controller              0.42 ns input and output delay                                     sign-off
ring                           2.5 ns input and output delay on ``ring_clk``                      sign-off
threshold voltage mix          LVT unrestricted, SLVT at most 35% of cells                        own script
outline                        die of 285.55 x 252.72 um, at most 72,200 um2 (section RTL freeze) sign-off
pin edges                      host channels north, memory controller south, DMA west, ring east  own script
routing                        signals on M1 to M7                                                sign-off
static IR drop                 at most 3% on each rail, 2.0 mW a tag macro, 1.5 mW a buffer macro sign-off
size                           about 32,000 synthesized cells, ceiling 64,000                     sign-off
macros                         ten, at least 29,800 um2 of macro area                             sign-off
throughput, no writes          at least 1,000 accepts per 1,000 cycles                            sign-off
throughput, writes             at least 500 accepts per 1,000 cycles                              sign-off
latency                        at most 9 cycles from handshake to ``mc_req_valid``                sign-off
port behaviour                 unchanged cycle for cycle against the traces of the frozen RTL     own script
physical checks                DRC and LVS with no class of error beyond a stock ASAP7 block      sign-off
ECO                            at most 300 cells added or moved, every target above still met     sign-off
============================== ================================================================== ===============

RTL freeze
----------

The RTL is frozen at commit 73ec268. Every later change to the port behaviour is measured against it: ``make
trace-compare`` rebuilds the frozen RTL from that commit, records the port traces of every testbench run on it and on
the current RTL, and compares them edge by edge. ``make trace-compare-case`` shows that the comparison fails on an RTL
copy whose BIRsp ready rises one cycle late. The ECO revision changes the RTL only through its patch.

The frozen netlist and the outline that 52% starting utilization gives are below, from the synthesis and floorplan
steps of run full-3. The floorplan script rounds the core to whole rows and sites, which leaves it at 51.9%.

=============================================== =====================================
quantity                                        value
=============================================== =====================================
synthesized cells (registers)                   32,136 (9,833)
standard-cell area after scan insertion         6,066 um2
macro area                                      30,208 um2
core                                            281.23 x 248.40 um (69,857 um2)
die, with a 2.16 um margin on every side        285.55 x 252.72 um (72,164 um2)
aspect (die)                                    1.130
utilization of the core                         51.9%
=============================================== =====================================

This outline is fixed. The floorplan script sets this core for every later netlist, the ECO revision's included,
and the locked limits hold the die area to at most 72,200 um2 (goal ``die_area_um2``).

Floorplan
---------

::

                       north: host channels, clk, rst_n
    +-----------------------------------------------------------------+
    | host ingress and RwD input register | BISnp, completions | ring |
    +------+---------------------+------------+---------------------+-+
    | DMA  | W0 | W1  W2 | W3    |  arbiter   | W4 | W5  W6 | W7    | |
    | in-  | MY ch R0 MY ch R0   |  tracker   | MY ch R0 MY ch R0   | | east:
    | gress|                     |  decision  |                     | | ring,
    |      |                     |            |                     | | test
    +------+---------------------+------------+---------------------+-+
    | DMA cmp | buffer MY ch R0  | memory queue and output register   |
    +-----------------------------------------------------------------+
                       south: memory controller

The eight ways form two groups of two facing pairs. Each pair is mirrored so that its pins face a channel, which holds
that pair's read registers, SEC-DED decode and tag compare. Only a hit bit, four presence bits, an exclusive bit and
the victim's tag leave each way for the centre. The centre column holds the one-cycle loop beside the arbiter and the
decision. Host write data enters at the north, DMA data at the west and memory data leaves at the south, and the
buffer sits where these three 512-bit buses meet, under the west group. Signals cross the macros on M5 to M7, since
the macros block M1 to M4 only.

The core area follows from 52% starting utilization, counted as standard cells after scan insertion plus macros over
the core area, which is the definition used by the floorplan tools and by the placement figure of sign-off. The plan
below was made before synthesis, from the estimate of 50,000 cells at a mean of 0.15 um2, including about 7,700 scan
flops of 0.36 um2, which gave about 7,500 um2. The macros take 8 x 3,387 + 2 x 1,556 = 30,208 um2 by their LEF
outlines.

======================================= ===================================================== ==============
quantity                                derivation                                            value
======================================= ===================================================== ==============
core area                               (7,500 + 30,208) / 0.52                               72,515 um2
core height                             north band + tag band + south band, 30 + 166.6 + 55   252 um
core width                              72,515 / 252                                          288 um
aspect                                  288 / 252                                             1.14
utilization                             37,708 / (288 x 252)                                  52.0%
======================================= ===================================================== ==============

The frozen netlist has 6,066 um2 of cells after scan insertion, so the same rule gives a smaller core than the plan.
It is the outline of section RTL freeze, 281.23 x 248.40 um of core (aspect 1.132) in a die of 285.55 x 252.72 um,
which the floorplan script now sets as fixed values.

The tag band is the height of a tag macro. The south band holds the buffer pair, 46.8 um tall, with a 2 um halo above
and below and rows for the output flops of the 571 south pins, which gives 55 um. The north band holds about
1,600 um2 of cells (the header queues, the RwD input register, the BISnp and completion outputs and the ring node).
At no more than 40% local density over the 200 um of width that the host logic uses, this needs 20 um, and the macro
halo and the pin buffers of 714 pins bring it to 30 um.

Across the tag band the width is divided as follows. A tag channel is 14 um wide. Its two 2 um macro halos, about 6 um
of M3 and M5 tracks for the 140 wires that run along it (address, write data and the read data into the registers) at
half track use, 1 um for a power strap pair and under 1 um for the pair's 300 cells give 12 um. The remaining 2 um
hold the buffers that the 50 ps hold of the macro pins needs. A group is four macros, two channels and a 4 um gap
between the back edges of its inner macros.

==================== ============== ================================================================
column               width (um)     contents
==================== ============== ================================================================
DMA ingress          20             DMA header queue and input register
west group           113.3          W0 MY, channel, W1 R0, gap, W2 MY, channel, W3 R0
centre               36             arbiter, tracker, decision, back-invalidate issue
east group           113.3          W4 to W7 as the west group
east margin          5.4            pin buffers of the ring and test pins
total                288
==================== ============== ================================================================

The channel of the outer pair lies 18 + 20.33 + 14 + 20.33 + 4 + 20.33 + 7 = 104 um from the centre line, so every
tag macro is within about 110 um of the loop and the decision.

The buffer channel is 20 um wide. A buffer macro has a signal pin on every M4 track of its edge, so the channel takes
1,042 pin connections in 46.8 um. The 512 read-data wires leave east on M6 over the R0 macro, and the 512 DMA
write-data wires arrive from the west on M6 over the MY macro. Over a buffer macro M6 has 731 tracks at its 0.064 um
pitch, about 650 of them outside the straps, so either bus fits. The 512 host write-data wires arrive from the north
and run down the channel on M5 and M7, which give 20.8 and 15.6 tracks a micrometre, so they need 14.1 um. With the
two 2 um halos this gives 18 um, and the write-data multiplexer takes the rest.

The pins are placed by interface on the edges of the block. North and south pins are on M5 and east and west pins on
M4. Both layers have a 0.048 um track pitch in the ASAP7 technology LEF, so an edge of 288 um has 6,000 tracks and one
of 252 um has 5,250. The core edges are used below, and the die edges are a little longer.

======= ======================================================= ===== =============== ========================
edge    ports                                                   pins  length at 2     share of the edge
                                                                      tracks a pin
======= ======================================================= ===== =============== ========================
north   ``m2s_req`` 60, ``m2s_rwd`` 572, ``s2m_cmp`` 22,        714   68.5 um         24% of 288 um
        ``m2s_birsp`` 10, ``s2m_bisnp`` 48, ``clk``, ``rst_n``
west    ``dma_wr`` 560, ``dma_cmp`` 10                          570   54.7 um         22% of 252 um
south   ``mc_req`` 570, ``mc_credit`` 1                         571   54.8 um         19% of 288 um
east    ring 100, ``ring_clk``, ``ring_rst_n``, scan 34         136   13.1 um         5% of 252 um
total                                                           1,991
======= ======================================================= ===== =============== ========================

These are the block's 1,991 signal pins. The layout's DEF lists 1,993 pins, because the supply pins ``VDD`` and ``VSS``
of the mesh are pins there too.

Every edge holds its pins at a spacing of two tracks with a wide margin. Even at four tracks a pin the north edge
would use 137 um of its 288 um. The outline is therefore set by area, not by pins, and the pins of each interface are
spread over the part of the edge nearest their logic. The ``m2s_rwd`` data pins sit above the west group, where the
write data turns down to the buffer, and the ``mc_req`` pins sit below the memory queue. The floorplan script derives
these numbers from the synthesized netlist, finds macros and pins by query, and places the pins by interface on these
edges.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails along the rows, M5 and M6 straps that pass over the macros and reach their M4 supply
pins, and an M8 and M9 mesh that forms the supply pins of the block. The limit of 3% on each rail is the block's own
share of the drop, since the drops of the levels of a hierarchy add.

=================================== ============================================
quantity                            value
=================================== ============================================
tag macros                          8 x 2.0 mW = 16.0 mW
buffer macros                       2 x 1.5 mW = 3.0 mW
macro current at 0.63 V             30 mA
limit on each rail                  3%, 18.9 mV at 0.63 V and 21 mV at 0.7 V
share of the M8 and M9 mesh         1%
share of the M5 and M6 straps       1%
share of the rails and via stacks   1%
=================================== ============================================

The tag macros draw most of the current and stand in a 166.6 um band, so the M5 and M6 straps over them must reach
the M4 supply pins of every macro, and the strap pitch over the tag band is set by the 1% share. The sign-off IR check
takes the macro powers above, with power sources on the top mesh at the pitch at which the chip feeds it. The cell
power comes from the activity of the workload run. The macro powers are given figures, not derived from the
typical-only views.

Timing budgets
--------------

Every port is registered at the boundary, ready outputs included, because 420 to 640 ps of the 1,176 ps period are
spent outside. The port budgets are taken between clock edges at the flops of the slice and of its neighbours, which
balance their insertion delay to the same clock. A boundary flop has about 70 ps from clock to output and 25 ps of
setup in the SS library, and the setup uncertainty is 35 ps.

===================================== ======== =================== ===================
interface                             budget   left on an input    left on an output
                                               path                path
===================================== ======== =================== ===================
host channels (``m2s_req``,           470 ps   646 ps              601 ps
``m2s_rwd``, ``s2m_cmp``)
BISnp and BIRsp                       530 ps   586 ps              541 ps
DMA (``dma_wr``, ``dma_cmp``)         640 ps   476 ps              431 ps
memory controller                     420 ps   696 ps              651 ps
ring (of 5,000 ps)                    2,500 ps 2,440 ps            2,395 ps
===================================== ======== =================== ===================

The time left covers the wire and buffers between the pin and its flop, less 5% for on-chip variation. An input
reaches its flop through at most a few gates. The deepest input paths are the readies of the output channels, which
reload the output register through about four levels, and the valid of a data port, which enables the clock gate of
its input register. Both fit in the 476 ps of the DMA budget with room for wire from the west edge. Inputs are driven
by BUFx2_ASAP7_75t_L and outputs load 4 fF in the constraints.

The 1 GHz grade
---------------

The grade is the same slice for a controller that runs the core clock at 1 GHz. It has the RTL of the frozen commit
and the same ECO patch, the outline, pins and pin order of the 850 MHz base, and every target of section Targets
with the core clock at 1.000 ns in the functional mode. The port budgets stay in picoseconds, because the wires to
the neighbours do not get shorter, and take a larger share of the period. The macro powers for the IR check are the
850 MHz figures scaled by 1000/850 and rounded up (2.36 mW a tag macro, 1.77 mW a buffer macro). Its limits are in
``signoff/snoop_filter_slice_1ghz.limits.toml``, and its constraints, ``constraints/func_1ghz.sdc``, set the core
period and then read the functional constraints of the base. The scan shift mode is the base's.

At 1,000 ps the time inside the block after the 35 ps uncertainty, and after the 25 ps setup or 70 ps clock-to-output
of a boundary flop, is:

===================================== ======== ================== =================== ===================
interface                             budget   inside the block   left on an input    left on an output
                                                                  path                path
===================================== ======== ================== =================== ===================
host channels                         470 ps   495 ps             470 ps              425 ps
BISnp and BIRsp                       530 ps   435 ps             410 ps              365 ps
DMA                                   640 ps   325 ps             300 ps              255 ps
memory controller                     420 ps   545 ps             520 ps              475 ps
ring (of 5,000 ps)                    2,500 ps 2,465 ps           2,440 ps            2,395 ps
===================================== ======== ================== =================== ===================

The DMA inputs are the tightest. The valid of ``dma_wr`` enables the clock gate of the DMA input data register, whose
518 flops lie along the west edge. The tree reaches that gate through the levels above its own subtree, about 165 ps
ahead of the flops, and the gate's setup check is against that early edge. The gates of the three entries of the DMA
header queue have the same shape on a smaller scale. In the grade, a gate whose enable still misses setup after the
first timing repair on the built tree takes the SLVT flavour of the ICG cell and, where that is not enough, one BUFx2
ahead of its clock pin. The gate and its flops are then clocked 30 to 40 ps later. That skew is useful because these
flops take their data from the DMA ports, whose input paths are short. Every other flop keeps its clock, so the mean
arrival that the port budgets count from moves little. The skew of the tree stays within the 80 ps of section
Targets, and the port registers within the 50 ps of the mean that the sign-off allows at 1 GHz.

The accept loop keeps the levels of section Accept rules and the one-cycle loop. At 1,000 ps, (1,000 - 230) / 30 = 25
levels fit, and 22 once 80 ps of clock skew and the 5% derate are kept, so the base's 16 levels and the ECO's 2 fit
with 4 to spare. The reserve term of the ECO is built from registers. The routed slack of the loop, and the margin
left for the reserve term after three levels of 30 ps, are in the run records of the grade.

The testbench runs every run at the grade's period too, with the ring clock of section Testbench clocks.

ECO provisions
--------------

The next revision accepts DMA writes and host reads only while more than four tracker entries are free, and sets
``STICKY[4]`` when that reserve refuses a DMA write. The last four entries are kept for writebacks. Within the reserve
ordinary host writes are refused too, because they can themselves need snoops and would otherwise fill it
(Snoop-filter slice design review, R6). Writebacks, clean evicts and the reserved opcode need no snoop and are
accepted within the reserve. The change is made as an ECO of at most 300 cells on the signed-off database.

An earlier form of the rule kept one queue for all host writes and accepted a host write within the reserve only when
its line matched an entry that waits for BIRsp. It deadlocked through that queue, as the message model shows (section
Protocol model results). A refused host write stayed at the head of the queue, so a writeback behind it never reached
the compare and the snooped host never answered (R11). Writebacks now have a header queue and a ready of their own,
so a refused ordinary write never stands ahead of a writeback, and the reserve needs no line compare.

The base provides for it in these ways:

- the free count of the tracker is a register, readable on the ring as ``FREE_COUNT``,
- the class of the candidate (read, clean evict, ordinary write, writeback, DMA write) is a register,
- ``STICKY[4]`` is reserved and reads 0,
- writebacks accepted past a waiting entry are counted in ``WRITEBACK_PAST_WAIT_COUNT``,
- the accept loop keeps two gate levels of spare for the reserve term,
- placement room is left near the accept logic.

The reserve term is the registered free count against four and the registered class of the candidate, so it joins
the registered terms of the accept and adds no compare to the loop.

The rule is judged on ``FREE_COUNT``, which counts an allocation in cycle t from cycle t+1 and a release in cycle t from
cycle t+2. The registered count is therefore never above the true count, and the reserve can only refuse early, never
accept into the last four entries. The class register holds the opcode of a host request (0 read shared, 1 read own,
2 clean evict, 3 reserved) and 4 for an ordinary host write, 5 for a DMA write and 6 for a writeback. The refused
classes are exactly those with bit 1 clear, so the reserve term is ``FREE_COUNT`` <= 4 and not bit 1 of the class. A
reserve refusal does not hold the candidate register, so the rotation goes on to the other queues.

``STICKY[4]`` is set in every cycle in which the candidate is a valid DMA write and ``FREE_COUNT`` <= 4, whether or not
a line compare, a full queue, the directory-write flag or a woken request also holds it back in that cycle. These terms
are registers, so the record adds nothing to the loop. The bit
is a core register like bits 3 to 0. The core reset clears it, a ring reset leaves it, and an event in the cycle of a
clearing write is recorded after the clear.

Writebacks, clean evicts and the reserved opcode release their entries at their decisions without any host action, so
the last four entries are kept for requests that need no snoop, and a writeback waits for one of them at most until
such a request decides. A capacity recall is tracked in the entry of the read that found the victim, so no entry is
allocated other than at accept. A request behind a refused header in its queue waits with it. A clean evict behind a
refused read is therefore accepted only once the read is, which is harmless because a host answers a BISnp of a line
whose clean evict is in flight at once (Snoop-filter slice integration notes). Once the reserve is left, a freed entry
goes to the first candidate in the rotation. While reads are refused no host can obtain a new line, so apart from the
reserved opcode, a protocol error recorded in ``STICKY[3]``, the requests that can take a freed entry ahead of a DMA
write or a read are bounded by the lines that the hosts hold. No bound in cycles is given.

The testbench of the ECO revision, ``eco/tests.patch``, adds a test of next-stepping hosts against the reserve
(``test=reserve_next_step``). DMA writes to lines that one host holds dirty fill every entry but the reserve and wait
for that host. An ordinary host write and a read then head their queues and are refused, and the host's writebacks and
BIRsps must still complete every waiting write. The test also checks that ``STICKY[4]`` is set. A checker in every run
fails any DMA write, read or ordinary write accepted while four or fewer entries can have been free.
``test=reserve_edges`` covers the reserve at exactly five and four free entries, the first accept after a release, a
release and an allocation in one cycle, and a woken request. ``test=reserve_sticky`` sweeps a single refusal across
the clearing write of ``STICKY[4]``, and ``test=reserve_resets`` resets the core alone and the ring alone with the
reserve engaged, with an access in the first cycle after each. The new tests are chained into existing runs, so the
revision keeps twelve. Tests that held every entry with reads (``test=occupancy``) hold all but the reserve instead.
``make eco-trace-compare`` shows that runs in which the reserve never refuses are alike at the ports against the frozen
RTL, and that every other run first differs at or after the first refusal.

New flops are spare flops of the base, on its clock leaves and in its scan chains, and the logic is bound to spare
gates (section Spare cells and the metal-only ECO). Idle buffers and inverter pairs near the ECO point may be reused,
as the reference on ECO with existing buffers and inverters describes. The ECO is a script on the frozen database,
with its RTL and test change as a patch, and it has its own sign-off configuration with the same limits.

Spare cells and the metal-only ECO
----------------------------------

Both revisions ship, so the ECO revision shares every base layer with the base and differs from it in metal and via
layers alone. A lot can then be split into either revision late, and a fault found after tapeout can be mended the
same way. For this the base of each grade carries spare cells, and the ECO revision binds its new logic to them.

Kinds
~~~~~

The kinds are those that the reserve change needs once its cones are mapped onto a small set of cells. The patched
RTL, mapped onto the gates below alone, gives the cones that the ECO copies (section ECO binding). On the 850 MHz
base of run full-7 they took 90 gates (28 NAND2, 17 NOR2, 4 NOR3, 3 NAND3, 8 AOI21, 7 OAI21, 5 OAI22, 10 INVx1, 4
INVx2 and 4 BUFx2) and two flops. The reserve term is 5 of these gates, the next state of the event register a few
more, and the read-back of ``STICKY[4]`` through the ring's read multiplexer the rest, because that multiplexer's bit
4 is built again from the registers that it selects. Another 14 buffers feed loads far from their drivers.

============ =================================== ===================================================================
kind         cell                                use
============ =================================== ===================================================================
NAND, NOR    NAND2x1, NAND3x1, NOR2x1, NOR3x1    any function, with inverters
AOI, OAI     AOI21x1, AOI22x1, OAI21x1, OAI22x1  two levels in one cell, such as the reserve term and the read
                                                 multiplexer
inverter     INVx1, INVx2                        polarity, and the drive of the accept term
buffer       BUFx2                               a far load fed beside its driver
delay        HB1xp67                             hold on a new path
flop         SDFHx1                              a new register, of the kind that scan insertion uses
tie          TIEHIx1, TIELOx1                    one of each in every group, so that a three-input gate can serve
                                                 two inputs without an inverter
============ =================================== ===================================================================

All are LVT. Spares take no part in the function of the base.

Groups
~~~~~~

================ ================================================== ====== =============================================
group            place                                              cells  content
================ ================================================== ====== =============================================
reserve cluster  within 10 um of the load of ``free_available``     49     the reserve term three times over, the event
                 in the tracker, where the accept term is formed           register's next state, and two flops
ring cluster     within 10 um of ``STICKY[3]``                      142    the read-back cone of ``STICKY[4]`` with half
                                                                           again in hand, its set, hold and clear terms,
                                                                           and four flops
count feed       within 10 um of the mean place of the six          12     8 BUFx2, 2 INVx1, TIEHIx1, TIELOx1
                 free-count registers
class feed       within 10 um of the mean place of the three class  8      4 BUFx2, 2 INVx1, TIEHIx1, TIELOx1
                 registers
channel groups   every 40 um along each of the four tag channels,   16     2 NAND2, 2 NOR2, AOI21, OAI21, AOI22, OAI22,
                 16 in all, inside the channel                             2 INVx1, 2 BUFx2, HB1xp67, SDFHx1, TIEHIx1,
                                                                           TIELOx1
grid groups      one every 40 um over the rest of the standard-cell 16     as a channel group
                 area, in rows from the middle of the band above
                 the tag ways downward, moved out of the macros
                 along its row and left out within 20 um of
                 another group, 23 or 24
================ ================================================== ====== =============================================

The reserve term reads the free count and the class from 60 to 90 um away, so the two feeds give each of those
registers a buffer beside it, as the ECO feeds a far load (section ECO binding). The groups hold 835 cells in the
850 MHz base (84.1 um2, 1.9% of its routed cells), 45 of them flops, and 851 in the 1 GHz base, whose grid has one
group more because its clusters, which follow their registers, lie elsewhere. Each channel group lies between a
mirrored way and the way that faces it, so the read registers, decode and compare of every pair have spares on their
own side of the macros, where M1 to M4 are blocked. The two clusters are 80 um apart in the 850 MHz base and 94 um in
the 1 GHz base, so each new register has a site of its own beside the register that it joins (design review, S2).

Insertion
~~~~~~~~~

The spare stage runs in the placement step, after the first global placement and before the scan chains are
stitched. It finds each cluster's register by its RTL name and stops with an error when the name matches no cell,
or more than one. The reserve cluster is centred on the functional load of ``free_available`` (it has one, the gate
that forms the accept term), and the ring cluster on ``STICKY[3]``. Channels are found from the tag macros' orientation and place, and the grid
from the core. Each group is packed on legal sites in a block of rows around its centre, a site apart, clear of
the macros and the tap cells, and its cells are then held (FIRM) while the rest of the placement makes way. The
stage stops with an error when a cluster cell lies more than 10 um from its centre, a small group's cell more than
20 um, or a channel group's cell outside its channel.

Gates, delay cells and tie cells are dont_touch, with every input on the group's TIELO net and the output open. The
tie nets are dont_touch too, so that no repair buffers them. Spare flops are not dont_touch, because the tree
builder stops on a dont_touch flop (design review, S1). Their D is on the TIELO net, their clock pin on the core
clock's root net and their scan enable on ``scan_en``. The tree builder then balances them as sinks of ungated
leaves, and the scan stitching puts them into the core chains like any other flop, so the design stays full scan
and no spare is an unclocked endpoint. They add 45 or 46 flops to the 15 core chains, which hold at most 652 flops
when stitched at placement and 667 once linked again by clock leaf (run full-7).
``STICKY[3]`` and ``ev_accept`` have no enable and sit on ungated leaves too, so a new register on a spare flop
joins an existing leaf of the kind that its neighbour has.

ECO binding
~~~~~~~~~~~

The ECO synthesizes the patched RTL as before, and maps it a second time onto the gate kinds of the spares alone.
The change has two parts. The reserve term enters the accept term at one cut point, the input of the gate that reads
``free_available``, through the five gates in the table below. Every register whose next state follows from the
accept (the entries, the free count, the ingress queues) then changes through that one input, so none of their cones
is copied. The other part is the registers that the patched RTL adds and the one register of the base whose next
state changes apart from the accept (bit 4 of the ring's response data). Their cones are copied from the second
mapping, from the register back to registers, ports and equal gates of the base, which are used again. The
equivalence of the ECO netlist with the patched RTL, in the ECO's sign-off, proves that the cut and the copies
together give the patched function.

- Each new gate aims at the mean place of the drivers of its inputs and the loads of its output, and is bound to the
  nearest free spare of its kind. A neighbour that is itself new counts at its own aim, and the aims are settled in
  four passes over the new gates, in the order in which the copy made them (drivers first). The reserve term aims at
  the load of ``free_available``. The stage reports each spare taken and its distance from its aim.
- A new register is the spare flop of its unit's cluster (the tracker's reserve cluster, the ring's ring cluster)
  nearest to the register beside which it is named. It keeps the clock leaf and the chain place that it has, and
  only its D is connected, from a tie to the copied cone. ``STICKY[4]`` builds its set, hold and clear terms into
  that D from spare gates.
- Inputs are taken from the nearest net of the same polarity in the buffer and inverter tree of their driver, as
  the reference on ECO with existing buffers and inverters describes. A load more than 20 um from its driver is
  fed through a spare buffer when one lies within 20 um of the driver, and is connected directly otherwise.
- The cells of the old cone stay in place and connected, their output without loads, because a metal-only change
  removes nothing.

The reserve term on the QN outputs of the registers is, with ``f`` the free count and ``k`` the class:

======== ========================================= =======================================================
gate     inputs                                    output
======== ========================================= =======================================================
AOI21    ``!f[1]``, ``!f[0]``; ``!f[2]``           high when ``f[2:0]`` is above 4
NAND3    ``!k[1]``, ``!f[5]``, ``!f[4]``           low when the class is refused and ``f[5:4]`` is 0
NOR2     the two above                             refused class and ``f`` <= 4 apart from ``f[3]``
AOI21    NOR2 and ``!f[3]``; ``!free_available``   high when the accept may go on
INVx2    AOI21                                     the accept term's load, in place of ``!free_available``
======== ========================================= =======================================================

The loop gains the AOI21 and the inverter, two gate levels, as section ECO provisions keeps in the loop's slack.

Only the nets whose pins change are routed again. Every other net is held: the bound layout is written as DEF, a
scratch copy makes each other net a special net with its wiring as special wiring, the router routes the changed
nets alone in that copy, and their wiring is spliced into the bound layout. The stage then compares the wiring of
every other net, special nets included, and every cell with its place, against the base, and stops on any
difference. Nothing is added to or taken from the base layers, fill included. The ECO's sign-off configuration keeps
``base_layers``, ``placement`` and the whole ``clock_tree`` with no exception, beside ``ports``, ``pins``,
``pin_order`` and ``outline``. Its goal of at most 300 cells added or moved stays, and is met with none.

The stage has no timing repair. A spare delay cell or an existing buffer is all that a hold miss on a new path could
take, and a metal-only change cannot resize or buffer a path that it does not touch, so the stage stops when its own
extraction shows a negative slack in either mode at either corner.

Reserve disable
---------------

Release 1.3 adds the register ``RESERVE_CONTROL`` (Snoop-filter slice interface, section Register ring) to the ECO
revision as a second metal-only change, the fix, made on the final database of the ECO revision of each grade. Its
RTL change is ``eco/reserve_disable/rtl.patch``, applied after ``eco/rtl.patch``. The masks of release 1.2 are taken
as made: the fixed revision keeps every base layer of the base and the ECO revision, and the ECO revision's wiring on
every net whose pins the fix does not change.

Function
~~~~~~~~

The register is one flop in the ring registers, in the core domain. It is written as ``ERR_INJECT`` is:

- load when the access strobe ``core_access``, ``core_write``, the core ready and not the core reset hold and the held
  address ``core_address`` is 0x09,
- data ``core_write_data[0]``,
- cleared by the synchronized core reset, and kept otherwise.

The held address and data are loaded in the core domain from the ring side's request registers, which stay stable
while the ring request is up, and ``core_access`` follows the synchronized request by one cycle. The new flop reads
only these core registers, so its crossing is the one that every core register write already has, under the same
bound. The read returns the flop in bit 0 of the response data for a served read of 0x09, and 0x09 becomes a mapped
address, so the unmapped-address term of the response error no longer holds for it. An access to 0x09 while the core
is in reset or initializing is still answered with an error, by the terms of the error that are not the address.

The flop's output ``disable`` enters the tracker in two places, both formed from registers in the cycle before the
edge that they reach. The reserve term becomes ``FREE_COUNT`` <= 4 and not bit 1 of the class and not ``disable``. The
next state of the event register that sets ``STICKY[4]`` gains the same ``not disable``. A DMA write refused in the
cycle before the bit is set is therefore recorded, because the condition is applied where the refusal is formed and
never after the event register (design review, F5).

Cut points
~~~~~~~~~~

The fix rebuilds no multiplexer. Each changed next-state net is cut at one point and the change is made there from
spare gates. The registers give QN, so ``!a[i]`` below is the QN net of bit i of the held address ``core_address``,
``!w`` that of ``core_write``, ``!d`` that of ``core_write_data[0]``, ``!s`` that of ``core_access`` and ``!r`` that
of the new flop. No true value of these registers is needed, so no inverter of theirs takes a load.

=================================== =========================================================================
net                                 spare gates, inputs in pin order
=================================== =========================================================================
six zero bits                       NOR2 of NAND3 (``!a[7]``, ``!a[6]``, ``!a[5]``) and NAND3 (``!a[4]``,
                                    ``!a[2]``, ``!a[1]``)
``a[3]`` and ``a[0]``               NOR2 (``!a[3]``, ``!a[0]``)
0x09                                INV of a NAND2 (six zero bits, ``a[3]`` and ``a[0]``)
``served_n``, low on an access of   NAND2 (0x09, ready term)
0x09 that can be served
load of ``r``                       NOR3 (``served_n``, ``!s``, ``!w``)
next state of ``r``                 OAI22 (``!load``, ``!d``; ``keep_n``, ``!r``), with ``!load`` an INV of the
                                    load and ``keep_n`` a NAND2 (``!load``, not in reset)
read data bit 0, at D of            INV of AOI21 (read term, ``!load``; old next state), with the read term a
``core_response_data[0]``           NOR3 (``served_n``, ``!s``, ``!r``), so a served access of 0x09 that is
                                    not a load
mapped-address term, at each input  INV of AOI21 (six zero bits, ``a[3]`` and ``a[0]``; mapped term), or, where
of the error's gates that reads it  synthesis formed the unmapped term, AOI21 (six zero bits, ``a[3]`` and
                                    ``a[0]``; INV of the unmapped term)
``disable``                         INVx2 (``!r``)
reserve term                        NOR3 (the two inputs of the reserve NOR2, ``disable``) at the input of the
                                    AOI21 that the NOR2 drove
event register                      NOR3 (the two inputs of the NOR2 that formed its next state, ``disable``)
                                    at its D
=================================== =========================================================================

The ready term (core ready and not in reset), the mapped-address term and the inverted core reset are found by their
function, since synthesis forms them differently in the two grades. The stage evaluates the nets of the response
error's next-state cone from the Liberty functions of their drivers, over all 256 addresses and over every value of
the core ready, the reset synchronizer, ``scan_mode`` and ``rst_n``, and takes the nearest net that equals the term
or its complement. It stops when it finds none. In the 850 MHz ECO revision the error is a NAND2 of the mapped term
and the ready term, and at 1 GHz an AO332 that reads the unmapped term and the complement of the ready term.

The cut of the response error is on the mapped term, not on the final error, so that the other causes of an error,
the core in reset or initializing, still answer 0x09 with one (design review, F3). For an address other than 0x09,
for a write, and while the core is in reset or initializing, ``served_n`` is 1 and every cut gives the old
function. Bits 31:1 of the read data are 0 for 0x09 in the old function, because the read multiplexer selects no
register for an unmapped address, and stay so. The gates between the reserve NOR3 and the accept load, and every
compare input of the accept term, are those of the ECO revision, and no gate of the reserve term comes from outside
the reserve cluster (design review, F2). The decode and the read and error cuts use ring-cluster spares, the reserve
and event NOR3 reserve-cluster spares. A kind that runs out in its cluster is taken from the nearest group that has
it.

The new register is a free spare flop of the ring cluster, which keeps its clock leaf and chain place, so the clock
tree and the chains do not change. Every spare flop hangs on an ungated leaf of ``clk`` (section Spare cells and the
metal-only ECO), so the flop gets an edge in every cycle, for each load and for the clear. The stage traces the
flop's clock pin back through the tree's buffers and inverters and stops unless it reaches the ``clk`` port without
a clock gate. The equivalence checks of the fix's sign-off (``equiv`` against the fixed RTL's netlist, ``rtl``
against the fixed RTL) prove that the cuts give the patched function.

Timing
~~~~~~

The accept loop's worst path, the line compare into the accept load, gains nothing. The reserve term's path from the
registered count and class terms passes the NOR3 in place of the NOR2, one gate level as before but with a third
series transistor, and then the AOI21 and INVx2 of the ECO revision. The path from ``r`` is a register output with a
whole period: the inverter beside ``r``, about 80 um of wire at 850 MHz and 94 um at 1 GHz between the two clusters,
and the same three gates. In release 1.2 the reserve term had +236.9 ps at 850 MHz and +116.9 ps at 1 GHz, so a few
picoseconds for the NOR3 leave it far from the loop's own worst path. The read and error cuts add two gate levels to
next-state paths of the ring registers, which start at the held address and data, some 900 ps before the edge at
850 MHz.

Binding, routing and the start database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix has a stage of its own, ``flow/eco_fix.tcl``, which starts from the ECO revision's final database of the
same grade. The release 1.2 stage keeps its function. The steps that both stages share (spare binding, the reuse of
buffer and inverter trees, far loads, the spare report and the release of changed nets) moved into
``flow/eco_common.tcl``, and the digests show that the stage still makes the ECO revisions of release 1.2 (run
full-8). Before it binds anything, the fix's stage compares its start with digests of release 1.2 committed in
``eco/release-1.2.digests``: one of the base layers (every cell with its master, place and orientation, taps and fill
included) and one of the wiring of every net of the ECO revision, regular and special, for each grade. It stops with
a named error when either differs, because a fix that fits a rebuilt database need not fit the masks as made
(design review, F1). ``scripts/layout_digest.py`` writes and checks the digests.

Each new gate is bound to the nearest free spare of its kind in its cluster, aimed at the mean place of its input
drivers and output loads. Inputs are taken from the nearest net of the same polarity in the buffer and inverter tree
of their driver, and a load more than 20 um from its driver is fed through a spare buffer within 20 um of the driver,
as in the reserve change. Only the nets whose pins change against the ECO revision are routed, in a scratch layout
in which every other net is held as special wiring, and their wiring is spliced into the bound layout. The stage's
wiring check then compares every other net, the ECO revision's own changed nets included, and every cell with its
place, against the ECO revision.

Hold on a new path can be mended only with a spare delay cell (design review, N4 of release 1.2). Before routing,
the stage times the hold of every path through a new gate at the fast corner, with the ECO revision's extracted wires
and no wire on the changed nets, which makes the data paths faster than they will be. A path below the hold target
gets the free spare HB1xp67 nearest its endpoint, between the endpoint and its net, and is timed again. This is done
only where a new gate drives the endpoint's net, so that every path that the delay cell slows is a new one. A miss at
an endpoint that paths of the ECO revision share, such as a load of the accept term, stops the stage instead, since a
delay cell there would slow the loop. The target is 0 ps in the build. After routing, the stage's own extraction
times both modes at both corners and stops on any negative slack.

Verification
~~~~~~~~~~~~

The fixed revision's testbench is the ECO revision's with ``eco/reserve_disable/tests.patch``, which adds five tests
in ``tb/fix_tests.svh`` and chains them onto existing runs, so the bench keeps twelve runs. The reference model holds
the register and the spans in which the reserve may be off, and the ECO revision's reserve check at the ports asks it
whether the reserve was in force. In the existing tests it always was.

=================== ================================================================================================
test                checks
=================== ================================================================================================
``fix_register``    read-back and reserved bits, 0x08 unmapped, writes to the eight one-bit neighbours of 0x09
``fix_disable``     with the bit set every entry takes a DMA write, reads and DMA writes are accepted within the last
                    four entries and ``STICKY[4]`` stays 0; cleared while idle, the reserve is back
``fix_resets``      a ring reset alone and a core reset alone in mid-traffic with the bit set, the first access to
                    0x09 after each, and accesses while the core is in reset and initializing
``fix_midtraffic``  the bit set and cleared in mid-traffic with hosts that answer at once, a refused DMA write
                    accepted after the set, and a sweep in which the refusal in the cycle before the set is recorded
                    in ``STICKY[4]``
``fix_evict``       a clean evict behind a refused read accepted only once the read is (design review, E4)
=================== ================================================================================================

Each new test fails on the ECO revision's RTL, at its first access to 0x09. ``make fix-trace-compare`` runs the ECO
bench on the ECO revision and on the fixed revision, which never writes the register there, and the base bench on the
frozen RTL and on the fixed revision with the register held at 1 from time zero. Both pairs must be alike at every
port apart from the ring responses to 0x09, and both fail in every run on the bad input of ``eco-trace-compare``.

Sign-off names
--------------

===================== ================================================================================================
item                  name
===================== ================================================================================================
level                 ``snoop_filter_slice``, the only hardened level
limits                ``signoff/snoop_filter_slice.limits.toml``, and ``signoff/snoop_filter_slice_1ghz.limits.toml``
                      for the 1 GHz grade, both locked
configurations        ``signoff/snoop_filter_slice.toml``, and ``signoff/snoop_filter_slice_eco.toml`` and
                      ``signoff/snoop_filter_slice_eco_fix.toml`` with the same limits;
                      ``signoff/snoop_filter_slice_1ghz.toml``, ``signoff/snoop_filter_slice_1ghz_eco.toml`` and
                      ``signoff/snoop_filter_slice_1ghz_eco_fix.toml`` for the grade
modes                 ``func``, ``shift``
throughput figures    ``FIGURE nowrite_accepts_per_kcycle N`` and ``FIGURE write_accepts_per_kcycle N``, checked as
                      ``bench_nowrite_accepts_per_kcycle`` and ``bench_write_accepts_per_kcycle``
latency figure        ``FIGURE mc_latency_max_cycles N``, checked as ``bench_mc_latency_max_cycles``
===================== ================================================================================================

The throughput figures count accepted requests per 1,000 cycles under continuous offer of requests that need no
back-invalidate, and the workload run of the testbench prints them. The write figure is the lowest of four phases,
which are DMA writes alone, host writes alone, both together, and host reads that write the directory. The latency
figure is the longest time from handshake to ``mc_req_valid`` of uncontended requests of every kind.

Testbench clocks
----------------

The testbench drives ``clk`` at the period that each run is given (``+period_ns``), 1.176 ns for the 850 MHz design
and 1.000 ns for the grade. It drives ``ring_clk`` at 5.036 ns, starting 0.731 ns after time zero. In the product the
two clocks are asynchronous, so the ring edges must meet the core edges at every phase, not at a few fixed ones. The
ring period is 0.7% above the 5 ns at which the ring is timed, so the ring is never clocked faster than its
constraint.

================================ ================= ================= ==================================================
core period                      ring period less  drift of a ring   phases visited
                                 whole core        edge against clk
                                 periods
================================ ================= ================= ==================================================
1.176 ns                         5.036 - 4 x 1.176 332 ps a cycle    294, 4 ps apart, over 294 ring cycles
1.000 ns                         5.036 - 5 x 1.000 36 ps a cycle     250, 4 ps apart, over 250 ring cycles
================================ ================= ================= ==================================================

Each ring edge therefore falls later in the core period than the one before, and every run that uses the ring sweeps
the whole core period many times. The three periods are multiples of 4 ps and the ring clock starts an odd number of
picoseconds after the core clock, so a ring edge never coincides with a core edge in simulation. The bench used a ring
period of exactly 5 ns before. Against 1.000 ns that is five core periods, which held every ring edge 0.731 ns after a
core edge.

The ``ERR_INJECT`` re-arm sweep (``test=rearm``) needs each of its ring writes to land a fixed number of core cycles
after the ring edge that launches it. The node takes the flit at the next ring edge, and the core's synchronizer
samples the request at the first core edge after that. With the launch edge at phase p after a core edge and d the
ring period modulo the core period, the landing cycle changes only where p is 0 or p + d is a whole core period. The
sweep launches only in the middle third of the wider gap between those two phases, which it works out from the two
periods at run time: 0.281 to 0.563 ns at 1.176 ns and 0.321 to 0.643 ns at 1.000 ns. From any start the launch
phase enters that window within 6 and 19 ring cycles. The search gives up after 40 ring cycles with a named bench
failure. With a ring period of five core periods the phase stays where it starts, which at 1.000 ns is outside the
window, and the run fails at its first step.

Directory ECC bench
-------------------

The testbench builds its line addresses from small tag numbers, so the data bits that hold the upper tag bits stay 0
in the entries that it looks up (entry layout in section Requests and directory actions), and many terms of each
syndrome equation never see a 1. A fault that puts an OR in place of the XOR between data bits 21 and 22 of the
seventh syndrome bit, ``syndrome[6]``, passes every run of it. A
second bench of the same top, ``directory_ecc_tb`` in ``tb/directory_ecc_tb.sv``, fills entries whose data bits take
many values and checks the directory's ECC at the ports alone. It has one run, ``+seed=1``, at the period that it is
given, with the ring clock of section Testbench clocks, and it sends one request at a time.

- Clean entries. Sixteen sets hold 1 to 8 lines each, 79 lines in all, so that every way of a set holds a line in
  some sets. The first 27 tags each have one bit set, walking over the 27 tag bits, the next two are all ones and
  alternating ones, and the rest are random. Each line is installed by reads shared from a random set of hosts, or by
  one read own. Each line is then read again by a listed host, which writes nothing, and is then hit by a DMA write,
  which must snoop exactly its listed hosts. ``SEC_COUNT``, ``DED_COUNT``, ``ECC_LOG`` and ``STICKY[1:0]`` must stay
  0, and ``DIR_WRITE_COUNT`` must count the decisions' writes alone.
- Injected errors. Each of the 7 one-bit and 21 two-bit masks of ``ERR_INJECT`` is taken by the install of a line in
  a set of its own, in a way from 0 to 7 behind clean lines. A read again by its host must find a one-bit error
  corrected and written back, or a two-bit error making the way count as empty, so that the read installs its host
  there again. ``SEC_COUNT`` or ``DED_COUNT``, ``DIR_WRITE_COUNT``, ``ECC_LOG`` with set, way and kind, and
  ``STICKY[1:0]`` must follow, and a DMA write must then hit the line.

Every completion, snoop and memory request is compared with the expected one after each request. The sign-off
settings name the bench as an extra bench, so the sign-off's coverage and mutants checks run it for every
configuration, at the configuration's period, and its bench check does not. At a release the coverage and mutant
figures of the main bench alone bind. ``make directory-ecc`` runs it in the simulator, and ``make directory-ecc-case``
must see it fail on ``tests/cases/syndrome_or.patch``, the fault above, at the check of ``SEC_COUNT`` after the clean
entries are installed. The same fault stands in the base configuration as a fault of the sign-off's own, with that
command. ``make directory-ecc-xor-faults`` runs the bench on every fault that puts an OR in place of one XOR of the
encoder's or the decoder's equations.

``ERR_INJECT`` flips check bits alone, so no port can give a data bit in error, and the correction of data bits is not
seen at the ports: neither bench checks it.

Protocol model results
----------------------

The protocol is checked with two Murphi models and the explicit-state checker rumur 2025.02.02. ``make model`` runs
each configuration on two threads with a limit of 300 s, and the whole set took 10.5 minutes, mostly compilation. The
message model follows every message between the hosts, the DMA engine, the slice and the memory controller. It checks
single writer, inclusion, the data value of every host copy, that memory holds the last write of every line whenever
the system is idle, per-line order, unexpected messages and deadlock, including that the slice can always return to
quiescence. The pipeline model follows the tracker and the tag pipeline cycle by cycle. It checks that two requests
to one line are never both live outside the writeback exemption, that no decision uses a directory read older than the
last write to its set, the victim mask, the tag port, the directory write registers, queue overflow and deadlock.

=========== ============================================================== ==========================================
model       size                                                           left out
=========== ============================================================== ==========================================
message     two hosts, two lines sharing the single way of one set, two    clean-evict reservations, the reserved
            tracker entries (three in one run), two data values, one       opcode, SEC-DED, the DMA completion
            header per queue (host requests, ordinary host writes,         queue, set blocking and all pipeline
            writebacks, DMA writes), one place in the memory queue and in  timing, the candidate register and its
            the host completion queue, one outstanding DMA write, a        rotation, the shared data path of the two
            reserve of one entry for the ECO runs                          write classes, a line in a second set
                                                                           (10.8 million states in 300 s,
                                                                           unfinished), three hosts
pipeline    two hosts, three lines (two in set 0, one in set 1, one way a  clean evicts, the single-bit write-back,
            set), two tracker entries, one header per queue, two places in the write buffer and data, host caches and
            the memory and host completion queues, one in the DMA          dirty evictions, more than one
            completion queue, two directory write registers, at most four  outstanding writeback, the fence's effect
            headers (three for the liveness run)                           on hosts, back-to-back accepts from one
                                                                           queue, the hold of the candidate for a
                                                                           woken request, the rotation lock of R16,
                                                                           which needs an endless stream, more than
                                                                           four headers (unbounded did not finish)
=========== ============================================================== ==========================================

A host write of a line that the host holds is a writeback in the message model. Today's host keeps no dirty data, so
its writes take effect when they are ordered. A next-stepping host keeps dirty lines, may answer a BISnpInv with a
writeback followed by BIRsp after the writeback's Cmp, and answers a BISnpInv of a line whose dirty eviction is in
flight after the Cmp of that eviction. The reserve, when set, holds back host reads and DMA writes while one entry is
free, and never clean evicts. The pipeline model takes the writeback exemption from the entries that wait at the
decision, not at accept as the design does, so the case of a waiting entry ordered between a writeback's accept and
its decision (R14) is covered by neither model.

================================== ====================================== ====================== ========= ========
run                                configuration                          result                 states    time (s)
================================== ====================================== ====================== ========= ========
``messages_today``                 message model, today's host            pass                   865,702   50
``messages_next``                  next-stepping host, base design        deadlock, expected     163,423   3
``messages_exempt_any_host``       next-stepping host, every host write   lost write, R15        729,281   20
                                   exempt, three entries
``messages_eco_writeback_class``   next-stepping host, reserve of section pass                   208,022   11
                                   ECO provisions, two write queues
``messages_eco_shared_queue``      the same reserve, one queue for both   deadlock               7,895     0
                                   write classes
``messages_eco``                   reserve with line match, one write     deadlock, R11          7,984     0
                                   queue, every host write exempt
``messages_eco_any_write``         reserve that holds no host write       deadlock, R6           119,211   3
``messages_eco_writeback_only``    reserve with line match, host writes   pass                   31,390    1
                                   only as writebacks of snooped lines
``messages_no_fence``              snoop fence removed                    inclusion fails, R2    1,605     0
``messages_no_mask``               victim mask removed                    two live entries on a  3,922     0
                                                                          line, R3
``messages_exempt_visible``        today's host answering a BISnp at once visibility assertion,  59,869    2
                                   while its eviction is in flight        R13
``messages_exempt_visible_hold``   the same, BIRsp after the eviction's   pass                   574,674   30
                                   Cmp
``pipeline``                       pipeline model, four headers, safety   pass                   4,501,705 51
``pipeline_drain``                 pipeline model, three headers,         pass                   236,331   11
                                   liveness
``pipeline_single_register``       one directory write register           overrun, R12           73,747    1
``pipeline_hold_refused``          refused candidate kept in the register liveness fails, R4     236,331   10
``pipeline_no_withhold``           accept not withheld after a directory  tag port conflict, R1  5,476     1
                                   write
``pipeline_no_mask``               victim mask removed                    victim held, R3        115,973   1
================================== ====================================== ====================== ========= ========

A run that stops at a counterexample explores a number of states that varies with the scheduling of the two threads.
Each failing run reproduces its finding, and the testbench has a test for each. A testbench run may chain several
tests (``+test=next_step,wake_hold,lost_write``), because the sign-off takes at most twelve runs. Each test starts
from its own power-on and from the settings of a fresh run, so the order of a chain does not change its result:

=========================================== ======= ==================================================================
runs                                        finding testbench run
=========================================== ======= ==================================================================
``pipeline_no_withhold``                    R1      ``test=workload``, phase in which every directory write withholds
                                                    the next accept
``messages_no_fence``                       R2      ``test=backpressure``, snoops to lines whose grant waits in the
                                                    completion queue
``messages_no_mask``, ``pipeline_no_mask``  R3      ``test=snoop``, a read waiting in a full set
``pipeline_hold_refused``                   R4      ``test=next_step``, a writeback passing a refused DMA write
``messages_eco_any_write``                  R6      ``test=reserve_next_step`` of the ECO revision, an ordinary write
                                                    refused within the reserve
``messages_eco``,                           R11     ``test=reserve_next_step`` of the ECO revision, writebacks taken
                                                    while refused headers head the other queues
``messages_eco_shared_queue``
``pipeline_single_register``                R12     ``test=workload`` and ``test=consecutive_writes``, consecutive
                                                    reads that each write the directory
``messages_exempt_visible``                 R13     ``test=next_step`` and ``test=random``, writebacks past waiting
                                                    entries
``messages_exempt_any_host``                R15     ``test=lost_write``, an ordinary write against a recall and
                                                    against a waiting read
=========================================== ======= ==================================================================

The findings are listed in the Snoop-filter slice design review. ``messages_next`` shows the deadlock of the base
design with next-stepping hosts, which the ECO reserve removes (``messages_eco_writeback_class``). The reserve as
first written deadlocked through the single host write queue (R11, ``messages_eco``), and so does the present rule
when both write classes share one queue (``messages_eco_shared_queue``), which is why writebacks have a queue and a
ready of their own. With the exemption open to every host write, a write by a host that held no copy passed a recall
entry and was then overwritten by the older writeback of the recalled host (R15). A single directory write register
is overrun by writing decisions in consecutive cycles (R12), which the two registers of section Pipeline fix. A
writeback accepted past a waiting entry completes before the BISnp of that entry has left (R13). That is harmless only
if the writer holds the line alone, which needs hosts to answer a BISnp of a line whose writeback is in flight after
that writeback's Cmp (``messages_exempt_visible_hold``). The Snoop-filter slice integration notes require it. The
models fix the exemption at the decision, and the RTL at accept. The difference let a waiting read be woken and
ordered before a writeback that had passed it, which left the reader a stale copy (R14). Woken requests are now held
until such writebacks have decided.

The models made these choices, which the design follows:

- the snoop fence counts the completions queued in the decision's own cycle, so a recall waits for its read's Cmp,
- a woken request takes its places again in a cycle after its last BIRsp, ahead of new requests, because retaking
  them in the cycle of the BIRsp overflowed the memory queue in an earlier version of the pipeline model,
- the victim mask is taken at accept, which can only be stale in the safe direction, because entries of the same set
  that have not decided block the candidate,
- clean evicts and the reserved opcode reserve no place in the memory queue,
- a clean evict from a host that is not listed changes nothing and completes with Cmp,
- a read shared by the exclusive holder keeps it listed and clears the exclusive bit.
