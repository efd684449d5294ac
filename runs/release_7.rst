Release 2.0 laid out again: port skew, slew and hold of release_6's top
=====================================================================

``release_6`` (runs/release_6.rst) gave a slice inside its utilization band, but the top rebuilt on it failed its
sign-off (``signoff_top_18``): core_clk port skew 61.4 ps at TT and 67.0 ps at FF against 55.55 ps, one slew of
0.3526 ns against 0.32 ns at u_distributor/wire6436/A, and hold +1.8 ps at FF. Its slice signed at hold +5.8 ps, and
flat timing read the same +5.8 ps, under the flat target of +9.0 ps at FF. This record gives the causes, measured on
``release_6``'s build, the changes of commit 92264fc, and the clean runs ``release_7`` and ``release_7b`` that lay both
levels out with them. ``release_7b`` is the run of record: ``make signoff`` ended with status 0, both levels SIGNOFF
PASS under the release bars.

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

Its later steps ran, but their logs went with the machine that held its build folder, which was replaced before
this record took their figures. Of them, only a probe on its worst hold path was noted (section Hold on the worst
path); this record gives no other figure of ``release_7`` after the top's clock stage.

``release_7b`` ran the same target in a clone of f307d2c (the flow of 92264fc; f307d2c adds only this record's first
part) with an empty build folder, from 00:25 UTC on 30 December, with the same thread counts. Every stage that both
runs recorded gave the same figures.

Slice: global route setup +6.4 ps, hold +15.1 ps; routed setup +26.1 ps, hold +5.8 ps. The timing ECO stopped twice
on DRT-1231 (u_release/place_expected[1][0] and u_alloc/free_map[161], both at SE) and routed to 0 markers in the
third session; the router changed 30 other nets, 6 of them clock nets (core_clk, the tree's root net and its four
nets below). Final, as the flow reads it: setup +26.2 ps, hold +14.0 ps.

Top: placed setup +10.4 ps, 26,261 cells. The clock stage read the port registers at -11.0 to +22.6 ps of the mean
at global route, made the same ten taps as ``release_7``, kept four and took out six (-26.9 to +23.0 ps), and moved
the trunk buffer (slice_clock_trunk_25101): -26.7 to +23.3 ps, no delay buffer. Global route: setup +7.5 ps, hold
+20.9 ps, 30,048 cells, 4,265.1 um2. Detailed route: 0 violations, 345,777 um; setup +8.2 ps, hold -15.7 ps as the
route stage reads them. Timing ECO, with the constraints read again after the parasitics: extracted setup +18.8 ps,
hold -15.7 ps, no slew or load miss; 201 cells added or resized; 714 nets unrouted and routed again (1,096, 42, 15,
0 violations), no DRT-1231 stop; the router changed 13 clock nets besides the ECO's (apb_clk, tck, the region roots
and taps). Final, as the flow's own report reads it: setup +8.5 ps, hold +8.7 ps.

Stage times: slice final database 54 min after the start, slice views 62 min, top clock stage 75 min, global route
93 min, routed 119 min, timing ECO 140 min, top GDS 142 min.

Sign-off
--------

``signoff_slice_24`` (``release_7b``, f307d2c), signoff 1.6d:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 682 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS rob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   slack setup/func/SS | 0.026239 ns (at least 0), stage_index[0]$_DFF_P_/QN to u_link/queue_record[6][7]$_DFFE_PP_/D
   slack hold/func/FF | 0.014044 ns (at least 0), u_mbist/mbist_data$_DFF_P_/QN to g_insert[0].u_insert/wb_slot[2]$_DFFE_PP_/SI

It gives 22.12 mW, cell area 4,031.9 um2, IR VSS 0.121% and VDD 0.108%, mutants 28 of 30 and 20 of 20, lines 98.75%
and branches 98.09%.

``signoff_top_20`` (``release_7b``, f307d2c), signoff 1.6d:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 1249 s
   PASS  slack        84 of 84 items passed, 1251 s
   PASS  clocks       44 of 44 items passed, 1679 s
   PASS  ir           3 of 3 items passed, 1694 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS rob_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   clocks port_skew/func/SS/core_clk | 0.024876 ns (at most 0.05555), u_merge/rel1_hdr[21]$_DFFE_PP_/CLK at 0.4852, mean 0.5101; 0 of 441 port registers over
   clocks port_skew/func/TT/core_clk | 0.016786 ns (at most 0.05555), u_merge/rel0_hdr[45]$_DFFE_PP_/CLK at 0.3972, mean 0.3805; 0 of 441 port registers over
   clocks port_skew/func/FF/core_clk | 0.016314 ns (at most 0.05555), u_merge/rel0_hdr[45]$_DFFE_PP_/CLK at 0.3233, mean 0.307; 0 of 441 port registers over
   clocks slew/func/TT | 55.529 ps (at most 60), u_iso3/status_clamp_q$_SDFF_PP1_/CLK; 0 of 4579 pins over
   electrical slew/func/FF | 0 pins over; worst u_arrival/_1254_/A3 0.2653 ns (at most 0.32)
   slack setup/func/SS | 0.01916 ns (at least 0), scan_in[12] to u_apb/request_write$_DFFE_PP_/SI
   slack hold/func/FF | 0.008652 ns (at least 0), u_distributor/bus_hdr[69]$_DFF_P_/QN to u_slice0/in_hdr[69]
   ir drop/VSS | 1.6847 % (at most 2), 11.8 mV at wire7116 (33.858, 74.52)
   power total | 105.6 mW on the run test=workload, mode func, corner TT

