Interface
=========

Dziggetai-ROB is seen from outside through six interfaces: the arrival port, two release lanes, an APB3 slave, an
IEEE 1149.1 TAP, the rail control pins and the scan pins. Every top port is registered next to its pin. All times are at
the top ports.

Header format
-------------

Every 96-bit header bus carries the same fields.

============ ======= ==================================================
Field        Bits    Meaning
============ ======= ==================================================
match        63:0    matching bits, passed through unchanged
seq          79:64   sequence number of the message within its peer
peer         90:80   sending peer, 0 to 2047
flags        95:91   passed through unchanged
============ ======= ==================================================

Top ports
---------

=================== ===== ====== ========= ===============================================================
Port                Dir   Width  Clock     Function
=================== ===== ====== ========= ===============================================================
core_clk            in    1      \         main clock, 900 MHz
rst_n               in    1      async     core reset, active low, asserted asynchronously
arr_valid           in    1      core_clk  arrival header valid
arr_hdr             in    96     core_clk  arrival header
arr_ready           out   1      core_clk  arrival can accept; driven by a flop
rel0_valid          out   1      core_clk  release lane 0 header valid
rel0_hdr            out   96     core_clk  release lane 0 header
rel0_ready          in    1      core_clk  matching engine takes lane 0
rel1_valid          out   1      core_clk  release lane 1 header valid
rel1_hdr            out   96     core_clk  release lane 1 header
rel1_ready          in    1      core_clk  matching engine takes lane 1
apb_clk             in    1      \         APB clock, 100 MHz, asynchronous to core_clk
apb_rst_n           in    1      async     APB reset, active low
apb_psel            in    1      apb_clk   APB3 select
apb_penable         in    1      apb_clk   APB3 enable
apb_pwrite          in    1      apb_clk   APB3 write
apb_paddr           in    12     apb_clk   byte address, bits 1:0 ignored
apb_pwdata          in    32     apb_clk   write data
apb_prdata          out   32     apb_clk   read data
apb_pready          out   1      apb_clk   transfer ends
apb_pslverr         out   1      apb_clk   transfer failed, no effect
tck                 in    1      \         TAP clock, 25 MHz, asynchronous
trst_n              in    1      async     TAP reset, active low
tms                 in    1      tck       TAP mode select, sampled on the rising edge
tdi                 in    1      tck       TAP data in, sampled on the rising edge
tdo                 out   1      tck       TAP data out, launched on the falling edge
pwr_vddr_en         out   1      core_clk  request for the VDDR rail; high in scan shift
pwr_vddr_good       in    1      async     VDDR is within range
scan_en             in    1      core_clk  scan shift enable
test_mode           in    1      static    test mode; opens every clamp and clock gate
scan_in             in    20     core_clk  scan chain inputs
scan_out            out   20     core_clk  scan chain outputs; slice chains pass the data clamps
=================== ===== ====== ========= ===============================================================

Scan chains 0 to 15 run through the slices (slice s holds chains 4s to 4s+3), chains 16 to 18 through the top's
core_clk flops and chain 19 through its apb_clk flops. The scan connections are made after synthesis, so the RTL
ties scan_out low.

Arrival and release
-------------------

A transfer takes place on a rising edge of core_clk at which valid and ready are both high. Valid never waits for ready.
Once raised, valid and the header are held until the transfer. arr_ready is low while rst_n is asserted, while the peer
table is being cleared after a core reset (2,048 core_clk cycles), during each APB peer-table access, and from the
start of MBIST until the next core reset. Around a peer-table access the arrival register is drained first, so that
earlier headers see the old entry. On an unloaded unit a write keeps arr_ready low for five cycles and a read for four,
or six and five when a header is accepted in the cycle before arr_ready falls. The stall lasts longer while the
distributor holds an op or the bypass buffer has no room.

Each accepted header is looked up in the peer table by its peer field. A header of an ordered peer whose slice is in
service goes to that slice. Every other header goes to the in-order bypass and is released in acceptance order
relative to other bypass headers. The route is decided when the distributor takes the header from the lookup stage. A
header that still waits in the arrival registers when the slices enter or leave service goes where the new state sends
it.

For an ordered peer, let d = seq minus expected, modulo 2^16.

===================== ======================================================================
Case                  Outcome
===================== ======================================================================
d = 0                 released; expected becomes seq + 1; buffered headers that now follow
                      without a gap are released after it, in sequence order
1 <= d <= 32767       buffered (early), unless the slice has no free slot (drop, counted in
                      DROP_FULL) or the same sequence is already buffered (drop, DROP_DUP)
