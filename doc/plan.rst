Dziggetai-ROB specification
===========================

Dziggetai-ROB is the per-peer message sequencing and reorder unit of an HPC NIC. It accepts one 96-bit header per
core_clk cycle, looks up the sending peer in a 2,048-entry peer table and releases the headers of every ordered peer in
sequence order on two 96-bit release lanes. Headers of unordered peers, and every header while the slices are out of
service, pass through an in-order bypass. The unit is built in ASAP7 for 900 MHz at the slow corner. The top level,
rob_top, holds four copies of one hardened partition, rob_slice (u_slice0 to u_slice3), and each slice serves 512
ordered peers. The slices are on the switchable rail VDDR and everything else is on the always-on rail VDD, both at
0.7 V.

The ports, registers, header layout, reset effects and TAP instructions are given in the interface specification and
are not repeated here.

Structure
---------

========= ========== ==================== ====== ========================= =========================================
Level     Module     Instances            Rail   Own cells (estimate)      Macros
========= ========== ==================== ====== ========================= =========================================
top       rob_top    1                    VDD    14,000 (35,418)           peer table 2048x39, bypass 3 x 32x46
slice     rob_slice  u_slice0 to u_slice3 VDDR   24,000 each (27,600)      8 x 128x64 with one insertion engine
========= ========== ==================== ====== ========================= =========================================

Figures in parentheses are from synthesis. rob_slice has the parameter ENGINES, the number of insertion
engines, which is 1 by default, and 1 to 3 must elaborate. A slice holds 7 + ENGINES macros, so the unit holds 36
macros with one engine. The estimates of 40 macros and about 110,000 placed cells assumed two engines. The choice of
ENGINES is given in the section Size and the engine count.

Top units
~~~~~~~~~

================ =================================================================================================
Unit             Function
================ =================================================================================================
rob_arrival      skid buffer and arrival register at the arrival pins
rob_peer_table   peer table wrapper, lookup of every accepted header, APB access and the clear after core reset
rob_distributor  routes each header to its slice or the bypass, two hold places shared by the slices, one
                 registered bus to the slices, per-slice input credit counters
rob_bypass       32-entry elastic buffer in three 32x46 macros
rob_iso          clamp registers and clamp gates of one slice (u_iso0 to u_iso3)
rob_merge        per-slice 5-place queues and the bypass onto two lanes, round robin, lane registers at the pins
rob_apb          APB3 slave and the two dual-clock FIFOs
rob_regs         control, status, peer-table access, drop and loss counters
rob_power        VDDR sequencer, rail fault, pwr_vddr_en, slice_rst_n, the clamp registers' next values and the
                 header counts for LOST
rob_tap          IEEE 1149.1 TAP
rob_mbist        March C- on the four top macros, start and collection of the slices' controllers
================ =================================================================================================

Slice units
~~~~~~~~~~~

================ =================================================================================================
Unit             Function
================ =================================================================================================
rob_slice_in     8-place input queue, issue, hold and replay of ops, in_credit
rob_seq_bank     one expected-sequence bank and its loop (four instances)
rob_slot_alloc   256-bit free map, two allocations and two frees per cycle
rob_insert       insertion engine, walk and link (ENGINES instances)
rob_release      release engine and its four-place release queue
rob_link_write   record write queue and the single write port of the record copies
rob_slice_out    output queue in push order, out_valid, out_hdr, output credit counter
rob_slice_init   clears the banks and frees every slot after slice_rst_n
rob_slice_mbist  March C- on the slice macros
================ =================================================================================================

Data flow
~~~~~~~~~

The arrival register looks up each header in the peer table. The distributor sends a header of an ordered peer whose
slice is in service to that slice as a header op, with the local index and the initial sequence from the table. Every
other header goes to the bypass. A PEER_DATA write sends peer-reset ops to the slices as described in the interface
specification, in arrival order with the headers. Each slice keeps per-peer state in its banks and chains early headers
in its early-header buffer. Released headers leave the slice in push order, pass the clamps and reach the merge, which
places at most one header of each source on the lanes at a time.

Flow control between top and slice uses credits in both directions. The distributor holds a counter of 8 input places
per slice, decremented for every op sent and incremented by every in_credit pulse. The slice holds a counter of 5 merge
places, decremented for every header sent and incremented by every out_credit pulse. Both counters reset with
slice_rst_n, and so do the top's out_credit flops. in_credit pulses for one cycle, from a flop, each time an op retires
from the input queue. The merge's slice queues hold top-domain data and reset with core reset only, so that headers
which the merge took from a slice before a rail fault are still delivered (section Rail faults).

A merge credit spent in one cycle is back in the slice's counter five cycles later. The header passes the slice output
register and enters the merge queue, the pop sets the out_credit flop, the slice captures the pulse in a flop and the
counter adds it. Five places are therefore the fewest that let one slice send a header every cycle, and the merge
keeps no more.

Distributor
~~~~~~~~~~~

The distributor puts an op from the lookup stage straight into the slice bus register when its slice has an input
credit and nothing is held. Otherwise the op goes into one of two hold places, which the four slices share. A held op
is sent as soon as its slice has a credit, and the held ops of one slice leave in their arrival order. The distributor
admits a new op from the lookup stage only while both hold places are empty, so at most the op in the lookup stage
and the one admitted with it can be held.

This departs from the architecture, which gave every slice its own queue so that a slice waiting for credits would not
stop the others. With the shared hold places, the first held op stops arrivals for the whole unit, bypass headers
included, until it has been sent. A slice that returns no credit for a long time (the cases are listed in section
Hazard rules) therefore stops the other slices too. The change was made for area: the four queues synthesized to
10,800 cells and the hold places to 1,788, in a plain ASAP7 synthesis, while the top was already 2.5 times its cell
estimate. The 8 input places of a slice cover its credit round trip, so one slice takes an op every cycle without a
held op.

While any op waits in a hold place, the unit accepts no header at all, so the other slices and the bypass run at
zero rather than at a reduced rate. In the testbench run ``+test=held_slice``, slice 0 drains a chain of 200 headers
while resends of the drained peer fill its input queue, and the other three slices and the bypass take no header in
the 201 cycles of the drain. With no slice stalled, the same traffic is accepted in every cycle.

Per-peer state
--------------

Peer table
~~~~~~~~~~

The peer table holds one 39-bit word per peer, in the layout of the PEER_DATA register, with bits 38:28 stored as zero.
It has one port. Every accepted header reads it in the cycle after its handshake. A PEER_DATA read uses the port for
one cycle and a write for two (a read of the old entry, then the write). The arrival stall around these accesses is
given in the interface specification, section Arrival and release. After a core reset, hardware writes zero to every
word, one per cycle, in 2,048 cycles.

Expected-sequence entry
~~~~~~~~~~~~~~~~~~~~~~~

Each slice peer has a 64-bit entry. Bank = local index bits 1:0, word address = local index bits 8:2.

====== ============= ==============================================================================
Bits   Field         Content
====== ============= ==============================================================================
15:0   expected      next sequence to release
31:16  tail_seq      sequence of the last header in the chain
39:32  head          slot of the first header in the chain
47:40  tail          reserved slot at the end of the chain
55:48  count         headers in the chain, reserved slot not included
56     tag_open      a drain is under way and no header has been appended since its hand-over
57     valid         entry in use, cleared by init and by a peer reset
63:58  head_tag      bits 5:0 of the first header's sequence
====== ============= ==============================================================================

An entry with valid 0 is read as expected = in_init_seq of the op and count = 0. head, tail, tail_seq and head_tag have
no meaning while count is 0. Every header op sets valid. Eight bits of count are enough, because a chain of n headers
holds n + 1 of the 256 slots. The use of tag_open is described in section Release engine.

Early-header buffer
~~~~~~~~~~~~~~~~~~~