The same port skew, slew and slack items read the same in every mode. Cell area 4,279.7 um2, wire 345,720 um, IR
VDDR 1.49% and VDD 1.27%, mutants 28 of 30 and 20 of 20, lines 99.05% and branches 97.96%, crossings 21 of 21.

Before and after
----------------

================================== =================================== ===================================
Item                               ``release_6`` (e164f3f)             ``release_7b`` (f307d2c)
================================== =================================== ===================================
slice hold, routed / signed        +5.8 / +5.8 ps                      +5.8 / +14.0 ps
slice setup, signed                +26.1 ps                            +26.2 ps
slice final utilization            56.70%                              56.71%
top port registers at global route -6.1 to +27.5 ps                    -26.7 to +23.3 ps
top timing ECO                     126 cells, three stops by hand      201 cells, no stop
top setup (SS)                     +16.7 ps                            +19.2 ps
top hold (FF)                      +1.8 ps                             +8.65 ps
core_clk port skew TT / FF         61.4 / 67.0 ps, 19 and 22 over      16.8 / 16.3 ps, none over
worst slew                         0.3526 ns (u_distributor/wire6436)  0.2653 ns (u_arrival/_1254_)
top power, IR VSS                  105.6 mW, 1.69%                     105.6 mW, 1.68%
top cell area                      4,287.6 um2                         4,279.7 um2
flat hold (FF)                     +5.8 ps                             +13.7 ps
top sign-off                       SIGNOFF FAIL (``signoff_top_18``)   SIGNOFF PASS (``signoff_top_20``)
make signoff                       status 2                            status 0
================================== =================================== ===================================

Project checks, views and make's end
------------------------------------

Every project check of ``make checks`` passed in ``release_7b``:

============== ============================================================================================
Check          Result
============== ============================================================================================
slice_rates    2,560 in 2,560, 640 in 693, 200 in 200 and 300 in 300 cycles at ENGINES 1 to 3, as specified
scan_shift     slice 4 x 969 flops, top 4,479 flops on 20 chains; patterns intact
xcheck         no unknown at the ports over 2,600 core_clk cycles after reset
isolation_sim  3,956 headers sent and released, 1,811 while the rail was off, 0 unknown samples
flat_timing    setup +19.3 ps (SS), hold +13.7 ps (FF), on paths into the slices and over all
clock_tree     slice clock pins reached at 378.1 to 395.6 ps (SS) and 265.3 to 283.2 ps (FF)
vt_share       SLVT: slice 21.2%, top 15.1%, unit 20.0% (at most 28%)
rail_fault_sim 22 of 22 cases at the detection bound of 4.853 ns, 0 unknown samples
clamp_paths    clamp term 0.4750 ns (u_iso1/data_clamp_q, against 0.52 ns), detection time 4.808 ns; rst_n to
               the farthest clamp 0.8871 ns (against 1.05 ns)
gds_cells      239 cells, 221 checked against the kit or the slice, 0 wrong, 18 drawn from the top's DEF alone
macro_power    every macro at or over its estimate
ir_budget      VSS 2.258%, VDDR 1.993%, VDD 1.591% at 1.25 x (at most 3%)
============== ============================================================================================

Both floorplan checks passed (``rob_slice: 0 failed``, ``rob_top: 0 failed``); the slice's final utilization is
56.71% (31,014 cells of 4,031.9 um2, 2,940 taps and 8 macros over a core of 11,223.6 um2). ``make views`` handed off
29 views, manifest PASS. runs/top_2_0_overview.png shows this top, drawn by scripts/layout_overview.py from the final
DEFs of both levels. ``make signoff`` ran from 00:25 to 04:13 UTC (3 h 47 min). Its output holds no error line of
make after the slice ECO's two sessions that the stage itself ran again, and ends with the floorplan checks, so it
ended with status 0; the shell's exit code was not written down separately.

Not checked in this run: the top's outline and pins against release 1.1's (scripts/pin_compare.py is not part of
``make signoff``, and the top's floorplan scripts are unchanged from 28b6ff8 to f307d2c); DRC beyond the sign-offs'
own draws (185 of the top's 924 windows, 36 of the slice's 126); the hold rows of the top's views against the timed
top. The sign-off notes that the false path at flow/constraints/rob_top.sdc line 136 needs the project's own proof or
assertion; it is the reset release through the clamp gates, which an assertion in rob_iso checks (doc/integration.rst,
section Hand-off views).

Hold on the worst path
----------------------

The top's worst hold path, u_distributor/bus_hdr[69] into u_slice0/in_hdr[69], reads +16.7 ps on the routed top and
+8.7 ps on the final one. A probe on ``release_7``'s build (an OpenROAD session with the flow's extraction, not
committed) took the 8.0 ps apart: the slice branch's third trunk stage arrives 4.7 ps later, though the timing ECO
kept slice_clock_trunk_net_25101's wires, the data wire is 1.8 ps faster and the hold time 1.1 ps larger; the other
0.4 ps was not taken apart. The trunk's later arrival is most likely coupling from the ECO's new wires beside it;
that was not measured. In ``release_7b`` the sign-off reads the path at +8.65 ps, 0.95 ps under release 1.1's +9.6 ps.

CI
--

.ci/run on a clean clone of 92264fc with an empty HOME passed 8 of 8 steps in 10 min 55 s (``ci_23``).

.ci/run on a clean clone of 2420a8c (this record's second part) with an empty HOME passed 8 of 8 steps in 9 min 49 s
(``ci_24``).