d >= 32768            dropped as late, counted in DROP_LATE
===================== ======================================================================

A copy of the last header buffered for a peer is dropped whether it arrives before or after the original has been
released. It is counted in DROP_DUP until the slice has written the release back to the peer's entry and in DROP_LATE
afterwards. That moment is not visible at the ports, so for such copies only the sum of DROP_DUP and DROP_LATE is
defined.

The expected sequence is the one in force when the header reaches its slice. While buffered headers that follow
without a gap are still being released, it lags them, so a header right behind such a drain is early (d = 1 for
expected 3002 with 3002 buffered and 3003 arriving) and is dropped as full when no slot is free. The transport's
retransmission then fills the gap.

The expected sequence of a peer whose entry is not valid is taken from the peer table's initial sequence. An entry
becomes valid at the first header that reaches its slice and is cleared by a peer reset.

Ordering guarantees:

* The headers of one ordered peer leave in sequence order with no repeat, and none is lost without being counted
  (section Lost headers).
* The headers of one unordered peer leave in acceptance order.
* A source (one slice or the bypass) never has headers on both lanes at once, so the order between rel0 and rel1 in one
  cycle carries no meaning and never matters for one peer.
* Up to two headers leave per cycle, one on each lane, from two different sources.

An in-order header of a peer with an empty chain, on an unloaded unit with both lanes ready, is released 9 cycles
after its arrival handshake (at most 11).

APB registers
-------------

The APB slave follows APB3. Every access is carried to the core_clk domain and answered from there, so apb_pready stays
low for several apb_clk cycles. A peer-table access can wait longer, behind arrival traffic and slice flow control.
Registers are 32 bits wide. Reserved bits read zero and ignore writes.

====== ============== ==== ==========================================================================
Offset Name           Kind Content
====== ============== ==== ==========================================================================
0x000  ID             RO   0x524F_4201
0x004  CTRL           RW   bit 0 SLICES_ON: request the slices in service
0x008  STATUS         W1C  bits 1:0 power state (0 off, 1 restoring, 2 initializing, 3 on); bit 2 all
                           slices report init_done; bit 3 all slices idle; bit 4 peer table cleared;
                           bit 5 slices stopping; bit 6 RAIL_FAULT, a rail fault was seen (write 1 to
                           clear). Bits 2 and 3 are taken after the status clamp, one core_clk cycle
                           behind the slices, so they read 0 in off and restoring and may still read 1
                           in the first cycle of off
0x00C  MBIST          RO   bit 0 started; bit 1 done; bit 2 any fail; bit 4 top macros fail;
                           bits 8:5 slice s fail; bits 12:9 slice s not run
0x010  PEER_INDEX     RW   bits 10:0 peer number for PEER_DATA
0x014  PEER_DATA      RW   bit 0 ordered; bits 2:1 slice; bits 11:3 local index; bits 27:12 initial
                           sequence; the peer-table entry of PEER_INDEX
0x020  USED_SLOTS0-3  RO   bits 8:0 used early-buffer slots of slice s, at 0x020 + 4s
0x030  DROP_LATE0-3   RC   late headers dropped by slice s, at 0x030 + 4s
0x040  DROP_DUP0-3    RC   duplicate headers dropped by slice s, at 0x040 + 4s
0x050  DROP_FULL0-3   RC   early headers dropped for want of a slot in slice s, at 0x050 + 4s
0x060  DROP_FLUSH0-3  RC   buffered headers discarded by peer resets in slice s, at 0x060 + 4s
0x070  ORDERED_OFF    RC   headers of ordered peers sent to the bypass while the slices were out of service
0x074  LOST           RC   headers bound for the slices and neither released nor dropped when the slices were
                           stopped or the rail failed (section Lost headers)
====== ============== ==== ==========================================================================

RC counters are 32 bits wide, wrap, and are cleared by a write of any value and not by a read. When a clear and an
increment fall in the same core_clk cycle, the counter holds that cycle's increment afterwards. An access to any other
offset ends with apb_pslverr and has no effect, and so does a write to an RO register.

A write to STATUS ends without apb_pslverr. It clears RAIL_FAULT when bit 6 of the written value is 1, and bits 5:0
ignore it. RAIL_FAULT is set by a rail fault and cleared by core reset. When a fault and a clearing write fall in the
same core_clk cycle, RAIL_FAULT stays set.

