Design review
=============

The findings below come from concrete cases worked through the plan against the requirements, in ordinary operation (O),
limits, errors and mode changes (L) and the budgets (B). A second review of the unit contracts gave R1 to R5, a third,
of the rail protection change of release 1.1, gave E1 to E4 (section Review of the rail protection change), and a
fourth, of release 2.0, numbered its own findings R1 to R3 (section Review of release 2.0). A finding of the fourth
review is named with its section. Every fix below is part of the specification. Testbench runs are named by their
plusargs and directed cases by their number in tests/cases/directed.mem. The project's own checks are named by their
script, and the models by their file. Tests marked planned do not exist yet, and checks marked not run have no result
yet.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - Expected 5, chain {7, 9}, headers 8 and 6 back to back. 8 goes to engine 0 in its loop cycle, 6 had issued one
       cycle earlier and goes to engine 1, so two engines own one peer and one write-back loses a header or writes a
       freed slot.
     - Ownership starts in the hand-over cycle. An op that issued before it is cancelled and replayed from the input
       queue, which holds every op until it retires. Engines write back changes, not snapshots.
     - ``+test=directed`` cases 4 to 6, model/slice_pipeline.m. The testbench runs ENGINES = 1, so two engines on
       one peer are reached only in the models
   * - O2
     - serious
     - Expected 5, chain {9}, in-order 5, 6, 7, 8. Each one queued the release engine and owned the peer, the input
       queue filled and the single distributor bus stopped the unit. A 31-entry drain with the peer's stream behind it
       gave about 0.15 headers per cycle.
     - A head tag in the entry, so only a filled gap queues the release engine. Appends complete on an owned peer. One
       distributor queue per slice, since replaced by two shared hold places (change C1 below).
     - ``+test=directed`` cases 12 to 15 (acceptance of at least 95 or 99% checked), ``+test=workload``
       (in_rate_pct 100)
   * - O3, B3
     - serious
     - Header 1000 lost, then 1001 to 1200 of one peer back to back. Each append cost two record writes through one
       write port, so the slice and then the unit ran at half rate, and the full record write queue was not on the
       wait list.
     - A reserved empty slot ends every chain, so an append is one record write. The record write queue is on the wait
       list.
     - ``+test=directed`` case 7 (200 early headers with arr_ready high, then the chain drained) and case 2
   * - O4
     - serious
     - Expected 5, chain {6, 7, 8}, lanes not ready. The engine wrote back expected 9 before pushing 6 to 8, header 9
       was released by the loop ahead of them, and the slice sent 5, 9, 6, 7, 8.
     - One output queue in push order. The engine writes back only after its last push.
     - ``+test=directed`` case 8 ({6, 7, 8} drained with both lanes held, then 9)
   * - O5
     - serious
     - rel0 takes a slice 1 header while rel1 holds slice 0's P#6. In the next cycle lane 0 takes P#7, which is
       accepted before P#6.
     - A source never has headers on both lanes at once.
     - ``+test=random +seed=1`` and ``+test=random +seed=2`` (rel0_ready and rel1_ready drawn independently,
       per-peer order scoreboard)
   * - L1
     - serious
     - In scan shift the clamp-enable flops and the pwr_vddr_en flop take pattern bits. Slice chains unload through
       closed clamps (0011 reads 0001) and an all-zero flush drops the rail.
     - The clamp enables pass AND NOT test_mode, pwr_vddr_en passes OR test_mode, and scan_shift holds test_mode at 1.
     - scripts/scan_shift.py (0011 and all-zero patterns through every chain, rail and clamp enables watched). The
       four chains of the placed slice unload intact, and every chain of both levels does on the final netlists of
       release 1.0 (``release_2``) and of release 1.1 (``release_3``)
   * - L2
     - serious
     - At power-up with tck parked, the TAP and MBIST request flops never see an edge, which gives X in simulation and
       a random MBIST start in silicon. After MBIST the required core reset started MBIST again because the instruction
       was still loaded.
     - TAP state, instruction register and MBIST request reset asynchronously by trst_n, off the chains. MBIST starts
       on a rising edge, with the previous-value flop reset to 1. Arrivals and PEER_DATA accesses are refused from an
       MBIST start until core reset.
     - ``+test=tap_mbist`` (tck held at 0 through trst_n and rst_n, MBIST then rst_n with the instruction still
       loaded, trst_n during a run). scripts/xcheck.py covers the four-state part, which the two-state bench cannot
       see. It passes on the RTL and on the final netlists of both releases (``release_2``, ``release_3``: STATUS reads
       0 after 7 apb_clk cycles, no control output unknown). The synthesized netlists, on which pwr_vddr_en
       was unknown after reset and a STATUS read did not end, were not run again
   * - L3
     - serious
     - A peer-reset op or a header held in the distributor for a slice when its clamps close never leaves, because its
       ready is clamped to 0. arr_ready stays 0 and bypass traffic stops.
     - Nothing is sent to a slice out of service and its peer-reset ops are dropped. The stop waits until no slice-bound
       item or credit is outstanding. Per-slice flow-control state resets with slice_rst_n. Headers still buffered at
       power-down are counted in LOST.
     - ``+test=power`` (SLICES_ON cleared with ordered traffic and both lanes held, LOST 17 for the chains left in
       the slices, peer writes while off and while initializing), ``+test=directed`` case 29 (a stop with chains in
       every slice, LOST 24), scripts/isolation_sim.py (rail cycled under traffic)
   * - L4
     - serious
     - Unmapping peer 7 (slice 1, local 5, chain {103, 104}) by writing zeros reset slice 0 local 0, which belongs to
       live peer 300, and leaked peer 7's two slots.
     - A PEER_DATA write is a read then a write. Peer-reset ops go to the old location if it was ordered and to the new
       one if it is ordered and different.
     - ``+test=peers`` (unmapping a peer with a two-header chain, swapping two live peers under traffic),
       ``+test=directed`` cases 16 and 17
   * - L5
     - serious
     - apb_rst_n while a core-side PEER_DATA write waits behind arr_ready low. The write completes later and its
       response answers the next transfer, and every later transfer returns its predecessor's result.
     - An epoch bit on requests and responses, flipped at each APB reset. Responses of an older epoch are discarded.
       R4 completes this fix.
     - ``+test=apb_resets`` (apb_rst_n while a PEER_DATA write waits behind held lanes, the first read answers for
       itself)
   * - L6
     - decision
     - tdo launches on the falling edge of tck. Against a rising-edge capture, a 20 ns output delay leaves nothing
       inside the block.
     - tdo's 20 ns is timed against the falling edge of tck, as a probe that samples TDO on the falling edge sees it.
       The integration notes state it for the chip's TAP chain.
     - sign-off timing of the tdo path in every mode at both corners, passed at the top of both releases
       (``signoff_top_9``, ``signoff_eco_4``)
   * - L7
     - decision
     - The status outputs must be read to know that initialization has ended, while isolation is on.
     - init_done and idle have their own clamp, opened after slice_rst_n has been held for its 16 cycles. Data and
       handshake outputs stay clamped until every slice reports init_done.
     - ``+test=power``, scripts/isolation_sim.py (four-state, slice outputs unknown while the rail is off). The RTL
       run passes with 3,956 headers released, 1,811 of them while the rail was off, and the final netlists of both
       releases pass with no unknown sample (``release_3``: 1,811 headers released while the rail was off)
   * - B1
     - serious
     - Slices 80 um wide at a 90 um pitch on a 50 um bump grid. For every offset at least one slice has one column of
       sites, and with VDDR straps only over the slices each is an island on about one bump, with an estimated 2.5 to
       6% drop against a 2.0% share.
     - The VDDR mesh runs over the whole row, channels included. Three rows of sites cross the slices and one lies over
       each strip. A script counts each net's sites over each slice and writes the IR sources.
     - scripts/bumps.py and scripts/check_floorplan.py (sites of each net over each slice). Sign-off IR at rob_top
       with the bump footprints as sources: VSS 1.86% in ``signoff_top_9``, 1.869% in ``signoff_eco_4``, against
       2%
   * - B2
     - serious
     - The fakeregfile Liberty charges 1.345 pJ per edge of rclk and wclk, about 5 mW per free-running 128x64 against
       1.2 mW planned (0.5 mW for a 32x46). Sign-off counts it, and power.macro_mw would add to it.
     - The wrappers gate each port clock with its enable. No macro power is in the locked limits. The estimates are
       floors, and the difference is added with power.macro_mw where the Liberty figure is lower.
     - sign-off power at rob_slice and rob_top with power.macro_mw set from the floors (signoff/rob_slice.toml,
       signoff/rob_top.toml) and scripts/macro_power.py (each macro against its estimate). Both pass at both levels
       (``signoff_slice_13``, ``signoff_eco_4``, and macro_power in ``release_3``)
   * - B4
     - moderate
     - The latency count left out the arrival register. Handshake to handshake is 9 edges, so three added wire stages
       would give 12.
     - Latency is counted handshake to handshake, with at most two added stages.
     - ``+test=latency`` (an in-order header for a peer in every slice and bank, inorder_latency_cycles 9)
   * - B5
     - moderate
     - About 4.5 hold buffers per timed macro input (about 3,060 inputs) add 12,000 to 15,000 placed cells, so an
       engine count chosen on synthesis alone overshoots 110,000.
     - The engine count is chosen on the projected placed count. The outline growth factor is 1.25. The bank loop
       closes on its own register, so write-pin hold buffers stay off it.
     - scripts/check_floorplan.py (utilization from synthesis and placed utilization). The projection is in
       runs/first_synthesis.rst
   * - R1
     - serious
     - Release queue full with four peers. The engine drains peer A, whose write-back finds appends at the snapshot
       tail and must queue A again, but no place is free. The write-back waits for a place, the places wait for the
       engine, and the slice deadlocks.
     - The peer being drained keeps its place until its write-back, and a requeue reuses it. The bank loop hands a
       peer to the release queue only when a place is free, and otherwise the op waits.
     - ``+test=directed`` case 11 (five drains queued with held lanes while the drained peer takes appends and must
       requeue), model/slice_pipeline.m
   * - R2
     - serious
     - apb_rst_n resets the request FIFO's write pointer from Gray 11 to 00 while the core side samples it. The core
       can see 01 or 10, a pointer the FIFO never held, and executes a request that was never written (for example a
       PEER_DATA write).
     - On either reset, the resetting side keeps its FIFO pointers until the other side has stopped reading and is
       held, then resets them. The handshake fits inside each reset's minimum length.
     - ``+test=resets`` and ``+test=apb_resets`` (each reset at its minimum length in each cycle of an APB crossing,
       and apb_rst_n just before an apb_clk edge after old writes: no old write runs again)
   * - R3
     - serious
     - SLICES_ON cleared and set again at once. pwr_vddr_en is low for a few cycles only, the regulator keeps the rail
       up, pwr_vddr_good never falls and the sequencer waits for it forever.
     - In off, pwr_vddr_en stays low until the synchronized pwr_vddr_good is low. Only then does it rise, and the
       sequencer waits for pwr_vddr_good high.
     - ``+test=power`` (off and straight back on while the rail is still good, against the testbench's regulator
       model)
   * - R4
     - serious
     - Two APB resets during one waiting core-side access. The epoch bit flips twice and is back at the access's value,
       so its late response answers the next transfer.
     - When an APB reset reaches the core side, the access in progress there is marked abandoned. It completes but never
       pushes its response, however many resets follow.
     - ``+test=apb_resets`` (two apb_rst_n pulses during one waiting PEER_DATA write)
   * - R5
     - serious
     - The issue rule took only ops of peers that were not owned. Appends of a peer being drained waited in the input
       queue, filled its 8 places and stopped the slice, so the O2 fix (appends on an owned peer) never applied.
     - rob_slice_in issues ops of owned peers too, so appends, late headers and duplicates of the tail complete. Only an
       op cancelled by its loop, and younger ops of the same peer, are held until ownership ends.
     - ``+test=directed`` case 12 (a 100-header drain while its peer appends 200 more at full rate, at least 95%).
       model/slice_pipeline.m passes without this fix, so only the rate shows it