The buffer has 256 slots. The 64 match bits of slot s are stored whole in match macro s[0] at address s[7:1]. The slot
record is the upper half (bits 63:32) of word s[7:1] when s[0] is 1 and the lower half otherwise, and the write mask
selects the half.

====== ======== ================================================================================
Bits   Field    Content
====== ======== ================================================================================
15:0   seq      header sequence
23:16  next     next slot in the chain
28:24  flags    header flags (hdr[95:91])
31:29  spare    written as zero
====== ======== ================================================================================

Records are kept in 1 + ENGINES identical copies, written together through one write port. Each insertion engine and
the release engine reads its own copy. The peer field of a released header does not live in the buffer. It travels with
the release queue entry.

Sequence order
~~~~~~~~~~~~~~

For a header of sequence s on a peer with expected sequence e, d = (s - e) mod 2^16. The header is in order for d = 0,
early for 1 <= d <= 32767 and late otherwise. Two sequences a and b of one peer are compared by (a - e) mod 2^16 against
(b - e) mod 2^16. For example, with e = 65530 and chain {65534, 2}, a header with s = 0 is linked between 65534 and 2.

While a drain runs, the entry lags the released sequence by up to the number of headers drained (at most 255). A
header more than 32767 ahead of the entry is taken for late, so a sender must keep its window of unreleased sequences
below 32,512 (32767 - 255).

Operations
----------

A slice op is either a header op or a peer-reset op. Every op makes one read-modify-write of its entry in its bank loop.
The loop takes the first row of the table below that matches.

============================== ============================================ ========= ========= ===============
Case                           Action                                       Slots     Record    Owner after
                                                                            taken     writes
============================== ============================================ ========= ========= ===============
in order, count 0              release, expected + 1                        0         0         none
in order, count > 0            release, expected + 1, hand the peer to the  0         0         release queue
                               release queue if the head can be the new                         if handed
                               expected (see below)
early, equal to tail_seq       drop, drop_dup                               0         0         unchanged
early, too few free slots      drop, drop_full                              0         0         unchanged
early, count 0                 new chain                                    2         1         none
early, above tail_seq          append into the reserved slot                1         1         unchanged
early, below tail_seq          hand to a free insertion engine              1         1 or 2    insertion engine
late                           drop, drop_late                              0         0         unchanged
peer reset, count 0            clear the entry                              0         0         none
peer reset, count > 0          clear the entry, hand the chain to the       0         0         none
                               release queue for a flush
============================== ============================================ ========= ========= ===============

The rows that compare with tail_seq apply only when count is above 0. An in-order header hands the peer to the
release queue when head_tag equals bits 5:0 of the new expected sequence. With count = 1 the head is the tail header,
so the loop compares the whole tail_seq with the new expected sequence instead, and a single header far ahead never
wakes the release engine by a false tag match.

A release from the loop pushes the op's own header into the output queue. An early header takes its slots in its loop
cycle and writes its match bits there. A new chain needs two slots and an append or a walk one. An append or a walk
takes either slot of the allocator's pair, so all 256 slots can be used, and an early header that cannot have its
slots is dropped as full. A new chain or an append queues its record write in its loop cycle. The drop counts of a
cycle leave the slice on drop_late, drop_dup, drop_full and drop_flush as 2-bit counts, from flops.

Late headers, duplicates of the tail, drops for want of a slot and appends complete on an owned peer. Every other op
of an owned peer is cancelled and waits (rule 3 in section Hazard rules). The entry keeps the expected sequence of the
hand-over until the drain writes back. A copy of the tail header is therefore dropped as a duplicate before the
drain's write-back and as late after it, which is why the interface specification defines only the sum of the two
counts for such copies. A resend of a drained header below the tail is cancelled, waits for the write-back
and is then dropped as late.

Reserved-slot chains
--------------------

Every non-empty chain ends in a reserved slot that holds nothing yet. The entry's tail names it, and tail_seq is the
sequence of the header before it. A chain of n headers therefore takes n + 1 slots, and used_slots counts reserved
slots.

With expected 5 and chain {7, 9} in slots a and b, the entry holds head = a, tail = r, tail_seq = 9, count = 2 and
head_tag = 7. The records are a = {7, next b} and b = {9, next r}, and r is unwritten.

* An append of 12 takes a new slot r2, writes the header into r (match bits, record {12, next r2}) and sets tail = r2,
  tail_seq = 12, count = 3. It costs one record write, so one peer can take an append every cycle.
* A new chain for header 7 on an empty peer takes a and r, writes a = {7, next r} and sets head = a, tail = r,
  tail_seq = 7, count = 1, head_tag = 7.
* A walk insert of 8 takes slot n, reads a and finds 7 < 8 < 9, then writes n = {8, next b} and a = {7, next n}, and
  its write-back adds 1 to count. A header below the head is linked as the new head with one record write (n = {s,
  next a}), and the write-back sets head and head_tag as well.
* A walk that meets a header of equal sequence drops the new one as a duplicate and frees its slot.

A walk passes at most the headers before the tail header, so it never reads the reserved slot, which an append may be
writing at the same time. When a chain empties, its reserved slot is freed in the loop cycle that sets count to 0.

Release engine
--------------

Each slice has one release engine and a release queue of four places. A place holds the kind (drain or flush), the
local index, the 11-bit peer (hdr[90:80] of the header that queued the peer), the head, the snapshot of the tail, the
count, for a drain the expected sequence, and the number of queued record writes to wait for (rule 4). All are taken
from the entry in the loop cycle that hands the peer over, and a requeue stores count - n. The engine cannot read the
entry outside the loop, and only appends change it while the peer is owned, so a stale tail only ends the drain early.

A drain reads the record copy and the match macro of the head slot, one slot per cycle, following next straight from
the record read data. While the slot's seq equals the expected sequence, it pushes the header {flags, peer, seq,
match} into the output queue, frees the slot after both reads, and adds 1 to the expected sequence. It stops at the
first slot whose seq differs (a gap), or after reading count slots, the last of which holds the header before the
snapshot tail, so it never reads the reserved slot. It waits while the output queue has no room.

Drains of two or more headers follow each other without idle cycles:

* A pass reads its head in the cycle in which it starts.
* In the last cycle of a drain, the next queued drain reads its head.
* When the release queue holds nothing and no record write is pending, a drain starts in the cycle of its hand-over,
  from the hand-over itself.

A one-header drain behind a drain whose write-back is still outstanding waits two cycles, since one write-back is in
flight at a time.

The write-back is a change applied to the current entry: expected + n, count - n, head set to the slot where the drain
stopped and, at a gap, head_tag set from that slot's seq. Appends that arrived during the drain are kept because the
change does not touch tail or tail_seq. The last read of a drain that reaches its snapshot tail is known one cycle
ahead, so its write-back takes the bank in the cycle of the last header. That header enters the output queue at the
end of the same cycle, and the write-back reaches the loop one cycle later, never before the last push. In the loop
cycle of the write-back:

* count - n = 0 frees the reserved slot and ends ownership.
* count - n > 0 at a gap ends ownership.
* count - n > 0 at the snapshot tail means appends arrived during the drain. The first of them is the new head. If
  head_tag equals bits 5:0 of the new expected sequence, the peer is queued again at the back of the queue, in the
  place that it leaves, with the new head, expected, tail and count, and stays owned. Otherwise ownership ends, as at
  a gap. A requeue is a hand-over, so the requeued drain also waits for the record writes queued before it (rule 4).

tag_open lets the first append of a drain record the new head's tag, so that a write-back at the snapshot tail
requeues only a real continuation. Without it every such write-back had to requeue, and the extra pass usually found
a gap at once (expected 16, first append 17) while the peer stayed owned and its next in-order header waited.

* tag_open is set in the loop cycle that hands a peer to the release queue for a drain, and again at a requeue.
* An append that finds tag_open set writes head_tag from bits 5:0 of its own sequence and clears tag_open. Later
  appends leave head_tag alone.
