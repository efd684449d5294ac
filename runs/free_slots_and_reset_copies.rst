Free slots and reset copies: repairs laid out
=============================================

Two faults of the RTL were mended, and both levels were laid out once more by the main flow in one working build
(``rel4``). The slice's sign-off passes under the release bars. The top's sign-off is recorded below.

Early headers dropped as full while slots were free
---------------------------------------------------

The bank loop saw only the allocator's pair of its own cycle parity, so an op was dropped as full when the last
free slots sat in the other pair or in a spare: a new chain at 254 slots used, an append or a walk at 255 after an
odd number of idle cycles. rob_slot_alloc now refills the idle pair from its own unused slots, the cycle's frees and
the spares, in that order, carries the offered pair's slots over when fewer than two are known, and sends a free to
the map only when both spares are held (84772b7). The pair offered to the loop then holds every free slot whenever
it holds fewer than two. It adds two flops and one gate level on the slot valids into the loop, and 319 cells in a
plain synthesis (29,299 to 29,618).

The testbench's early-buffer limit test (``+test=blocks,free_slots``, fa84f6b and 836e7e3) runs 66 cases: a fill to
exactly 254 or 255 slots, 0 to 8 or 150 idle cycles, then a new chain, an append or a walk, each followed by a drop
as full at 256, rotated over the four slices. On the previous allocator the sign-off's bench fails in that run only:

.. code-block:: text

   new chain at 254 used slots after 0 idle cycles, slice 2: after the op USED_SLOTS 254 and DROP_FULL +1,
     expected 256 and +0, at the limit USED_SLOTS 254 and DROP_FULL +1, expected 256 and +1
   append at 255 used slots after 1 idle cycles, slice 0: after the op USED_SLOTS 255 and DROP_FULL +1,
     expected 256 and +0, at the limit USED_SLOTS 255 and DROP_FULL +1, expected 256 and +1
   BENCH FAIL blocks,free_slots: 40 errors

32 of the 66 cases miss there, with ENGINES = 1 and 3 alike, and none on the mended allocator.

Reset copies used unregistered in the other clock domain
--------------------------------------------------------

The copies of rst_n at apb_clk and of apb_rst_n at core_clk in rob_apb, and of trst_n at core_clk in rob_mbist,
fell with their reset through the synchronizer's asynchronous clear and entered next-state logic unregistered. Each
now passes a register of its own clock first (36b1a56). The crossing entries of the three resets were narrowed to
their own synchronizers and a three-stage copy in the other domain (44f03ac), and the FIFO entry's reason now says
that a word and its pointer are written at the same edge. The sign-off's crossing check with the narrowed entries,
run on the top's synthesized netlist:

=================== ================================================
RTL                 signoff run signoff/rob_top.toml --only crossings
=================== ================================================
before the mend     FAIL, 20 of 23 items (the three copies)
after the mend      PASS, 23 of 23 items
=================== ================================================

The previous entries passed the previous RTL (20 of 20). ``+test=resets`` gained a sweep of the first transfer's
setup edge after the release of rst_n and a transfer answered as rst_n asserts. The specification's sections Minimum
lengths and First access after a reset were restated (00475a8).

A new mutant of the registered stop in rob_mbist survived the mutant draw, since the bench injected no memory fault.
The memory models now take one stuck cell from the testbench, with a define that only the testbench build sets, and
``+test=tap_mbist`` checks a stuck bypass cell at 1 and at 0, a stuck slice cell, and a stuck peer-table and slice
cell followed by a rail fault (3f785e9, 01b1e8d). The mutant is caught, and the top's draw reads 28 of 30 and 20 of
20 as before.

Two slice mutants of the new allocator code survived the slice's draw (27 of 30 and 19 of 20 in
``signoff_slice_15`` to ``17``): #28, where the first of the known slots is never picked, and #91, where a free from
the loop side never goes to an empty spare. The testbench's slot-offer cases (b7a0e43, a48f071), run after the
early-buffer limit test, send bursts of new chains and appends at one header per cycle near the limit and two
one-header drains 0 to 7 cycles apart at 252 and 253 used slots, then fill to the limit with DROP_FULL checked
exactly. Both mutants are caught, and the survivors are the two of release 1.0.

Layout
------

The working build ``rel4`` is a clean clone laid out in steps while the changes were merged: the slice by ``make
slice-views`` at 6108bb8 (17:25 to 18:00 UTC), the top by ``make top-final`` at a087b2c (18:07 to 19:30 UTC), on 4
threads and 8 for routing. The top's timing ECO read eco.tcl as of ec2abab, whose only change is to go on to hold
repair if setup repair stops; setup repair ran without stopping, so the slice's stages and this one are those that
main gives at 71da86c, whose floorplan script equals the one the build ran. Its checksum file for eco.tcl was set to
that content before the checks and views ran, so that make did not lay the slice out again.