A PEER_DATA write is a read of the old entry and a write of the new one, each taking the peer-table port for one
arrival cycle. Headers accepted before the write are looked up in the old entry, later ones in the new. When the old
entry was ordered, a peer-reset op is sent to the old slice and local index. When the new entry is ordered and the old
entry was not ordered at the same slice and local index, a peer-reset op is sent to the new location too. A peer-reset
op clears the expected-sequence entry and frees the peer's buffered headers without releasing them (DROP_FLUSH). Ops for
a slice that is out of service are not sent. The write ends on APB once both ops have been queued for their slices.

A PEER_DATA read returns the entry as stored. PEER_DATA accesses end with apb_pslverr and no effect while the table is
being cleared and after MBIST has started.

Resets
------

=========== =================== ==========================================================================
Reset       Minimum length      Effect when asserted alone
=========== =================== ==========================================================================
rst_n       200 ns              clears the top and the slices, both sides of both APB FIFOs and every
                                register, RAIL_FAULT included; rob_power returns to off (clamps closed,
                                slices in reset, rail off); the peer table is cleared afterwards. APB
                                transfers during it end with apb_pslverr and no effect. One whose
                                apb_pready is already high when rst_n asserts, or rises at the next
                                apb_clk edge, ends with that response.
apb_rst_n   100 ns              clears the APB side and, through a synchronizer, the core side of the APB
                                FIFOs; no register changes. An access that the core had started completes
                                but its response is discarded.
trst_n      100 ns              returns the TAP to Test-Logic-Reset with IDCODE selected and stops any
                                MBIST run (the unit still refuses arrivals until rst_n).
=========== =================== ==========================================================================

No port accepts a transfer while the logic behind it is in reset or initializing. arr_ready, rel0_valid, rel1_valid
and pwr_vddr_en fall with rst_n itself, not at the next core_clk edge, and every clamp closes with it, whether core_clk
runs or not. The clamps have closed once the path from rst_n to the farthest clamp has settled (specification,
section Isolation).

Power sequencing
----------------

rob_power leaves core reset in off. Setting CTRL.SLICES_ON starts the return to service: pwr_vddr_en rises once the
synchronized pwr_vddr_good is low, the sequencer waits for pwr_vddr_good to rise, holds the slices in reset for 16
cycles and until the merge holds no slice header, opens the status clamp, waits for every slice's init_done, opens the
data clamp and sends ordered headers to the slices again (STATUS power state 3). Clearing SLICES_ON stops ordered
traffic to the slices at once (ordered headers that the distributor takes from then on go to the bypass and count in
ORDERED_OFF), waits until nothing is held for or in a slice, closes every clamp, asserts the slices' reset and lowers
pwr_vddr_en. The headers still buffered in the slices are then added to LOST (section Lost headers). Headers that the
merge has already taken may still wait for a lane at the closing edge, and they leave in order afterwards. Headers
sent to the bypass have no order against headers of the same peer still in a slice or in the merge. A rail cycle loses
every expected sequence, so software rewrites the ordered peers' entries before ordered traffic resumes.

Rail faults
~~~~~~~~~~~

pwr_vddr_good is read in every power state.

============= =========================================================================================
Power state   pwr_vddr_good seen low
============= =========================================================================================
off           No effect. The sequencer raises pwr_vddr_en only after it has seen this value.
restoring     Not a fault. The 16-cycle reset hold starts again.
initializing  Rail fault.
on            Rail fault.
stopping      Rail fault. SLICES_ON is already 0 and stays so.
============= =========================================================================================

At the core_clk edge that sees a fault, every clamp closes, the slices' reset is asserted, pwr_vddr_en falls, STATUS
bit 6 (RAIL_FAULT) is set and the power state becomes off. The clamps have closed within the detection time of the
specification, section Detection time, after pwr_vddr_good falls at its pin, provided that core_clk runs. A low
pulse of pwr_vddr_good shorter than a core_clk cycle may be missed, and one that is seen is a fault.

After a fault:

* Headers that the top had already taken from a slice leave on the lanes in order once the lanes take them. The
  slices leave reset only after the last of them has left the merge.
* Every header that the slices held or that the distributor held or had put on the slice bus for them is counted
  in LOST (section Lost headers).
* Ordered headers go to the bypass and count in ORDERED_OFF, and bypass traffic and arrivals continue. These headers
  have no order against headers of the same peer that still wait in the merge.
* The sequencer leaves off only while SLICES_ON is 1 and RAIL_FAULT is 0, and a fault does not change SLICES_ON.
  After a fault in initializing or on, the write that clears RAIL_FAULT therefore starts the bring-up. After a fault
  in stopping, RAIL_FAULT stays set until it is cleared, and a later bring-up needs that clear.