* A new chain, a peer reset and every release write-back that does not requeue clear tag_open.

A head_tag match can be false, because the tag holds only six bits. Such a drain stops at the head with n = 0 and its
write-back sets head_tag from the head's seq.

A flush walks the detached chain from its head to its tail, frees every slot (the reserved one included) after reading
it, and counts every header on drop_flush. It pushes nothing and writes nothing back, because the peer reset has already
cleared the entry. A flush place owns no peer, so later ops for the peer proceed at once from the initial sequence,
beside the flush.

The engine serves the places in queue order. While a drain waits for its write-back, the engine already runs the next
place, and one write-back is outstanding at a time. A flush runs only from the oldest place with no write-back
outstanding, because it frees its place when it ends. A drain's place is freed in the loop cycle that ends the peer's
ownership.

Hazard rules
------------

1. Every change to an entry is a read-modify-write in its bank loop, and engines write back changes, never snapshots.
   Each bank does one per cycle. Ops on different banks proceed together. On one bank a release-engine write-back
   goes first, then an insertion-engine write-back, then an op, and no op issues to a bank in a cycle that a
   write-back takes. The loop closes on its own write register, which also drives the
   macro's write pins, so hold buffers on those pins stay off the loop.
2. The write lags the read by two cycles. Ops on one peer in consecutive cycles take the entry from the loop's write
   registers (the newest matching stage of two), not from the stale read data.
3. A peer handed to an insertion engine or to the release queue is owned from the loop cycle that hands it over until
   the loop cycle of the owner's write-back. An owned peer has one owner. An op on an owned peer that is not an append,
   a late header, a duplicate of the tail or a drop for want of a slot is cancelled in its loop cycle and stays in the
   input queue. It is held until the owner's write-back takes the bank, or until ownership ends, and then reaches the
   loop in the cycle after the write-back's loop cycle. An op cancelled while the owner's write-back is taking the bank
   or is in its loop cycle is not held. It is issued again at once and is cancelled once more if the write-back
   requeued the peer. Every younger op of the same peer waits behind a cancelled op and is cancelled if it has already
   issued. No younger op of the peer issues in the cycle in which the cancel shows, because the two ops would
   otherwise be cancelled in turn and complete at half rate. An op cancelled for want of a release-queue place, an
   insertion engine, an output-queue place or a record-write place is issued again as soon as the resource is free,
   and holds the younger ops of its peer until then.
4. An engine starts on a peer only once every record write queued before the hand-over has reached the copies.
   Record writes reach the copies in the order in which they entered the queue.
5. A slot is freed only after its match bits and record have been read, or, for a slot dropped by a walk, after its
   match write.
6. Free slots plus used slots (chain headers and reserved slots) equal 256 in every cycle.

rob_slice_in issues every cycle the oldest op that is not held, including ops of owned peers, so appends, late headers
and duplicates of the tail complete while a drain or a walk runs. Ops of one peer complete in arrival order. Ops of
different peers have no order between them.

A peer, or the chain of a peer reset, is handed to the release queue only when a place is free. Otherwise the op is
cancelled and issued again. The peer being drained keeps its place until its write-back, and a requeue at the
write-back reuses it, so a write-back never waits for a place. A walk is handed over only when an insertion engine is
free. Otherwise the op is cancelled and issued again.

The slice queues have these depths:

======================= ====== ======================================================
Queue                   Places Full means
======================= ====== ======================================================
input queue             8      no in_credit until an op retires
release queue           4      hand-overs and flushes are cancelled
record write queue      8      new chains, appends and engine links wait
output queue            4      loop releases are cancelled and the engine waits
======================= ====== ======================================================

A slice accepts one op per cycle, appends included. It stops returning credits only in the cases below, and the
distributor then holds the next op for it, which stops arrivals for the whole unit (section Distributor):

* every queued op is held for an owned peer,
* a walk finds every insertion engine busy,
* the release queue is full,
* the output queue is full,
* the record write queue is full.

Pipelines
---------

In-order path
~~~~~~~~~~~~~

Edges are counted from the arrival handshake at edge 0. The table gives the path of an in-order header of a peer with
an empty chain, on an unloaded unit with both lanes ready.

==== ===============================================================================================
Edge Register or event
==== ===============================================================================================
0    arrival handshake, header into the arrival register
1    peer table read, address straight from the arrival register
2    distributor register (nothing held)
3    slice input register
4    bank read, address from the input register through the issue logic (input queue empty)
5    bank loop register, which is also the write register
6    slice output register (output queue bypassed when empty), bank macro written
7    merge input register in the top, after the clamp
8    lane register
9    release handshake
==== ===============================================================================================

The limit is 11 edges, so at most two wire stages may be added. The testbench checks the bound for a peer in every
slice.

Bank loop
~~~~~~~~~

The bank's read data is valid about 0.24 ns after edge 4 (218 ps clock to output and the 10% derate). The in-flight
peer compare, sequence compare, increment and select close between the read data and edge 5. The write register
drives the write pins at edge 6. A read at edge 5 or 6 for the same entry returns the old word, so two forwarding
stages cover it. Back-to-back in-order headers for one peer are accepted every cycle.

Engines
~~~~~~~

A walk passes one chain header per cycle, and a drain or flush handles one slot per cycle, in both cases after the
engine has started (rule 4). A walk insert queues one or two record writes and then sends its write-back. With one
engine, walks are served one at a time per slice.

Throughput
~~~~~~~~~~

These rates were measured on the slice alone, and ENGINES = 1, 2 and 3 give the same figures. Ops were sent as the
distributor sends them, only while its input credit counter for the slice was above 0, and each output credit was
returned two cycles after its out_valid, as the merge returns it with both lanes ready. Cycles are counted from the one
in which the first op of the pattern is sent to the one in which the last is sent, both included. The
distributor's counter takes an in_credit pulse at the edge that ends its cycle, and out_credit is high in the second
cycle after out_valid. The four peers of the first row have local indices 8 to 11 and receive their blocks of 16 in
turn. The appends follow a chain opened by one early header, and the gap is filled after the measurement.
scripts/slice_rates.py measures these rates on the RTL and fails when one falls below the table.

========================================================= ============================
Pattern                                                   Accepted
========================================================= ============================
four peers in four banks, blocks of 16, first header last 2,560 in 2,560 cycles (100%)
one peer, blocks of 32, first header last                 640 in 693 cycles (92.4%)
200 appends after a gap                                   100%
300 in-order headers of one peer                          100%
========================================================= ============================

One peer in blocks stays below full rate because each block's in-order header must wait for the previous drain's
write-back (rule 3). Four cycles pass between the last header of one drain and the first header of the next: the
write-back's loop cycle, the in-order header's loop cycle, its hand-over and the read of the new head. A block of 32
then takes 35 cycles (91.4%), and the input queue absorbs part of this. Peers in different banks hide the four
cycles, as the four-bank row shows. Peers that share a bank hide only part of them.

The unit's rates are measured by the testbench. On commit 692daf8, signoff run --only design,bench gave these figures:

====================== ======== ========== =========================================================
Figure                 Measured Limit      Run
====================== ======== ========== =========================================================
in_rate_pct            100      99 or more ``+test=workload``, headers accepted per 100 cycles
out_peak               2        2 or more  ``+test=workload``, most releases in one cycle
inorder_latency_cycles 9        11 or less ``+test=latency``, worst case over every slice and bank
====================== ======== ========== =========================================================

Bypass and merge
~~~~~~~~~~~~~~~~

The bypass path has no latency limit, and its latency is to be measured. The merge offers each lane to the sources
round robin. A source whose header waits in one lane register is offered only that lane, so one source never has
headers on both lanes. The first grant takes lane 1 when that lets a source limited to lane 0 use lane 0, so two
draining slices leave two headers per cycle.

