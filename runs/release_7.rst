Release 2.0 laid out again: port skew, slew and hold of release_6's top
=====================================================================

``release_6`` (runs/release_6.rst) gave a slice inside its utilization band, but the top rebuilt on it failed its
sign-off (``signoff_top_18``): core_clk port skew 61.4 ps at TT and 67.0 ps at FF against 55.55 ps, one slew of
0.3526 ns against 0.32 ns at u_distributor/wire6436/A, and hold +1.8 ps at FF. Its slice signed at hold +5.8 ps, and
flat timing read the same +5.8 ps, under the flat target of +9.0 ps at FF. This record gives the causes, measured on
``release_6``'s build, the changes of commit 92264fc, and the clean run ``release_7`` that lays both levels out once
with them.

Causes
------

The probes below are OpenROAD sessions on ``release_6``'s databases with the flow's own extraction, the constraints
read after the parasitics, and port_clock.tcl's own choice of port registers (458) and mean (every register of the
top). They were not committed; what they read is given here.

**Port skew.** At global route the port stage read the port registers at -3.8 to +14.9 ps of the mean. Its taps then
moved six groups of u_merge's release registers onto leaf buffers fed from the N2 region's nets clknet_2_1_0 (five
taps) and clknet_2_2_0 (one), 120 to 160 um from the groups, which lie in the N1 region's area. Five taps and their
wires on one BUFx12 net put those registers at +55.7 ps at global route. On the routed and extracted top they read
+71.9 ps at FF and +52.5 ps at SS before the timing ECO, and +71.7 ps and +52.2 ps after it, so the ECO's router,
which changed the region roots' wires, did not cause the miss. Their neighbours on their own N1 leaves read +16.4 ps
at FF. The wire's delay does not shrink at FF as the cells' delays do, so the miss was larger at FF than at SS.

**Hold.** u_slice0/core_clk was reached at 258.5 ps at FF on the routed top and at 271.1 ps on the final one (367.0
and 381.7 ps at SS). The timing ECO moved slice_clock_trunk_2* 8.532 um west (flow/rob_top/eco_cells.tcl, made for
an earlier layout's VSS drop) before its hold repair, which was timed on the parasitics of the unmoved buffer, and
routed the buffer's two nets again with their rule off; one gained 8 um of M2. The repair's 16.1 ps on the paths from
the distributor into slice 0 fell by the slice branch's 12.6 ps.

**Slew.** u_distributor/net6436 runs from wire6437 at (115.5, 32.1) to wire6436 at (133.5, 171.7) um through the
channel between slices 0 and 1, which has no rows, so no buffer can stand along it. The router took it 139 um on M3
(and 14 um on M2); a crossing beside it on M5 (net7098, 143 um) kept under the limit after the ECO stepped its
driver up. Of all nets, only this one had more than 60 um of route guide inside a channel.

**Slice hold.** The slice's paths into its macros lost hold from global route (+15.1 ps) to the extracted layout
(+5.8 ps, g_insert[0].u_insert/state[2] into g_record[0].u_sram's read enable), and the slice's timing ECO repaired
nothing, since the slice named no hold floor. 23 endpoints were under 14 ps.

Changes (92264fc)
-----------------

- flow/scripts/port_clock.tcl: a tap reaches at most 50 um; each tree net feeds at most one tap; and after the taps
  are routed globally, a tap that does not bring its registers nearer the mean than their own leaf did is taken out
  and the registers go back to their leaf.
- flow/scripts/port_clock.tcl: the slice branch's third trunk buffer is moved 8.532 um west at the end of the top's
  clock stage, before routing, so that routing and every timing repair see it where it stands. The ECO's list of
  cells to move leaves the build for flow/retired/rob_top_eco_cells.tcl; it ran in the top's timing ECO up to
  82b1599.
- flow/scripts/route.tcl: M3 has no global-routing capacity along the channels between the slices.
- flow/rob_slice/config.mk and flow/scripts/eco.tcl: the slice names a hold floor of 12 ps, and its timing ECO
  repairs a routed hold under it to 14 ps (ECO_HOLD_SLACK_MARGIN).

Working builds
--------------

Each working build copied ``release_6``'s placed top (or routed slice) and the slice's views, and ran the changed
stages by the flow's own commands on 4 threads (8 for routing); make and its checksums were not used.

============ ======================================================================================================
Build        Result
============ ======================================================================================================
``try_7a``   The top's clock stage with the 50 um reach and a first test for taking a tap out (only if it left its
             registers later than before): six taps kept, 35 to 108 ps early against their own leaves, and four
             delay buffers; port registers -30.0 to +26.1 ps at global route. Route: M3 channel adjustment in the
             log, setup +10.9 ps and hold +8.0 ps as the route stage reads them. Extracted: port registers -19.4 to
             +24.9 ps at FF and -20.4 to +30.2 ps at SS; no slew over 290 ps. Timing ECO: 123 cells, 0 markers.
             Final, with the constraints read after the parasitics: setup +23.5 ps (SS), hold +15.8 ps (FF), port
             registers unchanged from the routed top.
``try_7b``   The top's clock stage of 92264fc on the same placed top: its six taps landed 22 to 98 ps early, from
             +11.7 to +14.9 ps late on their own leaves, and all six were taken out; port registers -3.5 to +16.4 ps
             at global route, with no delay buffer. A run before it, with every tap taken out by a changed line,
             gave the same figures and showed the step that takes a tap out at work.
``try_7c``   The slice's timing ECO on ``release_6``'s routed slice: 19 buffers for 23 endpoints, stopped twice on
             DRT-1231 at scan enable pins and routed to 0 markers in the third session; final setup +26.2 ps, hold
             +14.0 ps.
============ ======================================================================================================

In ``try_7a`` the timing ECO's first session was stopped by hand: a file of the old tree (flow/rob_top/eco_cells.tcl)
had stayed in the working checkout and moved the trunk buffer a second time. The session that gave the figures
above ran without it.

Clean run
---------

``release_7`` ran ``make signoff SIGNOFF_FLAGS=--release`` in a clone of 92264fc with an empty build folder from
03:27 UTC on 29 December (4 threads for the stages, 8 for routing, 6 sign-off jobs).

Slice: its stages matched ``release_6``'s through routing (global route setup +6.4 ps, hold +15.1 ps; routed setup
+26.1 ps, hold +5.8 ps), and the timing ECO matched ``try_7c`` (19 cells, two fresh-session retries on DRT-1231,
0 markers; final setup +26.2 ps, hold +14.0 ps). ``signoff_slice_23``: SIGNOFF PASS under the release bars, 29
checks, record 22 of 22, setup +26.2 ps, hold +14.0 ps, 22.12 mW, cell area 4,031.9 um2.

Top: the slice's views changed, so its placement differs from ``release_6``'s (placed setup +10.4 ps, 26,261 cells).
The clock stage read the port registers at -11.0 to +22.6 ps of the mean at global route, made ten taps, kept four
(16, 16, 16 and 4 registers, from +16 ps to 0 to +7 ps) and took out six (1 to 16 registers each, which landed 43 to
193 ps early), then moved the trunk buffer: -26.7 to +23.3 ps, no delay buffer.

CI
--

.ci/run on a clean clone of 92264fc with an empty HOME passed 8 of 8 steps in 10 min 55 s (``ci_23``).
