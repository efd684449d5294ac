Fourth full pass
================

The slice was rebuilt at its new outline and signed off (``signoff_slice_8``). The top's clock was designed again
from the floorplan and the top routed around the new slice (``route_top_5``), but its timing ECO stopped, so the top
was not signed off in this pass.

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

============================ ========================== ==========================
At the clock stage, SS       third pass (placement est.) this pass (global route)
============================ ========================== ==========================
top registers' mean          not measured                576.4 ps
port registers after tree    588 to 705 ps               -57.5 to +79.5 ps
port registers after stage   667 to 725 ps               -25.9 to +52.5 ps
taps, delay buffers          none, 65 BUFx2              23 taps, 29 BUFx2
============================ ========================== ==========================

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

The timing ECO added or resized 434 cells for hold and unrouted the 865 nets that touch them. Its detailed route
then stopped on a pin whose access the new cells had taken, and the ECO's new rule (only nets that the ECO changed
are unrouted; commit 6d4dad1) ended the stage instead of unrouting the scan net on that pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_arrival/head_hdr\[51\]$_DFFE_PP_/SI does not have access point
   eco: DRT-1231 at u_arrival/head_hdr\[51\]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R R0 at 80352 8100), net net9525
   not changed by the ECO, 2 changed cells within a gcell: u_arrival/hold10275 (BUFx2_ASAP7_75t_R), hold10320
   (BUFx2_ASAP7_75t_R)

The top of this pass therefore has no final database, GDS or sign-off, and its last sign-off is still
``signoff_top_2``. The cause is the placement of the ECO's hold buffers beside that pin. The rule could allow the
failing pin's own net when it is neither a clock nor a special net, or the legalizer could keep new cells off the
pins' access points; neither was tried. The hold repair itself, 434 cells against 117 on the third pass, follows
from the -47.9 ps at extraction, which was not examined path by path.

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

Not done in this pass
---------------------

The V1.S.2 mechanism at the ICG*DC clock pins is understood and removed on a small routed case (runs/v1s2.rst), but
its keep-outs are not in the flow and neither level was routed with them.

With no final top, neither the sign-off of the top nor ``make checks`` was run on this pass: flat timing with the new
reference register, the clock tree script, the IR sum over the levels (scripts/ir_budget.py), scan shift, the
four-state reset, isolation, Vt share and macro power. The reference session of the flat script has not yet been
seen to fail on a bad input. The top's DRC windows were not drawn again (runs/drc_coverage.rst covers the slice).