Initialization
~~~~~~~~~~~~~~

After core reset the peer table is cleared in 2,048 cycles. After slice_rst_n releases, rob_slice_init clears the four
banks in parallel in 128 cycles and frees all 256 slots, then raises init_done. Ops are not served before init_done.

Clocks and crossings
--------------------

========= ==================================== ================================ =====================
Clock     Period                               Uncertainty (hold, setup)        Modes
========= ==================================== ================================ =====================
core_clk  1.111 ns, 10 ns in scan_shift        8 ps, 30 ps                      all
apb_clk   10 ns, asynchronous                  8 ps, 30 ps                      all
tck       40 ns, asynchronous                  8 ps, 30 ps                      all
========= ==================================== ================================ =====================

The hold uncertainty also applies at the fast corner. Macro ports are clocked through the wrappers' clock gates, which
test_mode forces on.

=========================== ========================= ====================================================
Crossing                    From, to                  Method
=========================== ========================= ====================================================
APB requests                apb_clk, core_clk         dual-clock FIFO, Gray pointers, two-flop synchronizers
APB responses               core_clk, apb_clk         dual-clock FIFO, as above
FIFO reset handshake        both ways                 one level per side, two-flop synchronizer
rst_n                       async, core_clk, apb_clk  rob_sync in each domain, asynchronous assertion
apb_rst_n                   async, apb_clk, core_clk  rob_sync in each domain, asynchronous assertion
MBIST request               tck, core_clk             level, two-flop synchronizer, start on its rising edge
MBIST status                core_clk, tck             data held stable behind a synchronized done
pwr_vddr_good               async, core_clk           two-flop synchronizer
=========================== ========================= ====================================================

The FIFOs follow the method of the case study "Proving a dual-clock FIFO safe": binary pointers address the memory,
Gray pointers cross, and each flag is computed on its own side. Each FIFO holds two entries, because APB3 carries one
transfer at a time. Every crossing is constrained with set_max_delay of at most 1.0 ns and set_false_path -hold.

Requests and responses carry an epoch bit that flips at each APB reset, and the APB side discards a response of an older
epoch. When an APB reset reaches the core side, the access in progress there is also marked abandoned. It completes but
never pushes its response, however many APB resets follow. The epoch bit alone is not enough, because two resets during
one access bring it back to the same value.

Resets
------

The effect of each reset alone is given in the interface specification, section Resets. Functional flops take a
synchronous reset from a synchronizer, because no ASAP7 scan flop has an asynchronous reset. The synchronizers' flops
and the TAP (state, instruction register, MBIST request) use DFFASRHQN with asynchronous reset and stay off the scan
chains. Clock gates are open while reset is asserted. The core reset passes one register at the root of its tree, and
reaches the slices through the slice_rst_n flop in rob_power and the slice's own capture flop, so every core_clk flop
is reset by the fourth core_clk edge after rst_n falls. apb_rst_n passes one register after its synchronizer on the
APB side.

The output of the core reset synchronizer (reset_sync_n, from u_reset/u_sync) falls with rst_n without a clock edge. It
gates arr_ready, rel0_valid, rel1_valid and pwr_vddr_en, and it closes every clamp, so these act with rst_n whether
core_clk runs or not (section Isolation). The rest of the core_clk domain still needs core_clk running for the reset's
minimum length.

APB FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~~~~~

Each side of the crossing has a link state, Gray coded and passed to the other side through a two-flop synchronizer.
Either reset reaches both sides, directly on one and through a synchronized copy on the other.

======= ==============================================================================================
State   Leaves for the next state when
======= ==============================================================================================
RUN     a reset is seen, or the other side is in STOP or ZERO (to STOP)
STOP    the other side is in STOP or ZERO; the side zeroes its pointers on this step (to ZERO)
ZERO    the other side is in ZERO or WAIT (to WAIT)
WAIT    the reset has ended and the other side is not in ZERO, or the other side is in STOP (to RUN)
======= ==============================================================================================

A side pushes and pops only in RUN while the other side is in RUN or WAIT. A side therefore keeps its pointers until
the other side has stopped, and no side uses a pointer while the other side may be zeroing it. The core side also
answers the APB side with apb_pslverr while it sees the core reset.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must last until every flop that it clears holds its reset value. In the APB crossing that means both link
states in STOP, the pointers of both sides at zero, and each side's synchronized copies of the other side's pointers
showing zero. A side stays in STOP while it sees a reset, so ZERO, WAIT and RUN follow the release. The copy of a reset
in the other clock domain (rst_n at apb_clk, apb_rst_n and trst_n at core_clk) passes a two-flop synchronizer and then
one register of that clock before any logic reads it, which costs one edge of that clock. A change crosses a two-flop
synchronizer in at most two edges of the receiving clock. The figures take the worst phase of the reset against each
clock.

=========== ======================================================================= ======== ======== ======
Reset       Longest chain while asserted                                            Needed   Minimum  Margin
=========== ======================================================================= ======== ======== ======
rst_n       The APB side's copy is registered at its first apb_clk edge, and the    40 ns    200 ns   5 x
            APB side is in STOP at the second (20 ns). The core side is in STOP
            after its reset register (2.2 ns). The APB side sees that STOP within
            two of its edges and zeroes its pointers at the next (32.2 ns). The
            core side sees the APB side's STOP and zeroes its pointers (23.3 ns),
            and the APB side's copies show them zeroed two apb_clk edges later
            (40 ns). rst_n clears the core side's copies of the APB pointers
            directly. Every core_clk flop is reset by 4.4 ns.
apb_rst_n   The APB reset register is set at the first apb_clk edge, and the APB    34.4 ns  100 ns   2.9 x
            side is in STOP at the second (20 ns). The core side's copy is
            registered at the first core_clk edge, and the core side is in STOP at
            the second (2.2 ns). The APB side sees that STOP within two of its
            edges and zeroes its pointers at the next (32.2 ns). The core side sees
            the APB side's STOP and zeroes its pointers (23.3 ns). Its copies show
            the APB pointers zeroed two core_clk edges after the APB side zeroes
            them (34.4 ns). apb_rst_n clears the APB side's copies of the core
            pointers directly.
trst_n      The TAP flops and the core side's copy of trst_n are reset at once. The 4.4 ns   100 ns   22 x
            copy is registered at the next core_clk edge, rob_mbist stops and drops
            mbist_run at the edge after (2.2 ns), and each slice captures it and
            stops within two more edges.
=========== ======================================================================= ======== ======== ======

These hold for any phase of the reset against every clock. rst_n covers 20 apb_clk edges and trst_n two and a half tck
periods. tms must be high when trst_n is released, so that the TAP stays in Test-Logic-Reset whatever the phase of the
release.

First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

* After rst_n, arr_ready stays low until the peer table is cleared. An APB transfer whose setup phase is sampled while
  rst_n is asserted or at the first apb_clk edge after the release ends with apb_pslverr and no effect. One sampled at
  the second edge either ends so or is held and then completes normally, and later register accesses complete
  normally. PEER_DATA accesses end with apb_pslverr until the table is cleared.
* After apb_rst_n, a transfer that starts in the first apb_clk cycle is held with apb_pready low until the APB side
  leaves reset, and then completes normally.
* After trst_n, the TAP is in Test-Logic-Reset with IDCODE selected and follows tms from the next rising edge of tck.

Modes
-----

=========== ======= =========================================================================================
Mode        Levels  Held
=========== ======= =========================================================================================
func        both    scan_en 0, test_mode 0, clamps as set by rob_power, MBIST idle
slices_off  top     every clamp enable 1, so the slice outputs are constant and paths from them are not timed
scan_shift  both    scan_en 1, test_mode 1, core_clk and apb_clk at 10 ns, clamps open, pwr_vddr_en high
mbist       both    the MBIST controllers own the macro ports
=========== ======= =========================================================================================