Lost headers
~~~~~~~~~~~~

LOST counts headers, not slots or ops. A header is bound for a slice from the cycle in which the distributor takes it
for that slice, onto the slice bus or into a hold place. Every header bound for a slice is released on a lane,
counted in one DROP register of its slice or counted in LOST, exactly once. A header that its slice passed to the
merge or dropped by the closing edge is not lost. Peer-reset ops never count in LOST, and neither do headers sent to
the bypass.

The closing edge is the core_clk edge at which the clamps close and the slices' reset is asserted, at the end of a
stop or at a rail fault. LOST is increased by the number of headers bound for the slices that were neither passed to
the merge nor dropped by the closing edge. These are

* the headers inside each slice: queued ops, buffered headers (a reserved slot is not a header), headers in the output
  queue and in the release pipeline,
* the header ops in the distributor's two hold places,
* the header ops that the distributor loaded onto the slice bus at the closing edge.

The sum is added at the second core_clk edge after the closing edge, and LOST holds it from then on. A clearing
write that reaches LOST in the cycle before that edge leaves the sum in it, as for every RC counter. At the end of a
stop the slices are idle and the distributor holds nothing for them, so LOST gains only the headers left in chains,
and nothing when every USED_SLOTS register read 0 before SLICES_ON was cleared. A stop that completes at the fault
edge is counted once. A core reset adds nothing to LOST and clears it.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures 0001.

=============== ====== ======================================================================
Instruction     Code   Data register
=============== ====== ======================================================================
EXTEST          0000   bypass (the boundary register belongs to the chip's pad ring)
IDCODE          0001   32-bit identification, 0x1D2B_0001; selected after Test-Logic-Reset
SAMPLE/PRELOAD  0010   bypass
MBIST_RUN       1000   bypass; a request to run MBIST while this instruction is current
MBIST_STATUS    1001   13-bit status, as the MBIST register bits 12:0, captured in Capture-DR
BYPASS          1111   bypass; also every code not listed
=============== ====== ======================================================================

MBIST starts on a rising edge of the synchronized request and runs March C- on the top's four macros and, when the
slices are in service, on every slice's eight. From its start the unit refuses arrivals and PEER_DATA accesses until the
next core reset, because the tables have been overwritten. Software starts MBIST only on an idle unit. What becomes of
headers still inside the slices when it starts is not defined. A run stopped by trst_n never reaches done, so MBIST
bit 0 (started) reads 1 and bit 1 (done) reads 0 until the next core reset or until a run started after it ends.

A rail fault during a run, from its start until done, ends the slices' part of it. MBIST bits 12:9 then read 1111 and
bits 8:5 read 0, the top's macros are still tested, and the run reaches done.

Slice ports (rob_slice)
-----------------------

Every slice port is driven or captured by a flop inside the slice. Flow control in both directions uses credits:
in_credit returns one input-queue place per pulse, and out_credit returns one place of the top's merge queue for this
slice.

=============== ===== ====== ================================================================================
Port            Dir   Width  Function
=============== ===== ====== ================================================================================
core_clk        in    1      clock
slice_rst_n     in    1      synchronous reset, active low, from rob_power, held low for at least two
                             core_clk cycles. It is taken through a flop, so the slice answers one cycle
                             later.
in_valid        in    1      op valid
in_op           in    1      0 header, 1 peer reset
in_hdr          in    96     header
in_local        in    9      local index of the peer
in_init_seq     in    16     initial sequence from the peer table
in_credit       out   1      one input-queue place freed (8 places after reset)
out_valid       out   1      header released
out_hdr         out   96     released header
out_credit      in    1      one merge-queue place freed (5 places after reset)
init_done       out   1      tables cleared after slice_rst_n
idle            out   1      no op queued or in flight, no engine busy, output queue empty. Rises in the
                             cycle after init_done on an empty slice.
used_slots      out   9      slots in use, reserved ones included
drop_late       out   2      late headers dropped in this cycle
drop_dup        out   2      duplicates dropped in this cycle
drop_full       out   2      early headers dropped for want of a slot in this cycle
drop_flush      out   2      buffered headers discarded by peer resets in this cycle
mbist_run       in    1      start March C- on a rising edge; hold high until mbist_done
mbist_done      out   1      MBIST finished; held until mbist_run falls
mbist_fail      out   1      MBIST found a fault; valid with mbist_done
scan_en         in    1      scan shift enable
test_mode       in    1      test mode
scan_in         in    4      scan chain inputs
scan_out        out   4      scan chain outputs
=============== ===== ====== ================================================================================
