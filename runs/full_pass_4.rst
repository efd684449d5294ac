Fourth full pass
================

The slice was rebuilt at its new outline and signed off (``signoff_slice_8``). The top's clock was designed again
from the floorplan and the top routed around the new slice (``route_top_5``). Its timing ECO routed clean on the
third try, one trunk buffer was moved for IR drop, and the top was signed off (``signoff_top_4``) with port skew
within its limit at every corner.

Slice outline
-------------

The third pass's slice landed at 52.5% of its core, because the outline assumed a growth of 1.25 from synthesized
to routed cell area where the slice grew by 1.131 (3,552.9 to 4,019.2 um2). With 1.13 the floorplan stage gives a core
of 83.81 x 133.92 um and a die of 85.97 x 136.08 um, 11,698.5 um2 against the die-area goal of 11,700 um2. The slice
was rebuilt from its floorplan (``route_slice_7``). Timing closed at every stage and the ECO found nothing to repair.

============================ ============= ============= ==========================================
Stage                        Setup (ps)    Hold (ps)     Cells, area
============================ ============= ============= ==========================================
placed                       +13.5         +2.8          28,358, 3,772.3 um2
clock tree, repaired         +26.7         +8.9          30,364, 3,990.3 um2
global route                 +6.3          +15.7         31,089, 4,044.7 um2, no overflow
routed, extracted            +9.4          +9.0          31,089, no router violation
============================ ============= ============= ==========================================

scripts/check_floorplan.py now measures the final database: 31,089 cells (4,044.7 um2), 2,940 taps (85.7 um2) and
eight macros (2,247.2 um2) over a core of 11,223.6 um2 give 56.82%, inside the 55 to 57% band, at 1:1.598. The first
sign-off (``signoff_slice_7``) passed every check but ``record``, which found the die and core areas 6% below the
recorded ones:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail core_area_um2: 11224, recorded as 11944 (within 239)
           fail die_area_um2: 11699, recorded as 12434 (within 249)

The move is the intended one, so the whole sign-off was run again with ``--record`` (``signoff_slice_8``):

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS rob_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup fell from +21.3 to +9.4 ps on the denser core, and hold is +9.0 ps at FF. The slice's own IR drop is 0.112%
on VDD and 0.124% on VSS at 22.11 mW.

The top's clock stage changed cts.tcl, which the slice's tree stage also reads. The slice's tree was built again by
make during the top's run and gave the same figures (setup +26.7 ps, hold +8.9 ps, 30,364 cells), so its later
stages were kept.

Top clock
---------

Two causes lay behind the port skew of the third pass.

* The slices were plain sinks of the stock tree, balanced at their pins. Their registers were then clocked about
  their insertion delay after the top's (188 ps at SS on the routed slice's view), and paths from the top into the
  slices took 1,041 hold buffers at global route.
* The port registers were balanced at the placement estimate, which put them 90 ps later than extraction did and
  the rest of the tree 40 ps later still than global routing. Sign-off measures port skew against the mean of all of
  the top's registers, while the stage aimed at 30 ps under the latest port register, so the whole port group sat
  above the mean.

The slices now leave the stock tree (cts.tcl holds their clock pins off it) and get a branch of their own
(slice_clock.tcl): a trunk of BUFx16f from the core_clk pin along the south strip, an H of two sub-centres under the
slice pairs and a BUFx12 leaf beside each pin, so that all four slices see the same cells and lengths. Each pin is
aimed at the mean of the top's registers less the slice's insertion delay, read from the min and max clock tree paths
of its slow view. The branch reaches the pins at 381 to 383 ps at SS, later than that aim, so the top's tree takes
three BUFx4 at its root and its registers move from 477 to 585 ps. At FF the pins come within 16 ps of the aim
without any tuning there.

The port registers are balanced in port_clock.tcl on global-route parasitics, against the mean of all the top's
registers. Late ones (over the mean by more than 10 ps) move in groups of at most 16 onto a BUFx12 tap fed from the
latest tree net that still lands them 5 to 35 ps before the mean, within 160 um. Early ones get BUFx2 on their leaf.
Repair now runs ahead of the balance, so that the balance is the one that is routed.

============================ =========================== ==========================
At the clock stage, SS       third pass (placement est.) this pass (global route)
============================ =========================== ==========================
top registers' mean          not measured                 576.4 ps
port registers after tree    588 to 705 ps                -57.5 to +79.5 ps
port registers after stage   667 to 725 ps                -25.9 to +52.5 ps
taps, delay buffers          none, 65 BUFx2               23 taps, 29 BUFx2
============================ =========================== ==========================

After the route stage's own global route and repair, the port registers read -23.1 to +41.0 ps against a mean of
545.4 ps at SS and -26.2 to +37.4 ps against 341.1 ps at FF, with no port register over 55.5 ps; the slice pins
stood at 415 to 420 ps (SS) and 247 to 251 ps (FF). Global route inserted 794 hold buffers, against 1,041 on the third
pass (a trial of the branch before the new balance inserted 364).

Top route and ECO
-----------------