Changes after the review
------------------------

The changes below were made in the RTL after both reviews and are part of the specification. No review of the kind
above is recorded for them yet. C1 departs from the architecture.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - Id
     - Change and reason
     - Consequence
     - Covered by
   * - C1
     - The distributor's four slice queues are replaced by two hold places shared by the slices, which keep each
       slice's order. Room admits an op only while nothing is held. The queues took 10,800 cells and the hold places
       take 1,788, in a plain ASAP7 synthesis.
     - The first held op stops arrivals for the whole unit, bypass included. A slice that waits long for credits
       therefore stops the others, which the O2 fix had avoided.
     - ``+test=workload`` (in_rate_pct 100), ``+test=directed`` case 15 (two slices' release engines busy, at least
       95%), ``+test=power``. No test measures the other slices' rate while one slice stalls
   * - C2
     - The merge keeps 5 places per slice instead of 6, the credit loop's round trip. The first grant takes lane 1
       when that lets a source limited to lane 0 use lane 0. The merge went from 12,164 to 9,903 cells in a plain
       ASAP7 synthesis.
     - out_credit returns 5 places after reset. One slice can still send every cycle, and two draining slices leave
       two headers per cycle.
     - ``+test=workload`` (out_peak 2), ``+test=random +seed=1`` and ``+test=random +seed=2``
   * - C3
     - One insertion engine per slice (ENGINES = 1). Every engine count projects far above 110,000 placed cells
       (173,000, 178,000 and 184,000 for 1, 2 and 3), and one comes nearest.
     - Walks are served one at a time per slice. A slice holds 8 macros and the unit 36.
     - Every testbench run, at ENGINES = 1 only. ENGINES = 2 and 3 are not run by the top testbench
   * - C4
     - A peer reset clears the entry in its loop cycle and flushes the detached chain from a release place that owns
       no peer.
     - New ops of the peer proceed at once from the new initial sequence, beside the flush.
     - model/sequencing.m and model/slice_pipeline.m, ``+test=directed`` cases 16 and 17, ``+test=peers``.
       Planned: a header right behind the reset, and a header just above the new initial sequence while the flush
       is queued
   * - C5
     - Drains without pass overhead: tag_open, the count in each release place, the write-back in the cycle of the
       last header, drains chained without idle cycles, the start straight from a hand-over, held ops issued at the
       owner's write-back and the output room counted from certain sends. Single-slice acceptance rose from 74% to
       100% with four peers and from 71% to 92.6% with one.
     - One peer in blocks of 32 stays at 92.6%, because four cycles pass between drains of one peer (rule 3).
     - ``+test=directed`` cases 11 to 15, ``+test=workload``. The models do not contain these changes
   * - C6
     - Found by the testbench. Case 10 dropped early headers as full with 254 slots used, because an append took
       only slot a of the allocator's pair. Case 14 accepted its 700-header stream at 96%, because the 6-bit head
       tag matched every 64 headers. An append or a walk now takes either slot, and a one-header chain compares its
       whole tail_seq.
     - All 256 slots can be used. A chain of two or more headers whose tail lies 64 or more past the expected
       sequence can still be woken by a false tag match, which costs one pass with n = 0.
     - ``+test=directed`` case 10 (DROP_FULL 3 with all slots used) and case 14 (at least 99%)
   * - C7
     - A copy of the tail header is counted in DROP_DUP before the drain writes back and in DROP_LATE after it.
     - Only the sum of the two counts is defined for such copies.
     - The testbench's scoreboard checks the sum in every run
   * - C8
     - Found at the ports. The bank loop saw only the allocator's pair of its own cycle, so an early header was
       dropped as full while the last free slots sat in the other pair or a spare (a new chain at 254 slots used, an
       append or a walk at 255 after an odd gap). The allocator now refills the idle pair from its own leftovers,
       the cycle's frees and the spares, in that order, and carries the offered pair's slots over when fewer than two
       are known, so every free slot is offered in every cycle.
     - An early header is dropped as full only when the slice lacks the slots it needs (two for a new chain, one for
       an append or a walk). The allocator gains two flops and one gate level on the slot valids into the loop.
     - ``+test=blocks,free_slots``: 66 cases at 254 and 255 slots used, with gaps of 0 to 8 and 150 cycles and a fill
       at one header every third cycle, each followed by a drop as full at 256. 32 of them fail on the previous
       allocator
   * - C9
     - Found at the ports. The copies of rst_n in the APB domain, of apb_rst_n in the core domain and of trst_n in
       rob_mbist fell with their reset through the synchronizer's asynchronous clear and reached next-state logic of
       their own clock unregistered, so one edge could capture a mix (an APB transfer hung, or a PEER_DATA write was
       made twice). Each copy now passes a register of its own clock before any logic reads it.
     - Each of these resets takes one more edge of the other clock. The minimum lengths keep their margins
       (specification, section Minimum lengths), and the first APB transfer after rst_n follows section First access
       after a reset.
     - The sign-off's crossing check, with the entries of rst_n, apb_rst_n and trst_n narrowed to their own
       synchronizers and a three-stage copy in the other domain, fails on the previous RTL (20 of 23 items) and passes
       on this one. ``+test=resets`` sweeps the setup edge of the first transfer after the release and checks a
       transfer answered as rst_n asserts