Power sequencing and isolation
------------------------------

rob_power leaves core reset in off and steps through the states below. Each state is shown in STATUS bits 1:0.

============= ==== =========== =========== ============ ========== ==================================================
State         Code pwr_vddr_en slice_rst_n Status clamp Data clamp Leaves when
============= ==== =========== =========== ============ ========== ==================================================
off           0    low         asserted    closed       closed     SLICES_ON is 1, RAIL_FAULT is 0 and synchronized
                                                                   pwr_vddr_good is low
restoring     1    high        asserted    closed       closed     pwr_vddr_good has been high for 16 cycles and the
                                                                   merge is quiet
initializing  2    high        released    open         closed     every slice reports init_done
on            3    high        released    open         open       SLICES_ON is 0 and the stop conditions hold
============= ==== =========== =========== ============ ========== ==================================================

The credit clamp opens and closes with the data clamp. A rail fault takes initializing, on and stopping straight to
off (section Rail faults).

SLICES_ON is acted on in off and on. A change during restoring or initializing takes effect once the unit is on, and a
stop, once begun, completes in off.

pwr_vddr_en stays low in off until the synchronized pwr_vddr_good is low, even when SLICES_ON is already set. A short
off would otherwise leave the regulator's rail up, and the sequencer would wait forever for pwr_vddr_good to fall.

In restoring, a low synchronized pwr_vddr_good restarts the count of 16 cycles. When the count ends, the sequencer stays
in restoring, with the slices in reset and every clamp closed, until the merge is quiet, which means that its four slice
queues are empty and no out_credit pulse is on its way. Only a rail fault can leave headers in those queues, because a
stop waits for them to drain.

When SLICES_ON is cleared in state on, the unit enters stopping, which STATUS shows as state 3 with bit 5 set. The
distributor sends the slices only the ops that it already holds for them, and ordered headers that it takes from then
on go to the bypass and are counted in ORDERED_OFF. The stop conditions are: the distributor holds nothing for a slice,
every slice reports idle, and the merge queue and credit counters of every slice are back at their reset values. Once
they have held for five consecutive cycles, which covers status flops one stage behind, rob_power closes every clamp,
asserts slice_rst_n and lowers pwr_vddr_en in one cycle, and adds the headers still buffered in the slices to LOST
(section Lost headers). A slice reports idle when its input queue is empty, nothing is in a loop, the engines are idle,
the release queue, record write queue and output queue are empty and all 5 output credits are home.

Isolation
~~~~~~~~~

Isolation is made with ordinary kit AND gates in VDD, because the library has no isolation cell. Every slice output is
clamped to 0, which is the inactive value of all of them. Each slice has its own rob_iso (u_iso0 to u_iso3), which
holds three clamps, each with its own clamp register.

====== ================================================= ===== ============== ================= ====================
Clamp  Slice outputs                                     Gates Register       Loads             Placed
====== ================================================= ===== ============== ================= ====================
data   out_valid, out_hdr, used_slots, drop_late,        120   data_clamp_q   data_clamp_next   channel at the
       drop_dup, drop_full, drop_flush, mbist_done,                                             slice's north end
       mbist_fail, scan_out
status init_done, idle                                   2     status_clamp_q status_clamp_next channel at the
                                                                                                slice's north end
credit in_credit                                         1     credit_clamp_q data_clamp_next   south strip, below
                                                                                                the in_credit pin
====== ================================================= ===== ============== ================= ====================

The clamp registers are 1-bit core_clk flops, set to 1 (closed) by the core reset. rob_power computes data_clamp_next
and status_clamp_next from the sequencer's next state, so the clamp registers change at the same edge as the state. The
data clamp is open in on and stopping, and the status clamp in initializing, on and stopping. The path from rob_power to
the clamp registers has the full core_clk period, and each register drives only the clamps of its own slice, beside
which it is placed. The status clamp covers init_done and idle, whose flops are reset by the time it opens. The credit
clamp has a register of its own, because its clamp stands in the south strip, at the other end of the slice from the
north clamps.

Each register reaches its clamps through its own OR with the core reset synchronizer's output and its own kit AND gate
(u_data_clamp_gate, u_status_clamp_gate and u_credit_clamp_gate in each rob_iso) with NOT test_mode.

   data_isolate = (data_clamp_q | !reset_sync_n) & !test_mode

status_isolate and credit_isolate are formed in the same way from status_clamp_q and credit_clamp_q. pwr_vddr_en is
vddr_en_q AND reset_sync_n, and leaves through a kit OR with test_mode (u_power/u_vddr_gate). Scan patterns load the
clamp registers, but test_mode holds every clamp open and the rail requested, so they never close a clamp or drop the
rail. Slice inputs need no isolation and no level shifter is needed, because both rails are at 0.7 V.

rst_n closes every clamp and lowers pwr_vddr_en at once, with core_clk running or stopped, because reset_sync_n falls
through the synchronizer's asynchronous reset. reset_sync_n rises only at a core_clk edge at which the core reset
register is still high, and that edge sets every clamp register, so its paths through the clamp gates never open a
clamp. The constraints give these paths a false path, and an assertion in rob_iso checks that every clamp register is
set when reset_sync_n is high while core reset is still asserted. The sign-off's timing does not follow the
synchronizer's clear arc, so scripts/clamp_paths.py times the path from rst_n to the farthest clamp on the final
netlist. VDDR must stay within range for that long after pwr_vddr_en falls with rst_n. On release 1.1's top, where one
pair of clamp registers in rob_power drove every clamp, this path was 1.05 ns at SS and 0.63 ns at FF.

flow/rob.upf declares PD_TOP on VDD, PD_SLICE on VDDR with the four slice instances, and the isolation strategies
with the clamp enables of each slice (u_iso0/data_isolate to u_iso3/credit_isolate) and the clamp value 0. The flow
reads it at floorplan.

Rail faults
~~~~~~~~~~~

rob_power reads the synchronized pwr_vddr_good (the output of u_good_sync) in every state. A low value in
initializing, on or stopping is a rail fault. At the core_clk edge that sees it, the fault edge, rob_power enters off,
asserts slice_rst_n, lowers pwr_vddr_en and sets RAIL_FAULT (STATUS bit 6), and every clamp register is set. The rest
of rob_power does at that edge what it does in its state without a fault.

============= ======================================================================================================
State         Low synchronized pwr_vddr_good
============= ======================================================================================================
off           No effect. The sequencer waits in off for this value before it raises pwr_vddr_en.
restoring     Not a fault. The count of 16 cycles starts again.
initializing  Rail fault.
on            Rail fault.
stopping      Rail fault. The stop ends in off at the fault edge, and SLICES_ON is already 0.
============= ======================================================================================================

RAIL_FAULT is sticky. It is cleared by a write to STATUS with bit 6 at 1 and by core reset, and a fault and a
clearing write in the same cycle leave it set. The sequencer leaves off only while SLICES_ON is 1 and RAIL_FAULT is
0, and a fault does not change SLICES_ON. After a fault in initializing or on, SLICES_ON is still 1, so the write that
clears RAIL_FAULT starts the bring-up. After a fault in stopping, RAIL_FAULT stays readable until it is cleared, and a
later bring-up needs that clear as well as SLICES_ON.

Headers that the top has taken from a slice are kept. The merge's slice queues reset with core reset only, so the
headers in them and in the lane registers leave in order once the lanes take them, and restoring does not end before
the merge is quiet. The ops that the distributor holds for a slice or has sent into one are dropped with slice_rst_n,
together with every chain, and the headers among them are counted in LOST (section Lost headers).

From the fault edge, ordered headers go to the bypass and are counted in ORDERED_OFF, as after a stop, and bypass
traffic and arrivals continue. Such a header has no order against headers of its peer that still wait in the merge. A
rail cycle loses every expected sequence, so software rewrites the ordered peers' entries before it brings the slices
up again.

