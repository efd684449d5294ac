Top clock tree and routing, first pass
======================================

The top was taken from its placement of 01:14 (slices from the placed abstract, which has the same outline and
pins as the routed one) through the clock tree, global and detailed routing and the ECO round. The tree was
built against the views of the first routed slice, whose Liberty gives a clock insertion of 225 ps at the slow
corner.

The tree builder put the four slices on a macro tree and the 4,267 registers on a register tree behind it, and
inserted delay buffers so that the registers meet the slices' insertion. The register latency therefore reads
613 to 781 ps in the north strip, 713 to 769 ps in the south strip and up to 918 ps in the west region, against
306 to 401 ps at the slices' clock pins (global-route estimate, slow corner). The seven memory clock gates hang
on register leaves as in the slice.

After the tree one path stood far from the rest:

.. code-block:: text

   Startpoint: scan_in[12] (input port clocked by core_clk)
   Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by core_clk)
     1   63.1   66.8   66.3 1206.2 ^ place4510/Y (BUFx6f_ASAP7_75t_SL)
                855.6  283.2 1489.4 ^ u_slice3/scan_in[0] (rob_slice)
                            -132.2   slack (VIOLATED)      (at global route)

The scan inputs enter at the west edge and run about 330 um to slice 3 on one wire. A slice input has no slew
limit in the view, so repair_design left the wire alone, and the 0.86 ns slew at the pin cost 280 ps of wire
delay. Global routing stopped before detailed routing, as its setup floor (-40 ps) requires. Repair at global
route now also cuts wires longer than 100 um, which inserted 1,153 buffers in 734 nets and brought the worst
path to -9.4 ps, so detailed routing went ahead.

=================== ============ ============= ========= ======= ============ ==========
Run                 Setup (ps)   Hold (ps)     Overflow  Router  Cells        Area (um2)
                                                         markers
=================== ============ ============= ========= ======= ============ ==========
clock tree          -64.4        +7.9                            29,018       3,935.0
global route 1      -132.2       +8.4          0                 29,676       4,002.0
global route 2      -9.4         +5.9          0                 31,197       4,308.3
detailed route 2    +13.9        -1.0          0         0       31,197       4,308.3
=================== ============ ============= ========= ======= ============ ==========

The detailed-route figures are extracted, with both corners loaded. The ECO round then found six hold misses
(worst -1.0 ps at u_merge/skid_hdr[0][118]/SI) and 31 pins over the 0.32 ns slew limit, and added six hold
buffers. The slew misses are not repaired by it:

.. code-block:: text

   u_bypass/g_macro[2].u_buffer/u_write_gate/u_icg/SE  320.00 2130.04 -1810.04 (VIOLATED)
   u_peer_table/u_table/u_gate/u_icg/SE                320.00 1581.46 -1261.46 (VIOLATED)
   test_mode                                           320.00  981.42  -661.42 (VIOLATED)
   clkbuf_leaf_7_core_clk_regs/A                       320.00  360.35   -40.35 (VIOLATED)

test_mode is held by case analysis in every mode, so buffer_ports skips it and the flow never buffers its
net, which runs from the west edge to every clock gate and to rob_power. It needs an input buffer placed with
insert_buffer before global placement, or a buffer tree in the routing stage with the case analysis lifted.
Two clock leaves are fed over long trunks. Neither is fixed in this pass.

The first detailed route of the second global route was lost: route.tcl was edited while the stage ran, and
the running session read the changed file at its end. Detailed routing was run again from groute.odb with the
same commands.

The ECO route then ended with 37 router markers (35 metal spacing, 28 of them on M2 and 8 on M1, and two
shorts, one on clknet_5_0_0_core_clk_regs), after one retry on DRT-1231 at u_apb/response_storage[1][25]/SE,
and the ECO stage failed as it should. The top was streamed from routed.odb instead (eco.odb copied from it),
so build/rob_top/final.gds carries the -1.0 ps hold miss and the slew misses above. Not run on the top: the
sign-off command, and the scan flush and flat timing through the final netlists.
