Third full pass
===============

Both levels were rebuilt from the frozen RTL (c8e21cb). The slice gave SIGNOFF PASS (``signoff_slice_6``). The
top was rebuilt around it with a changed clock stage and run through the whole sign-off (``signoff_top_2``).

RTL freeze
----------

The top's gate-level runs of the second pass failed at the first core_clk edge in every run: from a random start,
slice_rst_n was random too, and the slice assertion "output queue overflow" fired before the top's reset reached
it. The slice's four assertion blocks now wait for a first reset, kept in a variable whose declaration initializer
Verilator applies after its random fill. Only the assertions read it, so synthesis removes it. The
top's synthesized netlist then passed all ten runs from seeds 1 and 2 and from all ones, rebuilt from the command
line that signoff left beside its logs. This was the last RTL change, and the RTL is frozen at that commit.

Slice
-----

The slice was rebuilt from synthesis (``route_slice_6``). ABC mapped the same registers with 19 more gates, since
its input changed. The first sign-off (``signoff_slice_5``) found no DRC marker and failed only on the pending row
that listed the V1.S.2 marker of the second pass. With the row removed, ``signoff_slice_6`` passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 746 s
           note: the deck ran on 36 of the die's 135 windows; --seed draws others
   PASS  rtl          7 of 7 items passed, 936 s
   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

============================ ============= ============= ==========================================
Stage                        Setup (ps)    Hold (ps)     Cells, area
============================ ============= ============= ==========================================
placed                       +7.3          +2.4          28,294, 3,766.9 um2
clock tree, repaired         +22.1         +10.3         30,114
global route                 +7.2          +15.9         30,810, no overflow
routed, extracted            +21.3         +7.9          30,810, 4,019.2 um2, no router violation
sign-off                     +21.3         +7.9          every mode and corner, IR 0.17%, port skew 11 ps
============================ ============= ============= ==========================================

The V1.S.2 mechanism of the second pass (a router access via on the CLK pin of an ICGx8DC beside a V1 inside the
cell) is not removed. This routing did not produce it in the windows that the deck checked, and the deck checks
36 of 135 windows.

Top clock stage
---------------

In the second pass 34 of 441 port registers were over the port skew limit after routing, all in the west region
(the u_regs counters that end scan chains, and the APB, power and TAP-reset synchronizers). Their leaf buffers
hung at the end of one tree net of 110 um (clknet_5_10_0_core_clk_regs), whose leaf inputs reached 0.38 ns of slew
(the electrical miss) and whose registers came out 37 ps later against the mean than the clock stage's estimate.
Two changes went into port_clock.tcl:

* a BUFx12 repeater at the centre of a tree net's distant loads, where those loads are buffers within half the
  distance of each other and lie more than 90 um from the driver (9 nets on this top),
* port registers are raised towards a target 30 ps under the latest one, since the west region's can't be clocked
  earlier and no leaf near them is.

============================ ======================== ========================
Port registers, estimate     second pass              this pass
============================ ======================== ========================
after the tree               553 to 697 ps, mean 624  588 to 705 ps, mean 610
after the stage              644 to 697 ps, mean 664  667 to 725 ps, mean 692
============================ ======================== ========================

Equivalence and scan
--------------------

The 16 slice scan_in pins come from the top flops that start the slice chains. The configuration now holds them
at 0 under [[inserted]], as it does scan_en, and equiv passed on the routed top of the second pass. The scan
shift script's chain 16 fault was in its tracer, not in the stitching: it followed every clamp gate, and from
u_power/data_clamp_q it reached the enables of all slice output clamps. It now follows a clamp only where a chain
leaves a slice, and checks that every scan flop is on exactly one chain with one clock.

Flat timing
-----------

Both timing scripts read the slices' SPEFs before the top's, and a top-level read_spef replaces a net's whole
network, so the slice side of every boundary net was lost (1,006 drivers, not the 516 counted before). The top is
now read first. Left without the slices' port nets, the check fails with 1,006 unannotated drivers.

Top
---

