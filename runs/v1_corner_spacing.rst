V1 corner spacing at clock gate pins
====================================

The second full pass left one V1.S.2 marker in the slice, at (19.98, 37.97), and the top showed the same
marker twice, in u_slice0 and u_slice2 at (58.86, 72.53) and (253.26, 72.53). Slices 1 and 3 hold the same
layout, but their windows were not among those that the DRC run drew.

.. code-block:: text

   V1.S.2 19.976 37.95725 19.98 37.98475
   V1.S.2 : Min. corner-to-corner spacing between two V1 instances, both with a 5 nm M2 end-cap : 23nm

Cause
-----

The clock leaf reached g_bank[0].u_bank/u_sram/u_write_gate/u_icg (ICGx8DC, R0 at 19.710, 37.800) along the
M2 track at y = 0.189 in the cell and dropped onto the short horizontal M1 stub of the CLK pin (0.248 to 0.317,
y 0.171 to 0.189) with a VIA12 at (0.279, 0.189). The CLK pin carries its own V1 at 0.248 to 0.266, y 0.144 to
0.162, under its M2 strap. The two cuts are 4 nm apart in x and 18 nm in y, 18.4 nm corner to corner. The
technology LEF gives V1 only a spacing of 18 nm, so pin access counts the via as legal. Both ends of the CLK pin
have such a stub, and every ICG*DC gate has it. An earlier slice run had its via at (2.313, 0.189) on the east
stub of g_record[0].u_sram/u_read_gate/u_icg, 20.6 nm from the cell's V1, which the deck reports as V1.S.4.
Most gates are reached on the M2 strap instead (14 or 15 of the 16 in each slice run that was checked).

Other kit cells have M1 pin shapes one M2 track from a V1 of their own and less than 14 nm off its column:
the other ICG*DC sizes, ICGx1 to ICGx5, SDFHx1 (CLK), SDFHx4 and SDFL* (SE), DFFASRHQNx1 (RESETN, SETN),
DFFLQN*, DLL* (D), FAx1, NAND3x2, NOR3x2, XOR2x1 and XNOR2x1. None of them showed the fault in the slice or
the top.

Fix
---

flow/scripts/via_keepout.tcl finds, for every master in the block, the V1 cuts that an access via on one of
its signal pins could reach in that way, and puts a V1 obstruction 5 nm wider on every side over each placed
cut. The router keeps 18 nm from the obstruction, which is at least 23 nm from the cut. route.tcl adds the
obstructions just before detailed routing and takes them out afterwards, and eco.tcl does the same around
its detailed routing. The slice gets about 4,000 of them, nearly all on SDFHx1.

Results
-------

The routing test places 24 ICGx8DC and 186 SDFHx1 in 40 rows with the slice's supply rails and routes them
with the router settings of route.tcl on 4 threads. The ECO test reroutes the clock leaf of the faulty gate in
a copy of the earlier slice's routed database, with the same steps as eco.tcl.

=============================== ============ ======== ======== ======== ===========================
Run                             Obstructions Router   V1.S.2   V1.S.4   Other deck classes
                                             markers
=============================== ============ ======== ======== ======== ===========================
test, without                   0            0        0        41       same in both
test, with                      306          0        0        41       same in both
slice ECO, before               0            0        0        711      not run
slice ECO, with                 3,960        102      0        708      not run
=============================== ============ ======== ======== ======== ===========================

In the ECO run the via left the CLK stub and the gate is now reached on its M2 strap, and no router V1 lies
within 23 nm diagonally of a cell V1. The 102 router markers are on scan_en and the clock trunks against the
supply rails. They come from the ECO's fallback for DRT-1231, which unroutes every net of the cell that lost
its access points, scan_en and the clock leaf included. The same run without obstructions hit DRT-1231 on the
same two cells in the same order.

Not checked: the deck counts of the slice ECO are for the V1 rules only, over the whole slice. Neither
level has been routed again with the obstructions, so the full-level router runtime and marker count with
them are not known. In the test no ICG was reached through its M1 stub even without obstructions, so the test
shows only that the obstructions cost nothing there.