Review of the rail protection change
------------------------------------

E1 to E4 come from cases of the same kind worked on the rail protection change of release 1.1, from the requirements,
the plan and the released RTL. Every fix is part of the specification, sections Rail faults and Detection time,
except E1's count of the lost ops, which release 2.0 replaces with a count of the lost headers (section Review of
release 2.0, R1). Two
lesser points came up as well, and the specification takes them up. Slice 3's clamps close after about 500 um of
buffering from reset_sync_n, so the reset case gives that timed path instead of "no later than pwr_vddr_en". A new
flop on a top chain changes that chain between odd and even length, so the scan table follows it, and the change adds
twenty flops to chain 16, which keep its inversion. The reset case is covered by ``+test=resets`` (rst_n in each power
state with core_clk running and stopped) and by the case reset_clock_stopped of scripts/rail_fault_sim.py, and the
changed chain by scripts/scan_shift.py on the ECO's netlist.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - Both lanes not ready. Slice 1 has released headers 100 to 106 of peer 7, with 100 in the lane 0 register, 101
       in its skid and 102 to 106 in the merge's slice 1 queue. The rail fails and slice_rst_n falls. The merge queue
       reset with slice reset, so 102 to 106 vanished, and LOST added nothing because their slots had already been
       freed. The op on the distributor bus and up to 8 ops in the slice's input queue were dropped in the same way,
       uncounted.
     - The merge's slice queues reset with core reset only, and restoring waits until the merge is quiet. The
       headers dropped with slice_rst_n are counted in LOST. Release 1.1 counted the ops from the credit counts, with
       the used slots, and left the headers in a slice's output queue and release pipeline uncounted. Release 2.0
       counts every header inside the slices (specification, section Lost headers).
     - ``+test=power +rail=on`` and ``+rail=stopping`` (slice 1 drains 41 headers behind held lanes with its merge
       queue full and resends held in the distributor when the rail fails. The drain's delivered headers are checked
       for a gap, and LOST must read 52, which counts the headers of the drain that never left, the chains of the
       other slices and the resends), ``+rail=held_resets`` (the same with peer-reset ops queued and held, LOST 49).
       scripts/rail_fault_sim.py, case on (both lanes held, so that the merge queues are full at the fault)
   * - E2
     - serious
     - pwr_vddr_good falls at the pin at 0 ns and reaches the first synchronizer stage at 0.90 ns, inside the
       aperture of the edge at 0.91 ns, and resolves to 1. Stage 1 reads 0 at 2.02 ns, stage 2 at 3.13 ns, and the
       sequencer acts at 4.24 ns. A regulator that met the planned 3.4 ns let VDDR fail at 3.4 ns. X entered the
       merge's counts and grants, priority_mask held X, and rel0_valid and rel1_valid stayed unknown until rst_n.
     - The regulator's obligation counts the pin bound of 1.0 ns, three core_clk periods (one for a sample inside
       the aperture) and the timed clamp-enable path, and holds only with core_clk running.
     - scripts/rail_fault_sim.py (four-state netlist run, slice outputs driven unknown exactly at the bound after
       pwr_vddr_good falls, in on, initializing, restoring and stopping, at phases of 0.010, 0.25, 0.5, 0.8 and 1.1 ns
       before a core_clk edge, the first inside the aperture, with clamps, top outputs and bypass traffic watched),
       at the detection time of the specification, section Detection time. Release 1.1 ran it at 5.783 ns, with the
       clamp-enable path of 1.45 ns (1.442 ns timed by scripts/clamp_paths.py). The top's sign-off times the pin
       bound of 1.0 ns. ``+test=power +rail=pulses`` (low pulses shorter and longer than a cycle, each either missed
       with nothing changed or seen as a fault)
   * - E3
     - moderate
     - Software clears SLICES_ON and the fault is seen during the stop. RAIL_FAULT is set with SLICES_ON already 0,
       so a bit cleared by SLICES_ON low is never readable, and a bit cleared by an earlier write of 0 blocks the
       next bring-up forever.
     - RAIL_FAULT is write-1-to-clear. The sequencer leaves off only while SLICES_ON is 1 and RAIL_FAULT is 0.
     - ``+test=power +rail=stopping`` (STATUS and CTRL read after the fault, writes to bits 5:0 and a 0 in bit 6
       ignored, off held while RAIL_FAULT is set and again after the clear with SLICES_ON at 0, then a bring-up),
       ``+test=power +rail=race`` (a clearing write against a fault in neighbouring cycles, and a LOST clear 1, 2 and
       3 edges after the fault edge).
       scripts/rail_fault_sim.py, case stopping
   * - E4
     - moderate
     - MBIST runs with the slices on (not run 0000) and the rail fails in the slice phase. slice_done reads 0
       through the closed clamp, so (slice_done_q or not_run) never reaches 1111 and done never rises until rst_n.
     - On a fault, rob_mbist reports every slice as not run, drops every slice run request and lets the run end.
     - ``+test=tap_mbist`` (a rail fault in the slices' march: the run reaches done with the MBIST register at
       0x1E03, STATUS reads 0x50 and LOST 0)

