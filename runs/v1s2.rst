V1 corner spacing at the memory clock gates
===========================================

Every memory clock pin is driven by an ICGx8DC, which the clock stage swaps in for the wrapper's ICGx1. The
second full pass found one V1.S.2 marker in the slice (19.98, 37.97) and two in the top, each between a router
via on the CLK pin of such a gate and a V1 inside the gate. The third pass showed none in the windows that the
deck checked, so the mechanism was still in the flow.

Cause
-----

The kit's deck asks 23 nm corner to corner between two V1 cuts that both have an M2 end cap and do not face
each other within 27 nm:

.. code-block:: text

   m2ovlp5v1 = (m2 & v1.sized(5.nm + 2.dbu) - v1).sized(-2.5.nm).sized(2.5.nm)
   v1.edges.and(m2ovlp5v1).space(23.nm, euclidian).polygons.not(v1spaceortho).output("V1.S.2", ...)

The technology LEF gives V1 only ``SPACING 0.018``, so the router accepts any cut 18 nm away in any direction.
The cell's layout hides nothing from the router: the GDS of ICGx8DC holds the same 19 V1 shapes as its LEF (12
in pins, 7 in OBS). What the router lacks is the rule.

A via on the next M2 track stands 18 nm above or below a cell cut. It is legal when the two cuts overlap in x
(V1.S.1, 18 nm) or stand at least 14.3 nm apart in x, and it breaks V1.S.2 in between. M1 tracks are 36 nm
apart and sites 54 nm, so in a cell's own frame every track and half-track lies on an 18 nm grid at 9 nm, and
cuts drawn on that grid never see a via in the gap. The CLK pin of ICGx8DC has two cuts drawn off it, at both
ends of its M2 strap, each beside an M1 stub of the pin on the next track (nm, master frame, R0):

=============== ===================== ===================== ================ ==================
Stub end        Cell cut              Stub (M1)             Access via       Corner distance
=============== ===================== ===================== ================ ==================
west            248-266, 144-162      248-317, 171-189      (279, 189)       4 x 18, 18.4 nm
east            2332-2350, 144-162    2281-2350, 171-189    (2313, 189)      10 x 18, 20.6 nm
=============== ===================== ===================== ================ ==================