The top was routed from this clock stage (``route_top_5``). Global route had no overflow. Detailed routing ended
with no router violation after seven iterations (8,233, 1,116, 535, 20, 2, 2 and 0 violations), and extraction gave setup +29.1 ps and
hold -47.9 ps, against -12.2 ps on the third pass.

============================ ============= ============= ==========================================
Stage                        Setup (ps)    Hold (ps)     Cells, area
============================ ============= ============= ==========================================
placed                       +5.2          +3.3          24,629, 3,488.6 um2
clock tree, branch, balance  -0.7          -27.3         28,590, 3,866.7 um2 (global-route estimate)
global route                 +8.3          +15.6         30,679, 4,206.9 um2, 794 hold buffers, no overflow
routed, extracted            +29.1         -47.9         30,679, no router violation
============================ ============= ============= ==========================================

The timing ECO added 231 hold buffers (434 cells added or resized in all) and unrouted the 865 nets that touch
them. Its first try stopped on a pin whose access the new cells had taken, because the rule of commit 6d4dad1
unroutes only nets that the ECO changed:

.. code-block:: text

   [ERROR DRT-1231] Pin u_arrival/head_hdr\[51\]$_DFFE_PP_/SI does not have access point
   eco: DRT-1231 at u_arrival/head_hdr\[51\]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R R0 at 80352 8100), net net9525
   not changed by the ECO, 2 changed cells within a gcell: u_arrival/hold10275 (BUFx2_ASAP7_75t_R), hold10320
   (BUFx2_ASAP7_75t_R)

