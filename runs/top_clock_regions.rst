Release 2.0: the top's clock tree by region
===========================================

The first layouts of release 2.0's top missed port skew at core_clk (68.4 ps at SS against 55.55 ps in
``signoff_top_13``) and kept 1.1 ps of setup, both from the shape of the clock tree
(runs/free_slots_and_reset_copies.rst). The clock stage now builds one tree for each region of the top's registers,
and the top was laid out again on it.

Cause
-----

The top's own registers lie around the slice row: 3,407 in the north strip, 552 in the south strip and 359 in the
column west of the row (three more beside the row's east end are counted with the north strip). As one tree, the
tree builder placed its branch points at the centres of its sink boxes, which fall inside the slice row, where the
top has no rows, and the legalizer moved them to the ends of the channels between slices. The west branch ran three
144 um hops along the channel between slices 0 and 1. In ``signoff_top_13`` at SS the north strip's registers were
clocked at 510 ps on average, the south strip's at 632 ps and the west column's at 675 ps (up to 797 ps), against a
mean of 540 ps, and the arrival registers in the south strip sat 47 to 68 ps after the mean.

Change
------

flow/scripts/region_clock.tcl, sourced by flow/scripts/cts.tcl for the top only, hangs each region's registers on a
tap buffer of its own, which the tree builder takes as a root (``clock_tree_synthesis -clk_nets``). The north and south
strips are each cut in three pieces of equal length, and the west column is one region. A root buffer beside the
core_clk port feeds the taps through trunks of buffers at most 70 um apart, inside the strips. Once the trees are
built, the earlier regions take delay buffers at their taps until their mean slow arrival is within half a buffer
of the latest, and the slice branch (flow/scripts/slice_clock.tcl) delays the new root buffer as it delayed the old
tree's root. flow/scripts/port_clock.tcl then balances the port registers at global route as before; it delays a leaf
only for port registers more than 35 ps early, at a step of 40 ps. The slice's path through cts.tcl is unchanged.

Working builds
--------------

Each working build copied the placed top of ``rel4`` (a087b2c, whose top RTL and placement scripts equal main's) and
its slice, and ran the top's clock stage onward. Their checksum files for the changed scripts were set to the new
content, so that make did not lay the slice out again; the slice's path through cts.tcl is unchanged.

================== ============ ====================================================================================
Build              Regions      Result
================== ============ ====================================================================================
``rel7``           N, S, W      Regions at 417, 400 and 220 ps before balancing (placement estimate); port registers
(``route_top_10``)              -21.5 to +30.5 ps of the mean at global route. Stopped in global route.
``rel8``           N0-N2, S, W  Regions at 224 to 404 ps before balancing and 388 to 404 ps after it; port registers
(``route_top_11``)              -30.5 to +15.1 ps at global route. Routed at setup +1.6, hold -2.6 ps; after the
                                timing ECO and the final stage the flow read +15.2 / +6.3 ps.
================== ============ ====================================================================================

In ``rel7``, port_clock.tcl's delay buffers on leaves of early port registers took some from 30 ps early to 38 ps
late, since a BUFx2 on a leaf of 16 registers adds up to 55 ps; its step was raised to 40 ps, and it now acts on
registers more than 35 ps early.

``signoff_top_14`` (``rel8`` at e935d69, --record, 41 min 19 s on 6 jobs) passed port skew at every corner: 35.8 ps
at SS, 26.7 ps at TT and 31.7 ps at FF, none of 441 port registers over. It failed clocks on two clock pins,
u_iso2/credit_clamp_q and u_iso3/credit_clamp_q, the clamp registers of slices 2 and 3 south of the row, which hung on
one leaf of the south tree through a wire buffer 35 and 130 um away, with 133.2 ps of clock slew at TT against 60 ps. It
also failed levels, because that build's slice sign-off had been copied from another build folder, and without it
the power check counted no slice power (16.96 mW), so its figures were not committed. The south strip was then cut
like the north one (28b6ff8), which gives each of those two registers a tap of its own.

Clean build and the layout that was signed
------------------------------------------

``release_4`` ran ``make signoff SIGNOFF_FLAGS=--release`` in the checkout of e935d69, with no local change, and an
empty build folder from 23:22 UTC. The slice's stages gave a final DEF byte-equal to ``rel4``'s (setup +30.9 ps,
hold +11.1 ps, 31,374 cells), and the slice's sign-off ``signoff_slice_19`` passed under the release bars (29
checks, record 22 of 22). The top's stages matched ``rel8``'s figures through global route. The run was stopped in
the top's timing ECO once ``signoff_top_14`` had shown the slew miss.

The same build folder then ran ``make top-final`` at 28b6ff8 (``route_top_12``, 00:58 to 02:10 UTC, 8 routing
threads). Make redid the top from its clock stage on, since only region_clock.tcl had changed; the slice and the
top's synthesis, floorplan and placement are those of the clean run at e935d69.

=================== =====================================================================================
Stage               Result
=================== =====================================================================================
clock tree          seven regions: N0 1,352, N1 1,017, N2 1,038, S0 550, S1 1, S2 1 and W 359 registers; 19
                    delay buffers at the taps put the regions at 380 to 402 ps (placement estimate); 4 at
                    the root delay the top's registers to the slices' pins plus their insertion; after repair
                    setup +5.3 ps, hold +11.1 ps
port balance        port registers -6.6 to +11.3 ps of the mean at global route, then 2 taps and no delay
                    buffers: -8.3 to +5.3 ps
global route        setup +12.5 ps, hold +16.7 ps, 29,950 cells, 4,254.7 um2
detailed route      setup +31.2 ps, hold -0.5 ps, 0 markers
timing ECO, final   102 hold buffers; setup +31.2 ps, hold +8.3 ps (the flow's own report)
=================== =====================================================================================

A probe session on the routed database and its extracted parasitics, with port_clock.tcl's own selection of port
registers, read them within +21.7 ps of the mean at SS (on ``rel6`` the same probe read +73.1 ps where the sign-off
read 68.4 ps).

Sign-off
--------

``signoff_top_15`` ran ``signoff run signoff/rob_top.toml --record --only`` with the size, design, placement,
routing, power, slack, clocks, electrical, corners, parasitics, constrained, exceptions, sdc, levels and ir checks
at 28b6ff8 (17 min 37 s, 6 jobs), since the layout-independent checks (bench, coverage, mutants) and the decks take
most of a run and give no figure that the layout moves. All 15 passed (SIGNOFF PARTIAL, as every --only run is), and
its figures were committed to runs/signoff.csv at ef25f5d. The top's bench figures there were left as they stood,
and the record check of ``signoff_top_16`` found them equal to this RTL's. The slice's sign-off of the clean run
(``signoff_slice_19``) stood in the build folder for levels.

``signoff_top_16`` then ran ``signoff run signoff/rob_top.toml --release`` at ef25f5d on the same build
(43 min 50 s, 6 jobs), beside the layout checks:

.. code-block:: text

   PASS  clocks       44 of 44 items passed
   PASS  slack        84 of 84 items passed
   PASS  electrical   25 of 25 items passed
   PASS  ir           3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every check passes, among them lock, equivalence, the bench (17 runs), coverage (lines 99.05%, branches 97.96%),
mutants (28 of 30 and 20 of 20), gate-level simulation, LVS, DRC, crossings (21 of 21), routing and the constraints.

=========================== ====================== =================================================
Figure                      Release 1.1            ``signoff_top_16``
=========================== ====================== =================================================
setup, worst mode, SS       +12.0 ps               +31.2 ps (u_iso2/data_clamp_q to u_power/slice_headers)
hold, worst mode            +9.6 ps                +8.3 ps at FF (u_distributor/bus_local[4] to
                                                   u_slice0/in_local[4]), +21.8 ps at SS
port skew, core_clk         42.5 ps at SS          22.1 ps (SS), 36.0 ps (TT), 42.9 ps (FF)
core_clk mean latency       \                      512.6 ps (SS), 382.4 ps (TT), 308.5 ps (FF)
clock pin slew at TT        within 60 ps           32.2 ps
worst slew                  within 0.32 ns         0.2661 ns at FF
IR drop VSS / VDDR / VDD    1.87 / 1.49 / 1.45%    1.69 / 1.49 / 1.27%
power at TT                 106.0 mW               105.7 mW
cell area                   4,279.6 um2            4,262.1 um2 (25,895 synthesized cells, 30,052 placed)
=========================== ====================== =================================================

The top keeps release 1.1's setup margin and misses its hold margin by 1.3 ps. The worst hold paths run from the
distributor into slice 0 at FF. The slice branch aims the slices' registers at the top's mean at SS; at FF its pins
are reached later against the top's registers, since its 370 um trunk is mostly wire and the top's branches hold
more cells (the clock stage's estimate put the pins 54 ps after their FF target), so top-to-slice hold is thinnest
there. Flat timing, with the slices as netlists, reads hold +11.1 ps at FF over all paths and +14.1 ps into the
slices.

Project checks, views and floorplan
-----------------------------------

``make checks`` with the layout checks ran at 28b6ff8 beside ``signoff_top_15`` and ``signoff_top_16``, and the
report checks after ``signoff_top_16``:

================= ======= ==================================================================================
Check             Result  Figures
================= ======= ==================================================================================
scan_shift        PASS    slice 4 x 969 flops; top 20 chains, 4,479 flops, 0011 and zero patterns intact
xcheck            PASS
isolation_sim     PASS
flat_timing       PASS    setup +30.9 ps (SS), hold +11.1 ps (FF), every mode; into the slices at FF +14.1 ps
clock_tree        PASS    top core_clk sinks 529.9 to 610.0 ps at SS, 302.3 to 375.3 ps at FF; slice pins
                          353.2 to 355.2 ps (SS), 248.0 to 252.8 ps (FF)
vt_share          PASS    SLVT slice 22.1%, top 15.4%, unit 20.8%
rail_fault_sim    PASS    22 cases at the bound of 4.853 ns
clamp_paths       PASS    clamp term 0.4741 ns at SS against 0.520 ns (u_iso1/data_clamp_q, 0.060 ns of
                          insertion over the synchronizer's and 0.414 ns of path), detection 4.807 ns; rst_n
                          0.9145 ns against 1.050 ns
gds_cells         PASS
macro_power       PASS    bypass macros 2.424 mW against 1.5 mW estimated
ir_budget         PASS    at 1.25 x: VSS 2.26%, VDDR 2.02%, VDD 1.59% against 3%
floorplan, slice  FAIL    final utilization 57.01% against 55 to 57% (31,374 cells, 4,065.9 um2)
floorplan, top    PASS
pin_compare       PASS    DIEAREA and 428 pins equal to release 1.1's floorplan DEF (111dc85)
================= ======= ==================================================================================

The layout checks took 75 min (02:14 to 03:29 UTC), beside the two top sign-offs and the views. The clamp term is
now within its stated bound: the worst clamp registers are clocked 0.016 to 0.092 ns after the synchronizer at SS,
where the one-tree top clocked slice 0's credit clamp register 0.133 ns after it.

``make views`` first stopped in the top's slow view: views.tcl compares each input check of write_timing_model's
model with its own measured margin, and tms's setup margin differed by 0.0107 ps against a tolerance of 0.01 ps.
OpenSTA holds times in single precision, 0.004 ps apart near the 40,000 ps of a tck period, so the tolerance is now
0.05 ps (e04fac2). The build's checksum file for views.tcl was set to the new content, since the change alters no
written view and the slice's views had passed the old test; make then wrote the top's three views only, and the
manifest passed with 29 views (handoff_manifest PASS).

The top's typical and fast views give core_clk a max_clock_tree_path under its min_clock_tree_path (rising: 276.5
against 343.5 ps at TT, 240.3 against 270.9 ps at FF; at SS 314.6 and 589.7 ps), where the routed top's registers
are clocked at 302.3 to 375.3 ps at FF (scripts/clock_tree.py). write_timing_model wrote these arcs. The cause and
the fix are given in runs/view_clock_tree.rst. The working build of the one-tree top had 266.0 and 545.4 ps at FF.
The integration notes name the mean latency, not these arcs, as the reference for the chip's tree.

CI
--

.ci/run on a clean clone of 3bb63e6 with an empty HOME passed 7 of 7 steps in 9 min 39 s.

What was not run
----------------

- No single clean ``make signoff`` of these sources has run: the slice and the top's synthesis, floorplan and
  placement come from ``release_4`` at e935d69, and the top from its clock stage on from 28b6ff8 in the same build
  folder. The slice's sign-off ran at e935d69; the later commits change the top's clock script, the record's top
  rows, the view script's tolerance and documents.
- ``signoff_top_15`` recorded the figures of 15 checks, not a whole run.
- DRC screening of the new top's windows beyond the sign-off's own draw has not run.
