Top placement
=============

The top is placed with the slice read as a hardened block, from the views of the placed slice. Five runs
failed before one completed, and each failure changed the flow.

The first views of the slice were written from its placed database, where the clock is one unbuffered net to
3,900 flops. Every top path into or out of a slice then carried about 2 ns of clock insertion:

.. code-block:: text

   -2051.4 -970.4   macro clock tree delay
   -2062.0   slack (VIOLATED)     scan_in[15] -> u_slice3
   -1953.1   slack (VIOLATED)     hold, u_slice1/used_slots[8] -> u_regs/used_slots_q[26]

The views are now written after a trial clock tree, built in the view session and not saved; the slice's
clock_tree_path arcs came out at 300 ps (rise) and 346 ps (fall) at the slow corner.

Scan enable is held by case analysis in every mode of the constraints, so repair never buffered it, and the
trial global route found it on one net of 3,875 loads. The flow now leaves it free with a multicycle of one
10 ns shift cycle. Given 40% of the period outside instead, it became the worst path of the top (-226 ps to
``u_slice3/scan_en``), which did not describe a pin that only changes between shift and capture.

The stage check then stopped the run three times. The tap's shift register had been swapped to scan flops
although it is on tck, which left 36 SI pins unconstrained, so only the flops of ``core_clk`` and ``apb_clk`` are
swapped now. ``check_power_grid`` needs ``-dont_require_terminals`` at a top that has no supply pins. Last,
VDDR was found on the always-on M5 and M6 straps (the secondary supply of the domain is drawn on every strap
that names no nets), and the row's VSS straps formed an island apart from the strips' VSS:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_slice0/VSS at location (83.160um, 104.104um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The always-on M5 and M6 straps now name VDD and VSS, and the row's M9 straps start with VSS, which puts them in
the columns of the strips' VSS straps, so the flow joins each pair across the 5 um gap between the grids.

======================================= ============= ========= =====================
Run                                     setup (ps)    hold (ps) result
======================================= ============= ========= =====================
views without a clock tree              -2062         -1953     repair stopped
views with a trial tree, scan_en at 40% -226 (repair) -34       stopped by the checks
scan_en with a shift multicycle         -169 (repair) -35       grid check failed
M5/M6 on VDD and VSS, VSS joined        +0.2          -34.3     placed
======================================= ============= ========= =====================

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 0.3992
   chain 16: 1415 flops    chain 17: 1415 flops    chain 18: 1415 flops    chain 19: 182 flops
   stage repaired: setup -169.2 ps, tns -897.9 ps, hold -35.0 ps, cells 25452, area 3589.3 um2, R 68.1%, L 11.8%, SL 20.1%
   stage placed: setup 0.2 ps, tns 0.0 ps, hold -34.3 ps, cells 25447, area 3589.2 um2, R 68.1%, L 11.7%, SL 20.2%
   [INFO PSM-0040] All shapes on net VSS are connected.

Before ``repair_timing`` the worst path ran from the clamp-enable flop ``u_power/data_clamp_q`` through the
clamps of slice 3 into the distributor's credit counters (-169 ps, 17 cells, about 500 um of wire). Repair
closed it by sizing and buffering; it stays the path to watch, since the enable is quasi-static and one flop
drives every clamp of the die. A trial global route of the placed top has no overflow (M2 at 14%, M7 at 1%),
and ``scripts/check_floorplan.py --level rob_top`` passes every item. The hold figure is with ideal clocks;
hold is repaired after the tree.

The merge, bypass, registers and clamps sit in the north strip, the arrival registers and part of the
distributor in the south strip, and the APB, TAP, MBIST and power logic in the west region between the peer
table and slice 0. The output clamps of slice 3 sit west of it, about 100 um from its pins on the east edge,
because the merge draws them toward the centre.

Not checked in this pass: timing with the slice as a netlist (flat), the other modes and the fast corner, the
clock tree and hold, routing, and IR drop on the bump sources.