Review of release 2.0
---------------------

R1 to R3 come from cases of the same kind worked on release 2.0 (exact LOST, local clamp registers and the top laid
out anew), from the requirements, the plan, release 1.1's specification, RTL and patch, and its run records. Every
fix is part of the specification, sections Lost headers, Isolation and Detection time. In normal traffic the
per-slice header count was found exact: one op reaches a bank loop per cycle, so no two drops of one kind fall in
one cycle, and a flush's drop count leaves out the reserved slot. The width of 9 bits, the sum into LOST, the counts
in off, restoring and initializing, a clear in the cycle of an increment and the top's synthesized cells (25,399 in
release 1.1, against the ceiling of 28,000) were checked and found correct.

Lesser points came up as well, and the specification takes them up. The UPF, the slices_off case analysis, the reset
false path and the clamp path script name the new clamp enables, because CI fails on a constraint that matches
nothing. Each local clamp register has its own gates with reset_sync_n and NOT test_mode on its output side, as L1
requires. Held peer-reset ops are not counted in LOST. The counts take the slice outputs with no register stage in
front, so a release at the fault edge is not counted twice.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Peer 300 on slice 2, expected 41, three credits, nothing held. In cycle n header 41 is in the lookup stage
       while the synchronized pwr_vddr_good reads 0 in state on. At the fault edge n+1 the distributor loads
       bus_valid[2] with it and the clamps close. The counts of cycle n+1 do not hold it, the hold places are empty,
       and at n+2 slice_rst_n holds the count of slice 2 at 0. Header 41 is never released, dropped, counted in
       ORDERED_OFF or counted in LOST, and without release 1.1's credit term this happens at nearly every fault under
       load.
     - LOST adds every header op in the hold places and in the bus registers at the fault edge. Peer-reset ops are
       not counted.
     - ``+test=power +rail=send`` (four headers back to back for four slices, the fault swept over 12 edges: a
       fault at the edge that loads a header onto the slice bus leaves it in LOST), and the exact LOST check at
       every stop and fault: LOST plus the 16 DROP registers equal the headers that the slices owed
       (``+test=power`` and its ``+rail`` cases, ``+test=directed`` case 29, ``+test=resets``,
       ``+test=tap_mbist``). Release 1.1's RTL fails the power, directed and resets runs, and release 2.0's
       without the bus term fails ``+rail=send`` (Test cases, section LOST in the testbench)
   * - R2
     - moderate
     - The restated detection time would stay near 5.2 ns, not 4.6 ns. scripts/clamp_paths.py timed the
       clamp-enable term from the core_clk pin, so it held the clamp register's 0.57 ns of clock insertion, which
       the synchronizer shares. The placer had left slice 3's clamps about 100 um from its pins, and in_credit's clamp
       in the south strip 136 um from the north ones.
     - The term is the clamp register's clock insertion less the synchronizer's, plus the register's own path to
       its farthest clamp. The clamps and the local clamp registers are placed beside the pins by script, and
       in_credit has its own register.
     - scripts/clamp_paths.py on the final netlist of the top, and scripts/rail_fault_sim.py with slice outputs
       driven unknown at the restated bound (specification, section Detection time), 4.853 ns at SS with the
       clamp term of 0.52 ns that the first layout of the new top measured (0.513 ns, runs/release_2_0.rst)
   * - R3
     - moderate
     - Release 1.0's top flow ended at hold +5.5 ps (+0.7 ps with the corrected slice views), and release 1.1's
       +9.6 ps came from the ECO's own repair stage. The top's final database came 4 h 05 min into ``release_3``, and
       sign-off, checks and views add 2 to 2.3 h, so a plain rebuild gives neither the margin nor six hours.
     - The route and timing ECO stages take a larger hold margin. The layout checks and the views run beside the
       top's sign-off, and the duration of ``make signoff`` is stated from a measured clean run.
     - the release build's run record, with its stage times and the top's sign-off hold figure: ``release_7b``
       (runs/release_7.rst) ran ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone in 3 h 47 min, with the
       top's final database at 2 h 22 min; the top's sign-off hold is +8.65 ps at FF, 0.95 ps under release 1.1's
