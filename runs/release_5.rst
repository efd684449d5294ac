Release 2.0 from a clean checkout
=================================

``release_5`` ran ``make signoff SIGNOFF_FLAGS=--release`` in a clone of commit 261a8ce, with no local change and an
empty build folder, from 04:16 UTC on 28 December, with the pinned thread counts (4 for the stages, 8 for routing, 6
sign-off jobs). 261a8ce holds the sources of ``release_4`` at e935d69 with the south strip cut in three (28b6ff8),
the view script's tolerance (e04fac2) and documents. It is the first single run that builds and signs both levels
of release 2.0.

Stages
------

=============================== ============= ==========================================================================
Step                            Ended (UTC)   Result
=============================== ============= ==========================================================================
slice, RTL to GDS               04:57         final DEF byte-equal to ``release_4``'s
slice views                     05:04         three corners
top synthesis to placement      05:12
top clock stage                 05:17         cts.rpt byte-equal to ``route_top_12``'s
slice sign-off                  05:29         ``signoff_slice_20``, beside the top's stages
top route, ECO, GDS             06:32         netlist byte-equal to ``route_top_12``'s; 585 lines of the final DEF
                                              differ, in the wires of a few nets, with one net 0.1 fF lighter in the
                                              final report and one arrival 0.1 ps earlier
hand-off views                  06:56         29 views, manifest PASS, beside the top's sign-off
top sign-off                    07:18         ``signoff_top_17``
layout checks                   08:13         all nine pass, beside the top's sign-off
report and floorplan checks     08:14         macro power and IR sum pass; the slice's final utilization fails
=============================== ============= ==========================================================================

The detailed router is not bit-exact on eight threads, so the top's wires differ slightly from those of
``route_top_12``, which ran the same scripts on the same placement. Every later figure of this run is its own.

Sign-off
--------

Both levels gave SIGNOFF PASS under the release bars.

================================ ========================== ==========================
Figure                           ``signoff_slice_20``       ``signoff_top_17``
================================ ========================== ==========================
checks                           29 passed                  30 passed, record 23 of 23
setup, worst mode and corner     +30.9 ps                   +31.2 ps (SS)
hold                             +11.1 ps                   +8.3 ps (FF)
port skew, core_clk              none                       42.9 ps (FF), limit 55.55 ps
clock pin slew at TT             none                       32.2 ps
power                            22.14 mW                   105.7 mW
IR drop                          0.12%                      1.69% (VSS)
cell area                        4,065.9 um2                4,262.1 um2
wire                             227,832 um                 344,674 um
mutants, control                 28 of 30, 20 of 20         28 of 30, 20 of 20
lines, branches                  98.75%, 98.09%             99.05%, 97.96%
drc                              0 outside stock rules      0 outside stock rules (185 windows)
================================ ========================== ==========================

The top's figures equal those of ``signoff_top_16`` on ``route_top_12`` to the digits shown, apart from the wire
length (344,676 um there).

Project checks
--------------

Every project check passed but one. ``make signoff`` therefore ended with status 2 after 3 h 59 min (238 min 37 s).

=================== =============================================================================================
Check               Result
=================== =============================================================================================
scan_shift          PASS, slice 4 x 969 and top 20 chains
xcheck              PASS, four-state reset of the final netlists
isolation_sim       PASS
flat_timing         PASS, setup +30.9 ps (SS), hold +11.1 ps (FF), +14.1 ps on paths into the slices
clock_tree          PASS
vt_share            PASS, unit 20.8% SLVT
rail_fault_sim      PASS, 22 of 22 cases at the 4.853 ns bound
clamp_paths         PASS, clamp term 0.4741 ns against 0.52 ns, detection 4.807 ns, rst_n 0.9145 ns
gds_cells           PASS, 219 of 237 cells checked, 0 wrong
macro_power         PASS
ir_budget           PASS, VSS 2.259% at 1.25 x power
floorplan, top      PASS
floorplan, slice    FAIL, final utilization 57.01% against 55 to 57% (the only failed item)
=================== =============================================================================================

These are the figures of ``route_top_12`` as well. The slice's utilization is that of ``release_4``, whose final DEF
is the same file.

Hand-off views at the present commit
------------------------------------

The clone was then brought to bda7d86, which adds flow/scripts/top_views.tcl (runs/view_clock_tree.rst), the slice
rate check, the four-state RTL runs under Icarus and the mutant comparison. The top's three views were removed by
hand, for the reason given in that record, and ``make views`` wrote them again (``views_6``, 16 min): 29 views,
manifest PASS, with core_clk's clock tree paths at 467.0 to 589.7 ps (slow), 343.5 to 458.6 ps (typical) and 270.9
to 388.4 ps (fast) rising, as in ``views_5``. The slice's views were not written again. ``make checks
CHECKS=slice_rates`` then passed.

DRC of the new top
------------------

The draw of the sign-off's drc group depends on the layout, so the region-tree top was screened anew with further
seeds on the GDS of ``route_top_12`` (SHA-256 beginning 8c01b63454eb716c), each alone at a low priority beside
this run:

.. code-block:: text

   signoff run signoff/rob_top.toml --only drc --seed N --out /var/cache/dziggetai-rob/topdrc2/seedN -j 2

==== ========= ====== ===== ========= =============== ====================== ======
Seed Threads   Deck   New   Covered   Outside slices  Stock markers           Other
==== ========= ====== ===== ========= =============== ====================== ======
0    6         --     185   185       146             167,973                0
2    2         3,410  73    258       185             166,973 (21 rules)     0
7    2         3,327  62    320       220             162,479 (21 rules)     0
4    2         3,448  45    365       239             165,644 (21 rules)     0
3    3         3,143  39    404       255             166,202 (21 rules)     0
5    3         3,136  37    441       269             166,173 (21 rules)     0
==== ========= ====== ===== ========= =============== ====================== ======

Seed 0 is the deck of ``signoff_top_16`` on the same GDS. Deck times are in seconds. Each window was named from its clip as in runs/drc_coverage.rst, with a Python script
kept outside the checkout: in every clip the best window holds at least 96.9% of the shapes. Every run passed with
``drc_violations`` 0. After the six draws 441 of the 924 windows have been checked, 269 of the 448 whose centre lies
outside the slices, and 483 have never been drawn on this top. ``signoff_top_17`` drew seed 0 on release_5's GDS and
passed with 167,969 stock markers.

CI
--

.ci/run on a clean clone of bda7d86 with an empty HOME passed 8 of 8 steps, the new slice-rates step included, in
11 min 38 s.