Lost headers
~~~~~~~~~~~~

LOST and its timing at the register are defined in the interface specification, section Lost headers. rob_power keeps
the number of headers inside each slice in slice_headers[s]. At every core_clk edge the count of slice s

* adds 1 when bus_valid[s] is high and bus_op is 0, a header op that the slice captures at this edge,
* subtracts out_valid and the 2-bit counts drop_late, drop_dup, drop_full and drop_flush of the cycle before the edge.

Every header that enters a slice leaves it by exactly one of these, so the count covers the input queue, the bank
loops and engines, the buffered chains, the output queue and the release pipeline. A reserved slot is not a header,
and a flush counts only the headers of its chain on drop_flush. A slice holds at most 8 queued ops, 255 buffered
headers, 4 headers in its output queue and a few in its pipelines, so 9 bits suffice. An assertion in rob_power checks
that no count would fall below 0.

The counts take the slice outputs after the clamps, in the cycle in which they appear, with no register stage in
front. The merge takes out_valid at the same edge, so the last release before the clamps close is counted once, as a
release, and while the clamps are closed the outputs read 0. Before the fault edge the outputs are valid by the
regulator's obligation (section Detection time), so no unknown enters a count. The counts are cleared by core reset
and held at 0 while slice_rst_n is asserted.

The closing edge is the edge at which slice_rst_n falls, at the end of a stop or at a rail fault. slice_rst_q holds
slice_rst_n one cycle late, so slices_closed (slice_rst_q and not slice_rst_n) is high in the cycle after the closing
edge. At the end of that cycle lost_copy takes

   slice_headers[0] + slice_headers[1] + slice_headers[2] + slice_headers[3] + held_headers + bus_headers

where held_headers is the number of header ops in the distributor's two hold places and bus_headers the number of bus
registers that the closing edge loaded with a header op. Neither kind of op ever reaches a slice count, because
slice_rst_n holds the counts at 0 from the edge that copies them. Peer-reset ops are left out of every term. In the
next cycle lost_pending is high and rob_regs adds lost_copy to LOST, so the 11-bit sum and LOST's 32-bit adder fall in
different cycles.

================= ===== ======================================= ==================================================
Register          Width Reset                                   Content
================= ===== ======================================= ==================================================
slice_headers[s]  9     0, by core reset and while slice_rst_n  headers inside slice s
                        is asserted
slice_rst_q       1     0                                       slice_rst_n one cycle late
lost_copy         11    none, loaded only on slices_closed      the sum added to LOST
lost_pending      1     0                                       lost_copy is added to LOST in this cycle
================= ===== ======================================= ==================================================

A stop waits until every slice is idle and the distributor holds nothing for a slice, so it adds only the headers
left in chains. A stop that completes at the fault edge lowers slice_rst_n once and is counted once. A core reset
clears slice_rst_q with slice_rst_n, so it never raises slices_closed.

Detection time
~~~~~~~~~~~~~~

A fall of pwr_vddr_good at the pin has closed every clamp within

   t_detect = 1.0 ns + 3 x 1.111 ns + t_enable

   t_enable = clamp register's clock insertion - u_good_sync's clock insertion + clock to output + gates and net to
   the farthest clamp of the register

The path from the pin to the first synchronizer stage is bounded by the crossing's max delay of 1.0 ns. A fall that
reaches the first stage inside the aperture of an edge may resolve to the old value. The first stage, the second stage
and the clamp registers then take it at the next three edges, so the synchronizer and the sequencer need up to three
core_clk periods, counted at the synchronizer's clock pins. t_enable adds how much later the clamp register's edge
arrives and the register's own path through its OR and AND gates to its farthest clamp. scripts/clamp_paths.py takes
it at SS over all twelve clamp registers, on the final netlist with its extracted parasitics.