The via of the second pass was the west one, on the R0 gate g_bank[0].u_bank/u_sram/u_write_gate/u_icg. Both
places exist in all four orientations and at both site parities, so mirroring the gate (the ECO's mirror list)
moves the fault to the other end. The four other ICG*DC sizes share the layout. In the routings looked at
here the router reached the gates on their straps unless the tracks over them were blocked, so most routings
miss it.

Pins that can do it
-------------------

Pin access was run on the slice's clock-tree database (4 threads, 8 min 27 s), and every access point that
it kept was compared with the cuts of its own cell. Of 20,234 access points on M1, 12 put a via within 23 nm
of a cell cut without facing it, all of them on the CLK pin of ICGx8DC_ASAP7_75t_R at the two places above.
A second scan placed every ICG size (R) at both parities in all four orientations. It found the same places on
all five ICG*DC sizes and none on ICGx1 to ICGx5. Places where the two cuts just touch in x (exactly 18 nm,
as on the CLK pins of SDFHx1 and ICGx1 to ICGx5) are not V1.S.2 for the deck: in a test that left ICGx5 only
such a place, 8 gates were reached there and the deck reported no V1.S.2.

Small case
----------

The test design holds clock gates with an enable flop, a tie cell for SE and two flops on GCLK each, clocked
through BUFx12 from one port. It uses the slice's rails (M1 and M2 follow-pins, M5 straps), tracks and routing
layers (signal M2 to M6, clock M4 to M6), is routed by OpenROAD on 4 threads, streamed with the cells' GDS and
checked with the flow's KLayout deck. Without help the router reached every CLK pin on its strap, so the
forced runs put M3 obstructions over each strap and M2 obstructions at its ends, which leaves only the M1
stubs.

==================== =============== =========== ========= ========= ===========================================
Run                  Gates           Keep-outs   Router    V1.S.2    Other deck classes
                                                 markers
==================== =============== =========== ========= ========= ===========================================
open, before         48 ICGx8DC      0           0         0         GATE, LIG, V0.S.1, V1.S.4 5, AUX 3
open, after          48 ICGx8DC      96          0         0         the same counts, 487 um and 1,991 vias
forced, before       16 ICGx8DC      0           0         14        GATE, LIG, V0.S.1, V1.S.4 2, M4.S.5 4, AUX 3
forced, after        16 ICGx8DC      32          0         0         the same counts without M4.S.5
forced, every size   80, 10 sizes    0           0         26        all 26 on ICG*DC gates
forced, ICGx5        16 ICGx5        0           8         0         markers against the test's own obstructions
==================== =============== =========== ========= ========= ===========================================

Forced and before, 14 of 16 gates got the marker, for example at (4.316, 1.777) on u_icg1 (R0, via at 279,
189) and at (3.618, 1.779) on u_icg0 (R0, via at 2313, 189). The other two (MX at odd parity) took the east
stub on its track, in line with the cut. After, all 16 were reached on the inner stubs (801-954 and 1638-1791),
wire length went from 301 to 311 um, and the router needed 4 iterations instead of 2. Every class other
than V1.S.2 is one that stock blocks break.

Fix
---

flow/scripts/gate_keepout.tcl finds, for each ICG*DC master in the block, the via places on its CLK stubs that
stand between 0 and 14.3 nm off a cut of the pin, and puts a V1 obstruction of one cut size on each place of
every such gate. Route.tcl adds them just before detailed routing and takes them out after it, and eco.tcl does
the same around its two route passes. A cut-sized obstruction keeps router cuts 18 nm away, so the whole stub on
that track is closed, and the strap and the inner stubs stay open. The slice gets 32 obstructions (16 gates),
the top 14 (7 gates). Pin access gives the same 26,095 access points with them in place, so they act only in
detailed routing, and no pin is left without one.

Choosing a non-DC gate also removes the places, but it costs slew and margin at the memories. ICGx5 was swapped
in on the routed slice of the current rebuild (the gates' own wires kept) and on the top's clock-tree database:

=================================== ============ ============ =================================
Figure                              ICGx8DC      ICGx5        Notes
=================================== ============ ============ =================================
memory clock pin slew, typical      27.9 ps      42.6 ps      clock pin limit 60 ps
memory clock pin slew, slow         42.4 ps      66.2 ps
memory clock arrival, typical       186-201 ps   198-212 ps
setup from the memories, slow       reference    -16.5 ps
hold into the memories, fast        10.3 ps      3.4 ps
top memory clock slew, typical      26.6 ps      41.3 ps      placement estimate
top hold into the memories, fast    12.7 ps      2.8 ps       placement estimate
cell area                           0.700 um2    0.321 um2
=================================== ============ ============ =================================

The slacks come from a plain session with one corner's libraries and no derate, so only their differences
count. The keep-outs change no cell, slew or slack, which is why they were chosen.

Not checked
-----------

Neither level has been routed with the keep-outs, so their effect on a full route and ECO is known only from
the small case. The deck was run on the small cases only, not on a whole slice. The top's 14 obstructions are
counted from its 7 memory gates and were not placed in a run.

Slice routed with the keep-outs
-------------------------------

The slice was routed again from the signed-off slice's clock-tree database with gate_keepout.tcl sourced by
route.tcl and eco.tcl, on 6 threads, then taken through its ECO, final and views stages and signed off. Synthesis,
placement and the tree were not redone. The route stage placed the obstructions just before detailed routing:

.. code-block:: text

   stage groute: setup 6.3 ps, tns 0.0 ps, hold 15.7 ps, cells 31089, area 4044.7 um2
   gate keepouts: 32 V1 obstructions
   [INFO DRT-0199]   Number of violations = 0.
   stage routed: setup 9.4 ps, tns 0.0 ps, hold 9.0 ps, cells 31089, area 4044.7 um2

Read back, each gate held its two obstructions at (279, 189) and (2313, 189) in its master frame, R0 and MX
gates alike, and no obstruction was left in routed.odb, eco.odb or final.odb.

The keep-outs changed nothing in this routing. Pin access found the same access points as before (15,892
generated, 13,368 valid via access points), every router iteration ended with the same violation count, wire length
and via count as in ``route_slice_7``, and the final DEF is identical to the signed-off one byte for byte. The GDS
differs only in the dates of its structures. In both routings the CLK pin of every one of the 16 ICGx8DC gates is
reached by a V2 on its M2 strap (y = 153 nm in the master frame) and never by a V1 on an M1 stub, so the obstructions
closed places that the router did not take. The ECO found nothing to repair (setup +9.4 ps, hold +9.0 ps, no slew or
load miss) and saved the database before its route passes, so the keep-out lines in eco.tcl were not reached.

==================================== ============================ ============================
Figure                               Signed-off slice             With keep-outs
==================================== ============================ ============================
V1 obstructions in detailed routing  none                         32 on 16 gates
router violations by iteration       8,931 1,337 879 40 1 1 0     the same
router iterations                    7                            7
wire length                          230,250 um                   230,250 um
vias                                 341,343                      341,343
setup / hold, sign-off               +9.4 / +9.0 ps               +9.4 / +9.0 ps
detailed routing, elapsed            31 min 06 s on 8 threads     54 min 34 s on 6 threads
detailed routing, CPU                3 h 47 min                   4 h 48 min
sign-off                             SIGNOFF PASS, 28 checks      SIGNOFF PASS, 28 checks
==================================== ============================ ============================

The router did the same work in both runs, so the longer time comes from the thread count and from a top-level ECO
on 8 threads that shared the machine. Every figure in the sign-off report equals that of ``signoff_slice_8``
except the RTL simulation time. The sign-off ran from a second checkout where the lock check had nothing to
compare and was not applicable. It was run alone afterwards with the locked limits in place and passed.

DRC of the gates
~~~~~~~~~~~~~~~~

Seeds 1, 5, 6 and 2 were drawn on the new GDS. Each drew the same windows as on the signed-off slice, identified
from its clips as Slice DRC window coverage (Window grid) describes, and together they cover all eight windows that
hold ICGx8DC gates:

==== ============================= ======================= ============
Seed Gate windows drawn            Stock markers           Other
==== ============================= ======================= ============
1    (2, 3) (3, 7) (6, 3)          22,519 (14 rules)       0
5    (2, 7) (3, 3) (3, 7)          22,335 (15 rules)       0
6    (6, 7) (7, 7)                 21,784 (14 rules)       0
2    (2, 7) (7, 3)                 20,884 (15 rules)       0
==== ============================= ======================= ============

Every run passed with ``drc_violations`` 0, so there is no marker outside the stock rules to locate. The marker
counts are those of the same seeds on the signed-off slice.

Each gate was also checked on its own. The final GDS was clipped to the gate's box grown by 1 um, the clip
flattened, and the flow's KLayout deck run on it. Markers were counted inside the gate's box:

======================= ================== ================== ===========================================
GDS                     Gates              V1.S.2 in a gate   Other markers in a gate (per gate)
======================= ================== ================== ===========================================
signed-off slice        16 ICGx8DC         0                  V0.S.1 1, V2.M3.AUX.2 2 or 3, V4.M5.AUX.2 4
                                                              to 7, V5.M6.AUX.2 0 to 7, all stock rules
with keep-outs          16 ICGx8DC         0                  the same, gate for gate
======================= ================== ================== ===========================================

No clip holds a V1.S.2 marker anywhere. To show that a clip can report the fault, a V1 was added to the clip of
g_bank[0].u_bank/u_sram/u_read_gate/u_icg (R0) at the west stub place with an M2 wire through it, and the deck
reported one V1.S.2 marker at (23.650, 34.191). The same V1 with only the 5 nm M2 end cap of VIA12 gave none.

The seven slice windows that no seed has drawn were not drawn here either.

Top routed with the keep-outs
-----------------------------

The top was routed again with gate_keepout.tcl sourced by route.tcl and eco.tcl, from the clock-tree database of
the release build (``release_1``), on the flow's 8 routing threads, in a copy of that build folder. Only the
top's route, ECO and final stages were run, from 16:53 to 19:05 UTC on 25 December, beside the second release
build; the slice and the top's placement and tree were not redone. Both route passes placed the 14 obstructions
of the top's seven ICGx8DC gates:

.. code-block:: text

   gate keepouts: 14 V1 obstructions
   [INFO DRT-0199]   Number of violations = 0.
   stage routed: setup 29.1 ps, tns 0.0 ps, hold -47.9 ps, cells 30679, area 4206.9 um2, R 78.4%, L 9.4%, SL 12.2%

The ECO's keep-out lines ran this time, because the top's ECO repairs hold and routes again: its router saw 14 more
V1 shapes (region query 3,643,628 against 3,643,614) and ended with the same markers as before.

==================================== ============================ ============================
Figure                               Release build (release_1)    With keep-outs
==================================== ============================ ============================
V1 obstructions in detailed routing  none                         14 on 7 gates, route and ECO
router violations by iteration       8,233 1,116 535 20 2 2 0     the same
ECO router violations by iteration   2,938 84 46 1 1 0            the same
wire length                          333,002 um                   333,002 um
vias                                 300,944                      300,944
routed SPEF                          reference                    equal apart from its date line
setup / hold at the final stage      +29.7 / +5.5 ps              +29.7 / +5.5 ps
final DEF and netlist                reference                    equal, byte for byte
final SPEF, three corners            reference                    equal apart from their date lines
final GDS                            reference                    equal in content (KLayout LayoutDiff)
detailed routing, elapsed            51 min 10 s                  59 min 39 s (niced, beside another build)
==================================== ============================ ============================

So the keep-outs change no database on either level: a route that had used a closed place would have had to differ
from the one with the obstructions. Since the final DEF, netlist, parasitics and GDS content of both levels are
unchanged, the figures of the release build's sign-off hold for a build with the keep-outs.
A sign-off run on this copy was not made, and ``make signoff`` has not been run from a clean checkout with the
keep-outs in the flow. The release 1.1 build later did (``release_3``, runs/release_3.rst): its clean ``make signoff``
with the keep-outs rebuilt both levels to the same final DEF and netlists and signed the slice again.

Not checked
~~~~~~~~~~~

The deck has not been run on the whole of either level. With the keep-outs, a change of placement or tree that
makes the router want a stub place now gets a longer route instead of a V1.S.2 marker; no such case has been built.