The top was rebuilt from synthesis around the new slice (``route_top_4``). Global route had no overflow, and
detailed routing ended with no router violation after 1,041 hold buffers at global route.

============================ ============= ============= ==========================================
Stage                        Setup (ps)    Hold (ps)     Cells, area
============================ ============= ============= ==========================================
placed                       +3.4          +3.3          24,680, 3,498.8 um2
clock tree and port_clock    -10.0         +9.3          28,546, 3,866.8 um2
global route                 +9.9          +8.8          30,973, 4,246.4 um2, no overflow
routed, extracted            +40.7         -12.2         30,973, no router violation
============================ ============= ============= ==========================================

The timing ECO added 117 hold buffers and routed clean (setup +34.4 ps, hold +3.5 ps, 31,090 cells). The whole
sign-off (``signoff_top_2``, run with ``--record``) then failed only on the port skew of core_clk. Slack, rtl,
electrical and DRC passed and failed only because their rows of the second pass were still pending:

.. code-block:: text

   FAIL  clocks: port_skew/func/SS/core_clk 0.094061 ns (at most 0.05555), u_power/vddr_en_q$_SDFFE_PP0P_/CLK
         at 0.636, mean 0.542; 168 of 441 port registers over
   FAIL  slack        84 of 85 items passed, 681 s
           fail pending/*: nothing fails under the pending row rob_top:slack: remove the row
   FAIL  drc          3 of 4 items passed, 1692 s
           note: the deck ran on 194 of the die's 968 windows; --seed draws others
   SIGNOFF FAIL rob_top (not signed off): 24 passed; failed: rtl, drc, slack, electrical; open: clocks

================================ ============================ ============================
Figure                           ``signoff_top_1``            ``signoff_top_2``
================================ ============================ ============================
setup, worst mode and corner     -10.8 ps                     +35.3 ps
hold, worst mode and corner      +9.9 ps                      +3.5 ps (FF)
port skew, core_clk, SS          95 ps, 34 of 441 over        94 ps, 168 of 441 over
port skew, core_clk, TT / FF     96 / 99 ps                   74.5 / 60.5 ps
clock-pin slew, TT               86 ps, 6 pins over           51.7 ps
slew over 0.32 ns                27 pins                      none
gatesim, equiv, rtl              fail                         pass
V1.S.2 markers                   2                            0 in the sampled windows
IR drop                          pass                         1.48%
================================ ============================ ============================

The repeaters cured the slew misses and the raised target moved the whole port group, but the slow corner spreads
it more than the stage's estimate: the latest port register, u_power/vddr_en_q in the west region, is 94 ps after
the mean at SS and 60.5 ps at FF. A likely cause, not yet checked path by path, is that the spread grows with cell
delay, so the balancing buffers (BUFx2, about 24 ps each at SS) and the repeaters spread the group more at the slow
corner than the estimate at the stage shows. Balancing with
the tree's own buffers, or moving the west region's port registers onto an early branch, is the next step; it was
not tried in this pass.

Own checks on the third pass's final netlists (``make checks``): scan_shift, xcheck, isolation_sim, clock_tree,
vt_share (slice 22.3%, top 12.1%, unit 20.2% SLVT) and macro_power (on ``signoff_top_2``'s power report) passed.
flat_timing failed on hold, with every net annotated:

.. code-block:: text

   mode         corner  setup WNS   setup TNS   hold WNS   hold TNS  unannotated  (ps)
   func         slow         20.9         0.0      -16.6     -142.9            0
   func         fast        216.4         0.0      -12.0     -488.8            0

The worst hold paths run from the arrival inputs (arr_hdr[41] to u_arrival/skid_hdr[41]). The flat session
launches them at the constraints' port latency, 327 ps at FF, while the clock stage raised the arrival registers
to 419 ps. Sign-off times the same ports against the mean of the port registers and passes them. Paths through
the slice pins meet hold by 11.3 ps or more. The flat insertion of core_clk at the slow corner is 495 to 768 ps
for the top's sinks and 409 to 669 ps inside the slices.