Release 1.1 timed this term from the core_clk pin through one pair of clamp registers in rob_power, which drove all
492 clamps up to 500 um away: 1.442 ns at SS, of which 0.57 ns was the registers' clock insertion, and a detection time
of 5.78 ns. On the first layout of release 2.0's top (run ``route_top_6``) the worst term is slice 0's data clamp
register at 0.513 ns (0.108 ns of insertion over the synchronizer's and 0.405 ns to its farthest clamp). t_enable is
therefore stated as 0.52 ns and t_detect as 4.853 ns at SS, which scripts/clamp_paths.py holds every final layout to.

The regulator must lower pwr_vddr_good at least t_detect before VDDR leaves its range, and core_clk must be running. A
low pulse of pwr_vddr_good shorter than a core_clk cycle may be missed. One that is seen is a fault.

Test
----

Scan
~~~~

Scan flops are kit mux-D flops (SDFH) swapped in by a scripted stage after synthesis, and chains are stitched by
location with one clock domain per chain.

========== ====== ================== ===============================
Level      Chains scan_in, scan_out  Clock
========== ====== ================== ===============================
slice s    4      4s to 4s + 3       core_clk
top        3      16 to 18           core_clk
top        1      19                 apb_clk
========== ====== ================== ===============================

Each slice chain holds 968 or 969 flops in the final slice. The top's chains are stitched from the top's own netlist,
and the integration notes, section Scan, give the length of every chain. The clamp registers are on the top's
core_clk chains like every other functional flop, and test_mode holds every clamp open while they shift. The TAP and
the synchronizer flops are not on chains. Clock gates take test_mode on their test enable. Shift runs at 100 MHz. A
scan shift simulation passes 0011 and all-zero patterns through every chain with the rail modelled.

MBIST
~~~~~

Every macro is tested with March C-, which makes ten accesses per word. The top makes each access in its own cycle.
The slice macros have separate read and write ports, so a slice makes the read and the write of one element in one
cycle. Writes replicate one data bit over the word with the mask all ones. The run starts on a rising edge of the
synchronized MBIST request from the TAP. The flop that holds the request's previous value resets to 1, so a request
still loaded after a reset starts nothing. From its start, the unit refuses arrivals and PEER_DATA accesses until the
next core reset, because the tables will be overwritten.

rob_mbist waits until the top holds no header, then tests the three bypass macros together and the peer table after
them. When the slices are in service it raises mbist_run on every slice at the same time, and each slice tests its
macros in parallel with the top. A slice not in service is reported as not run. The run takes about 20,800 core_clk
cycles after the drain (320 for the bypass and 20,480 for the peer table), about 23 us, and is to be measured. It
continues when the request falls, and only trst_n or rst_n stops it. mbist_done and mbist_fail are held until
mbist_run falls.

A rail fault during a run, at any phase from its start until done, ends the slices' part of it. fault_seen sets all
four not-run bits (MBIST bits 12:9 read 1111) and drops every mbist_run. The top's own march goes on, and the run
reaches done with the slice fail bits at 0, since not run masks them. Without this the run would wait for a
mbist_done that the closed clamp holds at 0.

TAP
~~~

The TAP instructions and data registers are given in the interface specification, section TAP. The TAP is defined
after trst_n without any tck edge. EXTEST and SAMPLE/PRELOAD select the bypass register, because the boundary register
belongs to the chip's pad ring.

Floorplan
---------

Slice
~~~~~

The slice is a rectangle of width to height 1:1.6 at 56% utilization, counting cells, taps and macros over the core
area.

   core area = (synthesized cell area x 1.13 + (7 + ENGINES) x 280.9 um2) / 0.56

   width = sqrt(core area / 1.6), height = 1.6 x width

The growth factor covers scan flops, macro hold buffers, taps, the clock tree and repair, and 280.9 um2 is one 128x64
macro (8.36 x 33.6 um). The first outline used 1.25. The frozen RTL's routed slice (``route_slice_6``) grew from
3,552.9 um2 synthesized to 4,019.2 um2 routed, a factor of 1.131, and landed at 52.5% on a core of 86.40 x 138.24 um.
The factor is now 1.13. The flow rounds the width to the 0.432 um site grid and the height to the 2.16 um row grid, and
adds 1.08 um from core to die on each side. This gives a core of 83.81 x 133.92 um (1:1.598) and a die of 85.97 x
136.08 um, 11,698.5 um2, within the specification's die area of 11,700 um2. The routed slice of the fourth pass then
reached 56.8% (cells, taps and macros over the core, fill not counted).

Synthesis keeps every module boundary, so the all-ones write mask that the four sequence banks and the two match
memories give their memory wrappers reaches the six macros through 384 OR2 gates with mbist_enable, each with an
input tied high. After the outline is derived, the floorplan stage removes every gate whose output a tie cell decides
without inversion (an OR with an input at 1, an AND with an input at 0, a buffer; one that drives a port is kept):
396 gates, about 34.6 um2, by flow/scripts/constants.tcl. The outline, pins and macro places do not change. Release
2.0's routed slice is at 56.71% (``release_7b``).

======================== ======================= ==========================================
Item                     First estimate, two     Synthesis, one engine
                         engines
======================== ======================= ==========================================
synthesized cells        24,000                  27,600
synthesized cell area    2,640 um2               3,361 um2
macro area               2,528 um2 (9 macros)    2,247 um2 (8 macros)
core area                10,400 um2              11,516 um2
core width x height      80.6 x 129 um           84.67 x 136.08 um
die width x height       81.7 x 130 um           85.75 x 137.16 um
======================== ======================= ==========================================

With two engines the first synthesis gave 28,239 cells and 3,470 um2, and a die of 88.8 x 141.5 um.

Signal routing uses M1 to M6, supply pins are on M6 and M7 stays free for the top. Inputs enter at the south end of
the west edge and outputs leave at the north end of the east edge. The four banks stand in two facing pairs (one
mirrored) near the input corner, and each pair shares a pin channel that holds its two bank loops, so that every loop
stays beside its macro. The record copies face the insertion and release engines across a channel in the east half.
The match macros sit beside the release engine and the output queue near the output corner. Macro pins are on one long
edge of each macro, so orientation decides which channel a macro faces.

Top
~~~

The four slices stand in one row, west to east, each R0, with channels of 8.64 um (at most 10 um). Each clamp sits
beside its slice pin, in the channel at the north end for the release outputs and status outputs and in the south strip
for in_credit, and each clamp register sits beside its clamps. A flow script places the clamps and their registers
there, rather than leaving them to the placer. The west region holds the peer table, mirrored so its pins face east with
its lower end on the south core edge where its read data pins are, together with the APB slave and FIFOs, registers,
TAP, rob_mbist and rob_power. The south strip holds the arrival registers and the distributor bus. The north strip holds
the clamps at the channel tops, the merge, the bypass macros and the lane registers. Arrival pins are on the south edge
at the west end, release pins on the north edge centred on the merge, and APB, TAP, clocks, resets, scan and rail
control on the west edge. Signal routing uses M1 to M7, and M8 and M9 carry power only.

The die height is set by the bump rows. Bump sites are 16 um square on a 50 um pitch. The slice row stands at y =
34.56 um and the lowest row of sites half a pitch below it (y = 9.56 um), over the south strip. The next three rows
(59.56, 109.56 and 159.56 um) cross the slices and the fifth (209.56 um) lies over the north strip.

   die height = slice row y - 25 um + 4 x 50 um + 8 um, rounded up to the 2.16 um row grid

This gives 218.16 um whatever the slice height, as long as the third row's footprint stays inside the slices and the
fifth row's footprint stays above them, which holds for slice heights from 133 to 167 um. The south strip is then
34.56 um tall and the north strip 218.16 um - 34.56 um - slice height (46.4 um with one engine), enough for the
bypass macros (16.8 um tall) and the strip logic. The first estimate was 205 um, with the outer rows 2.5 um inside the
die edges and no room for the footprints.

The die width is the west region, the slice row and a margin east of slice 3 for its clamps, rounded up to the 0.432 um
site grid.

   die width = 38.88 um + 4 x slice die width + 3 x 8.64 um + 10.8 um

The west region holds the peer table (20.33 um wide, 1.3 um from the core edge, with a 1.08 um halo) and leaves about
15 um for the west logic. That logic (rob_regs, rob_apb, rob_tap, rob_mbist, rob_power and the peer table's own logic)
had about 7,000 cells and 930 um2 at the first synthesis, which need about 2,080 um2, or 10.1 um over the die height,
at 1.25 x and 56%.

======================== ====================== ==========================================
Item                     First estimate         Synthesis, one engine
======================== ====================== ==========================================
west region              47.6 um                38.88 um
slice row                352.4 um               368.9 um
east margin              10 um                  10.8 um
die                      410 x 205 um           418.6 x 218.16 um
======================== ====================== ==========================================

The top's own logic synthesized to 35,418 cells (4,700 um2), 2.5 times the estimate, mostly the merge queues (14,214
cells) and the distributor queues (11,467 cells), which are flops. At 1.25 x and 56% it needs about 10,500 um2, and
the two strips offer about 30,000 um2 east of the west region. With two engines the die was 430.7 x 218.16 um. Since
then the distributor queues have given way to two hold places and the merge queues have lost a place (section Data
flow), and the top's new cell count is to be measured.

Power grid and bumps
--------------------

Bump sites lie on a 50 um grid, with power and ground alternating in a checkerboard. Power sites over the slice row,
channels included, carry VDDR and all others carry VDD. Each slice is about 85.8 um wide at a 94.4 um pitch, so one
slice can have a single column of sites over it. The VDDR mesh therefore runs continuously over the whole row and
every VDDR bump serves every slice. VDD straps cover the strips and the west region, whose only VDD bumps are the
rows over them.

The top grid is a mesh on M7, M8 and M9 over the stock M1, M2, M5 and M6 grid. The sources for the IR analysis are
the bump footprints, written by a script from the outline, which also counts the sites of each net over each slice.
With the columns at x = 25 + 50k um, seven columns and three rows give 21 sites over the slice row, 11 of them VDDR.
The floorplan check requires at least one VDDR and one VSS site and no VDD site over every slice.

The limit is 3% at 1.25 times the peak-workload power. Static drop is proportional to current, so this is 2.4% at the
workload's own power. It is shared between the levels because their drops add.

============ ======= ==========
Level        Share   At 0.7 V
============ ======= ==========
top          2.0%    14.0 mV
slice        0.4%    2.8 mV
sum          2.4%    16.8 mV
============ ======= ==========

The top's drop on a rail ends at the slice pins and the slice's own drop runs from there to its cells, so a slice cell
sees the sum of both. scripts/ir_budget.py adds the sign-off figures per rail (the top's VDDR and the slice's VDD, the
top's VSS and the slice's VSS, and the top's VDD alone, since no slice cell is on it), scales each sum to the limit's
power and fails above the limit. Sign-off draws each cell's workload power as a fixed current through a resistive
grid, so the scaling is exact. The two worst points need not coincide, which makes the sum an upper bound.

The peak workload runs at the full arrival rate with mostly out-of-order headers and long chains draining. Its power is
to be measured.

Timing budgets
--------------

Top ports are registered next to their pins.

======================= ================= ============================================================
Interface               Budget            Left inside the block
======================= ================= ============================================================
arrival, lane ready     input 500 ps      611 ps less setup and 30 ps uncertainty
arr_ready, lanes        output 445 ps     666 ps less 30 ps uncertainty, clock to pin
APB                     5 ns in and out   5 ns of the 10 ns period
tms, tdi                input 20 ns       20 ns to the rising edge of tck
tdo                     output 20 ns      20 ns from the falling edge of tck, timed against the falling edge
crossings               max delay 1.0 ns  set_false_path -hold
======================= ================= ============================================================

Partition ports are driven or captured by flops on the slice side. The first split gives 60% of the period (667 ps)
to the top side, flop to pin through the bus or the clamp and the 10 um channel, and 40% (444 ps) to the slice side.
The split is set finally from flat timing, with the top's clock tree balanced to the slice's insertion delay from its
abstract.

Every macro input gets about 50 ps of hold buffers at every corner, and macro setup is 50 ps. Macro address, enable
and data are driven from flops or very short logic after flops, and each macro's pin edge keeps room for the buffers.
The bank loop closes on its own write register for the same reason. The macros have typical-only views and carry a 10%
derate, so figures that rest on them are estimates.

SLVT cells are at most 28% of cells, counted by the project's own script over each level and the whole design.

Memories and power estimates
----------------------------

================ =================== ===== ======= ===========================================
Wrapper          Kit macro           Count Floor   Content
================ =================== ===== ======= ===========================================
rob_sram_128x64  fakeregfile_128x64  32    1.2 mW  per slice 4 banks, 2 match, 2 record copies
rob_sram_2048x39 fakeram7_2048x39    1     2.5 mW  peer table
rob_sram_32x46   fakeregfile_32x46   3     0.5 mW  bypass, 32 header bits per macro
================ =================== ===== ======= ===========================================

Each wrapper gates its port clocks with the port enable, because the kit Liberty charges 1.345 pJ on every edge of
rclk and wclk (4.8 mW from the clock pins alone for a free-running 128x64). The estimates are floors for the power and
IR runs. Where the workload's Liberty figure for a macro is lower, the sign-off configuration adds the difference with
power.macro_mw, with some margin for the peer table, whose figure moves with the workload. The floors are 9.6 mW per
slice with one engine and 4.0 mW for the top macros.

Size and the engine count
-------------------------

ENGINES is set once, from the first synthesis, on the projected placed count:

   placed = 1.1 x (synthesized cells + 4.5 x timed macro inputs)

A 128x64 has 80 timed inputs and the top macros 184 together (52 + 3 x 44), so one engine gives 2,744 timed inputs
and about 12,350 hold buffers, and two engines about 3,060 and 13,800. Each engine per slice adds four macros and 320
timed inputs to the unit. ENGINES is the value from 1 to 3 whose projection lies nearest to 110,000 placed cells.

========= ================== ================== ========== ============
ENGINES   Slice synthesized  Slice projected    Top        Unit
========= ================== ================== ========== ============
1         27,375             33,281             39,871     172,993
2         28,239             34,627             39,871     178,379
3         about 29,100       about 35,970       39,871     about 183,800
========= ================== ================== ========== ============

Every count is far above 110,000, because the top's own logic is 2.5 times its estimate, and one engine moves the unit
by only about 3%. The rule selects one engine, which is the RTL default. Walks are then served one at a time per
slice. The three-engine row is extrapolated from the difference between the other two. The top column is from the
first synthesis. The later cuts to the distributor (10,800 to 1,788 cells) and the merge (12,164 to 9,903 cells), both
from a plain ASAP7 synthesis, lower every row by the same amount, so the choice stands.

The planned size is therefore one insertion engine per slice, 36 macros and about 155,000 placed cells. The routed
fourth pass holds 4 x 31,089 cells in the slices and 30,844 in the top (155,200). The requirement's estimate of about
110,000 cells and 40 macros assumed two engines and a top of about 14,000 cells. The difference is mainly the top's
own logic and the hold buffers on the macros' timed inputs, which no engine count removes.

Model findings
--------------

The sequencing protocol is checked by two Murphi models, run with rumur by make model outside CI. The message model
takes every header, peer reset and engine write-back as one atomic step, with two peers, four slots, sequences modulo 8,
two insertion engines and two release places. The pipeline model advances every register of one bank and its engines
on each core_clk edge, with two peers, five slots, sequences modulo 16, two insertion engines and two release places,
and has only the stalls that this specification states. Both check one owner per peer, release order and data, slot
conservation, no loss and deadlock.

============== ========== ========= ================================
Model          States     Run time  Result
============== ========== ========= ================================
message        5,143,313  208 s     no error, liveness proved
pipeline       5,885,343  93 s      no error, no stuttering deadlock
============== ========== ========= ================================

Run times are with four threads. The message model spends 87 s on the search and the rest on the liveness proof,
which rumur runs on one thread.

Both models build the peer reset as the RTL does. The entry is cleared in the loop cycle of the reset, and the
detached chain is flushed from a release place that owns no peer, so new ops of the peer proceed at once under the new
epoch. The pipeline model counts the detached slots as used until the flush frees them. No fault of this scheme was
found.

The models leave out the aliasing of the 6-bit head tag, more than one bank, two of the four release places, credits,
throughput and runs longer than six ops. At that size two walks never run at once and no engine waits for queued
record writes, so rule 4 is exercised only by the testbench. The models also predate these RTL changes, which the
testbench alone checks:

* tag_open, and the requeue at the snapshot tail only on a head_tag match (the models always requeue),
* the drain length taken from the place's count, with the write-back in the cycle of the last header,
* the next drain starting in the last cycle of the current one, and the start straight from a hand-over,
* the release of a held op when its owner's write-back takes the bank, and the immediate replay of an op cancelled
  while that write-back is under way,
* the block on younger ops of a peer while a cancel shows.

The rules that the models decided are part of this specification: ownership seen in the loop cycle of the hand-over,
forwarding from both write stages, the contents of a release place, the requeue as a hand-over (rule 4), the order of
write-backs and ops on a bank, the replay of cancelled ops, the entry cleared at a peer reset with a detached flush,
and the sender's window.

==================================================== =================================================================
Counterexample                                       Test
==================================================== =================================================================
late header compared with the old entry during a     planned: peer reset of a peer with a chain, then a header just
flush (message model)                                above the new initial sequence while the flush is queued
ownership seen one cycle after the hand-over: a      ``+test=directed`` cases 4 to 6 exercise the same hand-over,
resent 1 behind 0 on chain {1, 3} released twice     and the resend itself is planned
forwarding from the loop register only: header 1,    planned: header, one idle cycle, the same header again
an idle cycle, header 1 again starts a second chain
entry cleared one edge after the reset: header 1     planned: header 1, an idle cycle, a peer reset and the new
of the new epoch dropped as a tail duplicate         epoch's header 1 back to back
issue holding every op of an owned peer (no error,   ``+test=directed`` case 12 (acceptance rate)
rate only)
==================================================== =================================================================

RTL freeze
----------

Release 1.0's RTL was frozen at commit c8e21cb. Its last change made the slice assertions wait for the first reset,
because the top's gate-level runs start from a random state. From the freeze on, an RTL change needs a reason from a
report, a review finding or a failing test, and is recorded in runs/ with that reason.

Release 1.1 changed the top by one functional ECO on the routed top of release 1.0, the rail protection change
(section Rail faults), with the RTL change kept as a patch that make applied to a copy of the frozen RTL.

Release 2.0 folds that change into the top's RTL and adds two changes to it, the exact LOST and the local clamp
registers (sections Lost headers, Isolation and Detection time). Release 1.1's LOST counted slots instead of headers
and left the headers in a slice's output queue and release pipeline uncounted, and its clamp-enable term made up a
quarter of the detection time. The top is laid out anew from the new RTL by the main flow, as release 1.0's was, with
release 1.1's corrections taken into that flow: the corrected slice timing views, one definition of each cell in the
top's GDS, and hand-off views written by one script. The top keeps release 1.1's outline, pins, pin order,
floorplan, power grid and bump plan, so its footprint in the chip does not change. The slice's RTL and database stay
those of release 1.0, and its timing views are release 1.1's corrected ones.
