Slice sign-off, first pass
==========================

The slice was taken from the placement of c201154's RTL (synthesized at 00:15, placed at 00:44) through the
clock tree, global and detailed routing, fill and stream-out, and its views were written from the routed
database. The ECO round was left out of this pass (see below), so eco.odb is a copy of routed.odb. The full
sign-off run was ``signoff run signoff/rob_slice.toml --out build/signoff_slice_full -j 6`` at commit 11fd980.

========================== ============= =============================================
Stage                      Setup (ps)    Hold (ps)
========================== ============= =============================================
placed                     +8.7          +3.1
clock tree, repaired       +25.7         +10.3 (1,135 hold buffers)
global route               +5.2          +10.2, no overflow
routed, extracted          +13.8         +1.5 (scan enable's hold left out)
sign-off, func SS / FF     +13.8         +1.5
========================== ============= =============================================

The detailed router ended with no violation. Sign-off's own figures:

======================== ==========================================
Figure                   Value
======================== ==========================================
drc_violations           0 (20,996 markers in stock rules)
router_violations        0
ir_drop_pct              0.166 (limit 0.4)
power_mw                 22.0
clock_skew_ns            0.022
clock_slew_ps            26.2
clock_latency_ns         0.193 (SS)
port_skew_ns             0.009
placed_cells             30,053
cell_area_um2            3,970
utilisation_pct          52.8
wire_length_um           222,135
======================== ==========================================

The verdict was SIGNOFF FAIL. Most of the listed failures are one item, the pending row of a check that now
passes: antenna, placement, structure, grid, equiv, lvs, crossings, macros, routing, parasitics, corners,
slack, power, ir, drc, exceptions, constrained, clocks and sdc. Their rows in signoff/pending have to go. The
checks that really miss are these:

============ ====================================================================================================
Check        Figure
============ ====================================================================================================
electrical   84 SE pins over the 0.32 ns slew limit in every mode and corner, worst 0.533 ns (FF) at
             u_out/queue_hdr[3][42]/SE, all on one leaf of the scan enable tree
rtl          128 of 3,916 registers and 32 of 1,168 memory inputs differ from the RTL, because ff03433 changed the
             slice two minutes after this netlist was synthesized
gatesim      every test fails on both the synthesized and the final netlist (register 008 reads 4084ae1f after
             reset), so the layout does not cause it
bench        test=tap_mbist fails in RTL (traffic did not settle in 400 cycles)
mutants      83.3% caught (25 of 30), at least 85% required
record       runs/signoff.csv has no row yet
============ ====================================================================================================

The slew misses come from one net: wire4015, a BUFx24 from placement that drives 113 SE pins. The global-route
estimate kept it under the limit, and the extracted net reads 0.53 ns. Global routing now keeps a fifth of each
slew and load limit spare. The slice routed again with that margin (58 buffers on 42 nets at global route)
reached +21.9 ps setup and +1.8 ps hold extracted, and its scan enable tree met the limit, but 37 pins were
still over it by up to 9 ps:

.. code-block:: text

   g_match[0].u_sram/_036_/B             320.0  329.3   -9.3 (VIOLATED)

All 37 hang on one TIEHIx1, which repair_design leaves alone. Routing now begins with repair_tie_fanout, which
gave 414 tie cells (30 low, 384 high) on this database, and the ECO gives any other driver over a limit the next
stronger cell of its kind, because repair_design does not read the extracted parasitics there.

The first ECO round on this database repaired the scan enable net with two buffers but ended its incremental
route with 16 router markers (clock nets against the M1 and M2 rails, and shorts on the repaired net), after a
first stop on DRT-1231 at an SE pin next to it. The ECO now unroutes the cell that DRT-1231 names and routes
again, and fails on any marker left.

Second pass
-----------

With the tie repair the slice routed again with no router violation, and the ECO round found nothing to repair
(+16.9 ps setup, +3.9 ps hold, no slew or load miss). The second sign-off run (``--out build/signoff/rob_slice``,
commit 0a1bff9) still ends in SIGNOFF FAIL, but every layout and timing check now fails only on its stale pending
row.

=============== =========== ===========
Figure          First pass  Second pass
=============== =========== ===========
setup (ns)      0.0138      0.0169
hold (ns)       0.0015      0.0039
slew misses     84          0
drc_violations  0           0
ir_drop_pct     0.166       0.169
placed_cells    30,053      30,513
cell_area_um2   3,970       4,000
clock_skew_ns   0.022       0.020
bench           fail        pass
mutants (%)     83.3        90.0
gatesim         all fail    tap_mbist fails (IDCODE reads 0 after trst_n with tck parked)
rtl             128 regs    128 regs
=============== =========== ===========

The bench, mutant and gate-simulation changes come from the testbench and RTL work between the two runs, not from
the layout. The rtl check still fails because the layout is built from a netlist synthesized before ff03433.

Not checked in either pass: the slice views against flat timing at the top, and the scan flush through the final
netlist.