With the pin's own net freed when it is a short signal net (net9525, a scan link), the second try passed that
place but held 92 markers through sixty iterations. They were of two kinds. 39 were clock nets with the tree's
non-default rule against the M1 and M2 rails or their own cells at the buffer pins, which the router sees only on reading the
database back. Most of the rest were shorts between a net that the ECO routed again and an unchanged net whose
M2 wire ran over a new buffer's pin, which the router did not clear within the old net's guides. The stage was
stopped and eco.tcl changed (commit d409d3c): the rule is taken off the 24 clock nets that carry it for the ECO's
route and put back after it (its widths are the layers' own, so only the spacing it asks changes), and every signal
net of at most 40 pins with an M1 to M3 wire over a changed cell is routed again (1,084 nets, 1,949 in all). The
third try routed clean:

============================ ======================================================================
ECO try                      Result
============================ ======================================================================
first (rule of 6d4dad1)      stopped on DRT-1231 at u_arrival/head_hdr[51]/SI in the third iteration
second (own net freed)       passed that pin, 92 markers from the fourth to the sixty-fourth iteration, stopped
third (commit d409d3c)       3,029, 91, 63, 1, 1 and 0 violations, 38 min on 8 threads
============================ ======================================================================

The final stage then gave setup +29.8 ps and hold +5.5 ps, and the top's sign-off (``signoff_top_3``) passed every
check but two. Port skew passed at every corner (below). The pending row for it, which no longer had anything
under it, failed the clocks check until it was removed. The IR check failed on VSS by 0.006%:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1799 s
           fail drop/VSS: 2.006 % (at most 2), 14 mV at slice_clock_trunk_24644 (37.098, 105.3)

That trunk buffer of the slice branch stood alone at the east end of a 13.8 um row segment between the peer table
and the u_slice0 halo. Along the segment the VSS drop was flat at 10.8 mV up to x = 29 um and rose to 14.0 mV at the
buffer, so most of it was the buffer's own current along the M1 rail. The ECO now reads a list of cells to move
(flow/rob_top/eco_cells.tcl), and the buffer goes 8.5 um west, into the flat part (commit 8f3ba42). The ECO was run
again from the routed database with the move, routed clean in 35 min, and the final stage gave setup +29.7 ps and
hold +5.5 ps. That database was signed off as ``signoff_top_4`` (section Top sign-off).

On the routed database with its extracted parasitics (before the ECO), a probe session that measures as the
constraints do (the mean over every register of the top, macros left out, each register midway between its early
and late arrival) gave, with one extraction read at both corners:

============ ================== ============================== ============================
Corner       Top registers      Port registers against mean    Slice pins
============ ================== ============================== ============================
SS           512.5 ps           -27.2 to +43.4 ps, none over   358 to 364 ps
FF           323.5 ps           -29.6 to +38.0 ps, none over   215 to 217 ps
============ ================== ============================== ============================

The latest port register is u_apb/request_word[9] at both corners. The typical corner was not measured, and this
is the probe's figure, not sign-off's. With the slice's insertion of 188 ps (SS) and 120 ps (FF) from its views,
the slices' registers sit about 37 ps after the top's at SS and 12 ps after at FF. The branch was aimed on the
placement estimate, which overstates the wire delay of the top's tree more than that of the branch, whose delay is
mostly in its cells: at the route stage's global route the pins were already about 60 ps late at SS. Aiming the
branch on global-route parasitics, as the port balance now is, is the next step. The offset makes paths into the
slices harder to hold, which may account for part of the -47.9 ps; it was not checked path by path.

Flat timing reference
---------------------

The flat timing script read the constraints in a session that holds both levels, so ``at_mean_arrival`` took the
mean over the slices' registers as well as the top's, and launched the arrival inputs 92 ps before the port
registers at FF. The block has one figure for the latency at its ports, the mean arrival at the top's own registers,
which the top's constraints use and its clock stage balances to. The constraints now take a reference register
from ``::port_reference`` when it is set, and the flat script sets it to the register that the top's own session
chooses (scripts/port_reference.tcl, one session per mode and corner, with the slices as their timing views).

With the reference register named, the constraints no longer reach ``at_mean_arrival``, which is what
propagates the clocks, so the first flat run on the final top timed with ideal clocks. It also showed that the
script read the slices' SPEF twice (before and after the constraints) and that a second read with ``-path`` adds
every slice net's wires again: u_slice2/op_init_seq[6] carried 27.9 fF against its 13.4 fF, and func at SS missed
setup by 256.5 ps on paths that the slice's own sign-off meets by 9.4 ps. The flat script now reads the slices once,
after the constraints, and propagates the clocks itself, and the clock tree script reads the slices once as well
(commit 4bf6aeb). The reference session was seen to fail on a top netlist without its tck port
(tests/cases/README.rst).

Top sign-off
------------

``signoff_top_4`` is the sign-off of the final top after the moved trunk buffer, run with ``--record`` because the
fourth pass moved the top's main figures.

============================ ============================= =============================
Figure                       signoff_top_3 (ECO, try 3)    signoff_top_4 (buffer moved)
============================ ============================= =============================
verdict                      FAIL: ir, clocks (stale row)  SIGNOFF PASS, 29 checks
setup / hold                 +30.1 / +5.5 ps               +30.0 / +5.5 ps
port skew, core_clk          42.0 (SS), 38.8 (TT), 36.7    42.4 (SS), 39.2 (TT), 37.0
                             (FF) ps, none of 441 over     (FF) ps, none of 441 over
IR drop, VSS / VDDR / VDD    2.006 / 1.49 / 1.57%          1.85 / 1.49 / 1.43%
power                        105.9 mW                      105.9 mW
DRC windows                  185 of 924, no marker         185 of 924, no marker
                             outside the stock rules       outside the stock rules
============================ ============================= =============================

The latest port register is u_apb/request_word[9] at every corner, 42.4 ps after the mean of 518.0 ps at SS in
``signoff_top_4``. The
port balance was judged at global route (-23.1 to +41.0 ps) and the probe on the routed database read +43.4 ps, so
the figure held through detailed routing and the ECO.

Flat timing
-----------

scripts/flat_timing.py was run on the signed-off databases of both levels (``make checks``) and passes:

============ ======= ============ ============ ==================== ====================
Mode         Corner  Setup (ps)   Hold (ps)    Hold into slices     Hold out of slices
============ ======= ============ ============ ==================== ====================
func         SS      +9.4         +8.4         +180.0               +60.9
func         FF      +223.1       +1.4         +31.8                +1.4
slices_off   FF      +223.1       +5.9         +31.8                none
scan_shift   FF      +750.1       +1.4         +31.8                +1.4
mbist        FF      +223.1       +1.4         +31.8                +1.4
============ ======= ============ ============ ==================== ====================

slices_off, scan_shift and mbist at SS read as func at SS, except scan_shift (+545.0 ps setup, +34.3 ps hold). The
worst setup is the slice's own (+9.4 ps). The worst hold lies on paths out of the slices into the top's late
registers. On the database before the trunk buffer was moved, whose ECO route differed, the same run gave -7.0 ps
there (u_slice0/u_alloc/used_slots[4] to u_regs/used_slots_q[31], captured at 510.7 ps where the top's registers
average 327.5 ps at FF), so the margin of +1.4 ps depends on the route and is thin. The top's repair meets hold
through the slice's timing view, which gives those paths about 12 ps more than the flat session.

Not done in this pass
---------------------

The slice branch is still aimed on the placement estimate. Flat hold at FF passes by only 1.4 ps on paths out of
the slices, and missed by 7.0 ps on the route before the last ECO (section Flat timing). Aiming the branch on
global-route parasitics, or a hold margin on the slice outputs in the top's repair, would widen it; neither was run.

The V1.S.2 keep-outs were routed on the slice and changed nothing there (runs/v1s2.rst). They are not in the flow,
because the top has not been routed with them and the signed top must be what the committed flow builds.

The top's DRC windows were drawn only by the sign-off runs; further seeds were not run on the top.

``make checks`` on the signed databases passed scan shift, the four-state reset, isolation, flat timing, the clock
tree, Vt share (slice 22.2%, top 12.0%, unit 20.1% SLVT) and the IR sum (VSS 2.46%, VDDR 2.00%, VDD 1.79% at
1.25 times the power, against 3%). It failed macro power: the peer table macro counts 2.499 mW (1.886 mW from its
Liberty at the workload's activity and 0.613 mW added by the sign-off configuration) against its estimate of 2.5 mW.
The added figure was not raised, because that changes the sign-off configuration and needs the top signed again.