=================== ========= ================================================================
Stage               Ended     Result
=================== ========= ================================================================
slice, routed       17:52     setup +30.9 ps, hold +11.1 ps, 31,374 cells, 4,065.9 um2
slice, views        18:00
top, placed         18:13     setup +5.7 ps, hold +3.4 ps (estimates), 26,247 cells
top, clock tree     18:18     +2.5 / +10.9 ps after repair; port balance 21 taps, 66 delay buffers
top, global route   18:37     setup +3.7 ps, hold +20.1 ps, 33,504 cells
top, routed         19:06     setup +3.7 ps, hold -37.3 ps (slice outputs into the merge at FF)
top, timing ECO     19:28     72 hold buffers, one driver stepped up twice for slew, 0 markers
top, final          19:30     setup +0.1 ps, hold +13.0 ps (the flow's own report)
=================== ========= ================================================================

The top's outline and its 428 pins equal release 1.1's (scripts/pin_compare.py against the floorplan DEF of
111dc85, whose pins the release 1.1 ECO kept). The flow's worst setup path runs from u_distributor/credit_count to
u_iso2/status_clamp_q, whose clocks arrive 803 and 441 ps after the port, so the west branch of the tree is late.

An earlier working build of the previous RTL at 2a30eb4 (``route_top_7``) routed at -106.5 ps setup and -82.3 ps
hold after +24.0 / +10.5 ps at the clock tree and -15.6 / +20.3 ps at global route. Its tree reached the west strip
through three 144 um hops along the channel between slices 0 and 1, with 911 ps of insertion at the distributor's
credit registers. Its timing ECO stopped in setup repair (RSZ-0074, a net whose global route held one of its three
pins), and the build was given up. The rows west of slice 0 and east of slice 3 were put back for a second build
(``route_top_9``, ec2abab), which was stopped at its detailed route once ``rel4`` had routed with them cut.

Slice sign-off
--------------

======================= ========== ===================================================================
Run                     Commit     Result
======================= ========== ===================================================================
``signoff_slice_15``    bf43ada    --record: SIGNOFF PASS, 28 checks, 17 min 37 s; setup +30.9 ps,
                                   hold +11.1 ps, 22.14 mW; figures written to runs/signoff.csv
``signoff_slice_16``    f5637e5    --release: SIGNOFF PASS, 29 checks with record, 21 min 36 s (started
                                   on b3d3b95, the same tree before its message was corrected)
``signoff_slice_17``    b531358    --release after the memory-fault cases: SIGNOFF PASS, 30 min 25 s
``signoff_slice_18``    2dc4edd    --release after the slot-offer cases: SIGNOFF PASS, 29 checks, 17 min 22 s;
                                   mutants 28 of 30 and 20 of 20, lines 98.75%, branches 98.09%
======================= ========== ===================================================================

Top sign-off
------------

``signoff_top_12`` ran ``signoff run signoff/rob_top.toml --record`` at b531358 on ``rel4`` from 19:35 to 20:07 UTC
(31 min 26 s, 6 jobs), with the slice's sign-off ``signoff_slice_15`` in the same build. It ended with SIGNOFF FAIL:
27 checks pass and two fail.

.. code-block:: text

   FAIL  electrical   21 of 25 items passed
         fail slew/func/FF: 14 pins over; worst u_merge/_20458_/B 0.3258 ns (at most 0.32)
   FAIL  clocks       35 of 44 items passed
         fail port_skew/func/SS/core_clk: 0.069281 ns (at most 0.05555), u_arrival/skid_hdr[89]$_DFF_P_/CLK at
              0.6095, mean 0.5402; 174 of 441 port registers over
   SIGNOFF FAIL rob_top (not signed off): 27 passed; failed: clocks, electrical

The same misses stand in all four modes, and port skew is 67.0 ps at TT and 65.2 ps at FF. Everything else passes,
among it lock, equivalence, the bench (17 runs), coverage, mutants, gate-level simulation, LVS, DRC, crossings (21
of 21), routing, IR, levels and the constraints.

=========================== ====================== =================================================
Figure                      Release 1.1            ``signoff_top_12``
=========================== ====================== =================================================
setup, worst mode, SS       +12.0 ps               +0.055 ps (u_distributor/credit_count[11] to
                                                   u_iso2/status_clamp_q)
hold, worst mode            +9.6 ps                +11.2 ps at FF, +20.4 ps at SS
port skew, core_clk, SS     42.5 ps                69.3 ps (missed)
slew at FF                  within 0.32 ns         0.3258 ns on 14 pins in u_merge (missed)
IR drop VSS / VDDR / VDD    1.87 / 1.49 / 1.45%    1.68 / 1.49 / 1.27% (VSS at clkbuf_leaf_12, x 32.2)
power at TT                 106.0 mW               106.6 mW
cell area                   4,279.6 um2            4,553.0 um2 (25,895 synthesized cells)
=========================== ====================== =================================================

The VSS drop west of slice 0 is gone (2.09% at wire5087 before the rows there were cut, taken without the slices'
power; 1.68% now with it). The hold misses at FF on the scan input paths are gone, since the timing ECO reads the
constraints after the parasitics. The 14 slews lie on one BUFx8 net (u_merge/place4033) that the ECO's own check
read under the limit after its repair.

The port skew and the thin setup margin have one cause. The tree's west branch leaves clkbuf_2_0_0 at the north end
of the channel between slices 0 and 1 and reaches the south strip through clock_repeater_07481 at the channel's
south end, a 144 um hop of 0.10 ns at SS. The arrival registers hang on port_clock_tap_11 below it, 69 ps after the
mean, and the distributor's credit registers sit on the same branch, 360 ps after the clamp registers of slice 2
that they feed through rob_power. flow/scripts/port_clock.tcl had placed the arrival registers at +44.2 ps from
placement estimates, and routing added about 25 ps.

A second timing ECO on a copy of this build (``rel6``) repairs slews to a limit of 290 ps before and after hold
repair. At 590a31b it split the loads of u_merge/place4033, once the driver had reached BUFx24, and insert_buffer
stopped the stage with a segmentation fault on the hierarchical database. At a861c5b it steps drivers up only:
place4033 went from BUFx8 to BUFx24, and the flow's final report read setup +1.1 ps and hold +13.0 ps. Its
sign-off ``signoff_top_13`` (a861c5b, no flags, 8 jobs) ended with SIGNOFF FAIL, 28 passed:

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   FAIL  clocks       35 of 44 items passed
         fail port_skew/func/SS/core_clk: 0.068356 ns (at most 0.05555), u_arrival/skid_hdr[89]$_DFF_P_/CLK at
              0.608, mean 0.5396; 174 of 441 port registers over
   FAIL  record       17 of 23 items passed
         fail cell_area_um2: 4553.2, recorded as 4238.5 (within 84.8)

The worst slew is now 0.3197 ns at SS (u_distributor/place4557/A) and 0.2304 ns at FF. Setup is +1.1 ps, hold
+12.5 ps at FF and +20.2 ps at SS, and the IR drop is unchanged. record fails because runs/signoff.csv still holds
release 1.0's top.

Project checks on the final netlists
------------------------------------

``make checks`` on ``rel4`` at b531358 (64 min for the layout checks, beside the sign-off and the views) and
``scripts/check_floorplan.py --final`` for both levels:

================= ======= ==================================================================================
Check             Result  Figures
================= ======= ==================================================================================
scan_shift        PASS    slice 4 x 969 flops; top 20 chains, 4,479 flops, 0011 and zero patterns intact
xcheck            PASS
isolation_sim     PASS
flat_timing       PASS    setup +0.1 ps (SS), hold +11.1 ps (FF), every mode
clock_tree        PASS    top core_clk sinks 489.4 to 847.6 ps at SS; slice pins 387.7 to 394.1 ps
vt_share          PASS    SLVT slice 22.1%, top 13.7%, unit 20.3%
rail_fault_sim    PASS    22 cases at the bound of 4.853 ns
clamp_paths       FAIL    clamp term 0.5381 ns at SS against 0.520 ns (u_iso0/credit_clamp_q, 0.133 ns of
                          insertion over the synchronizer's and 0.405 ns of path); rst_n 0.931 ns against
                          1.050 ns
gds_cells         PASS
macro_power       PASS    bypass macros 2.424 mW against 1.5 mW estimated
ir_budget         PASS    at 1.25 x: VSS 2.26%, VDDR 2.02%, VDD 1.59% against 3%
floorplan, slice  FAIL    final utilization 57.01% against 55 to 57% (31,374 cells, 4,065.9 um2)
floorplan, top    PASS
================= ======= ==================================================================================

The clamp term is over its stated bound on this layout. Slice 0's credit clamp register is clocked from the late
west branch, 0.133 ns after the synchronizer. The detection time would be 4.871 ns. The statement of 4.853 ns is
kept, since the tree has to change before the top is built again. The slice's utilization is 0.01 point over its
band, from the allocator's added cells on the unchanged outline.

``make checks`` on ``rel6`` at a861c5b gave the same verdicts: clamp_paths fails at 0.5379 ns, the slice's
utilization at 57.01%, and the other checks pass, with flat setup +1.1 ps at SS and hold +20.2 ps at SS.

``make views`` at b531358 handed off 29 views with their manifest (handoff_manifest PASS, 15 min 15 s).

CI
--

.ci/run on clean clones with an empty HOME passed 7 of 7 steps at 2a30eb4 (6 min 52 s), ddc1e6f (10 min 48 s) and
2dc4edd (13 min 0 s).

What was not run
----------------

- No clean ``make signoff`` of these sources has run. ``rel4`` was laid out in steps at three commits as described
  above, and the top's sign-off was not run with ``--release``, since it fails without the release bars.
- The top's runs/signoff.csv rows were not committed, because the top is not signed.
- DRC screening of the new top's windows beyond the sign-off's own draw has not run.
- The throughput figures of the specification's section Throughput come from a harness outside the repository.
