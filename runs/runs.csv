run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,area_um2,cells,record
synth_slice_e2,rob_slice,synthesis,,,,,,,28239,first_synthesis.rst
synth_slice_e1,rob_slice,synthesis,,,,,,,27375,first_synthesis.rst
synth_top,rob_top,synthesis,,,,,,,35418,first_synthesis.rst
place_slice_1,rob_slice,detailed placement,39.4,0.0,-10.3,0.0000,,,,slice_placement.rst
place_slice_2,rob_slice,detailed placement,33.9,0.0,-9.8,0.0000,,3633.6,27102,slice_placement.rst
place_slice_3,rob_slice,detailed placement,6.6,0.0,3.1,0.0326,,3740.8,28098,slice_placement.rst
floorplan_top_1,rob_top,floorplan (PDN-0224),,,,,,,,top_floorplan.rst
floorplan_top_2,rob_top,floorplan (PDN-0179),,,,,,,,top_floorplan.rst
floorplan_top_3,rob_top,floorplan (3 bumps off straps),,,,,,,,top_floorplan.rst
place_top_1,rob_top,global placement (GPL-0304),,,,,,,,top_floorplan.rst
place_top_2,rob_top,detailed placement (stopped),-2062.0,,-1953.1,1.1373,,,,top_placement.rst
place_top_3,rob_top,detailed placement (check failed),-225.7,-107459.4,-33.9,,,3609.4,25539,top_placement.rst
place_top_4,rob_top,detailed placement (grid check failed),0.2,0.0,-35.0,0.4963,,3589.3,25452,top_placement.rst
place_slice_4,rob_slice,detailed placement,6.9,0.0,3.2,,,3752.5,28202,slice_placement.rst
place_top_5,rob_top,detailed placement,0.2,0.0,-34.3,0.3992,,3589.2,25447,top_placement.rst
cts_slice_1,rob_slice,clock tree (gates on a macro tree),-16.8,-322.1,10.5,,,3945.4,30093,slice_clock_tree.rst
cts_slice_2,rob_slice,clock tree (gates on register leaves),-3.2,-32.4,9.0,,,3932.8,29880,slice_clock_tree.rst
route_slice_0,rob_slice,global route (trial),-27.1,-739.5,10.3,0,,3935.6,29903,slice_clock_tree.rst
route_slice_0,rob_slice,detailed route (trial),-3.8,-22.1,8.1,0,0,3935.6,29903,slice_clock_tree.rst
cts_slice_3,rob_slice,clock tree,25.7,0.0,10.3,,,3964.6,30034,slice_signoff_1.rst
route_slice_1,rob_slice,global route,5.2,0.0,10.2,0,,3970.1,30053,slice_signoff_1.rst
route_slice_1,rob_slice,detailed route,13.8,0.0,1.5,0,0,3970.1,30053,slice_signoff_1.rst
signoff_slice_1,rob_slice,sign-off (FAIL: electrical; rtl; gatesim; bench; mutants),13.8,0.0,1.5,,0,3970.1,30053,slice_signoff_1.rst
eco_slice_1,rob_slice,ECO route (16 router markers),,,,,16,,,slice_signoff_1.rst
cts_top_1,rob_top,clock tree,-64.4,-195.1,7.9,,,3935.0,29018,top_route_1.rst
route_top_1,rob_top,global route (stopped: setup),-132.2,-132.2,8.4,0,,4002.0,29676,top_route_1.rst
route_slice_2,rob_slice,global route,5.7,0.0,10.3,0,,3980.6,30097,slice_signoff_1.rst
route_slice_2,rob_slice,detailed route (37 pins on a tie net over slew),21.9,0.0,1.8,0,0,3980.6,30097,slice_signoff_1.rst
route_top_2,rob_top,global route,-9.4,-9.4,5.9,0,,4308.3,31197,top_route_1.rst
route_slice_3,rob_slice,global route,6.4,0.0,10.3,0,,4000.3,30513,slice_signoff_1.rst
route_slice_3,rob_slice,detailed route,16.9,0.0,3.9,0,0,4000.3,30513,slice_signoff_1.rst
signoff_slice_2,rob_slice,sign-off (FAIL: stale pending rows; rtl; gatesim tap_mbist),16.9,0.0,3.9,,0,4000.3,30513,slice_signoff_1.rst
route_top_2,rob_top,detailed route,13.9,0.0,-1.0,0,0,4308.3,31197,top_route_1.rst
eco_top_1,rob_top,ECO route (37 router markers),,,,,37,,,top_route_1.rst
final_top_1,rob_top,stream-out from routed.odb,13.9,0.0,-1.0,0,0,4308.3,31197,top_route_1.rst
place_slice_5,rob_slice,detailed placement,7.3,0.0,3.2,,,3751.1,28204,full_pass_2.rst
route_slice_4,rob_slice,clock tree,22.3,0.0,9.5,,,3962.3,30093,full_pass_2.rst
route_slice_4,rob_slice,global route,14.7,0.0,15.7,0,,4009.7,30798,full_pass_2.rst
route_slice_4,rob_slice,detailed route,25.3,0.0,8.7,0,0,4009.7,30798,full_pass_2.rst
signoff_slice_3,rob_slice,sign-off (FAIL: rtl; bench and gatesim resets; coverage),25.3,0.0,8.7,,0,4009.7,30798,full_pass_2.rst
signoff_top_trial_1,rob_top,sign-off trial of route_top_2 (port skew; scan_out setup; slew),-77.6,-224.6,-1.0,,,4308.3,31197,full_pass_2.rst
place_top_6,rob_top,detailed placement,0.1,0.0,3.3,,,3487.1,24717,full_pass_2.rst
cts_top_2,rob_top,clock tree (trunks every 80 um; stopped),-40.7,-40.7,9.8,,,3795.6,27800,full_pass_2.rst
place_slice_6,rob_slice,detailed placement,6.2,0.0,3.2,,,3760.6,28219,full_pass_2.rst
route_slice_5,rob_slice,clock tree,18.4,0.0,9.6,,,3967.0,30058,full_pass_2.rst
route_slice_5,rob_slice,global route,4.5,0.0,16.0,0,,4021.3,30779,full_pass_2.rst
route_slice_5,rob_slice,detailed route,20.5,0.0,10.1,0,0,4021.3,30779,full_pass_2.rst
signoff_slice_4,rob_slice,sign-off (FAIL: drc V1.S.2 x1),20.5,0.0,10.1,,0,4021.3,30779,full_pass_2.rst
place_top_7,rob_top,detailed placement,11.9,0.0,3.3,,,3497.5,24671,full_pass_2.rst
route_top_3,rob_top,clock tree and port_clock,14.6,0.0,9.9,,,3897.8,29007,full_pass_2.rst
route_top_3,rob_top,global route,7.3,0.0,13.9,0,,4300.4,31792,full_pass_2.rst
route_top_3,rob_top,detailed route,31.5,0.0,-18.5,0,0,4300.4,31792,full_pass_2.rst
eco_top_2,rob_top,ECO route (402 cells),30.4,0.0,9.9,,0,4329.8,31792,full_pass_2.rst
signoff_top_1,rob_top,sign-off (FAIL: gatesim; equiv; rtl; drc; slack; clocks; electrical; levels),-10.8,-24.0,9.9,,0,4329.8,31792,full_pass_2.rst
route_slice_6,rob_slice,detailed placement,7.3,0.0,2.4,,,3766.9,28294,full_pass_3.rst
route_slice_6,rob_slice,clock tree,22.1,0.0,10.3,,,3970.4,30114,full_pass_3.rst
route_slice_6,rob_slice,global route,7.2,0.0,15.9,0,,4019.2,30810,full_pass_3.rst
route_slice_6,rob_slice,detailed route,21.3,0.0,7.9,0,0,4019.2,30810,full_pass_3.rst
signoff_slice_5,rob_slice,sign-off (FAIL: a pending drc row with nothing under it),21.3,0.0,7.9,,0,4019.2,30810,full_pass_3.rst
signoff_slice_6,rob_slice,sign-off (PASS),21.3,0.0,7.9,,0,4019.2,30810,full_pass_3.rst
route_top_4,rob_top,detailed placement,3.4,0.0,3.3,,,3498.8,24680,full_pass_3.rst
route_top_4,rob_top,clock tree and port_clock,-10.0,-10.0,9.3,,,3866.8,28546,full_pass_3.rst
route_top_4,rob_top,global route,9.9,0.0,8.8,0,,4246.4,30973,full_pass_3.rst
route_top_4,rob_top,detailed route,40.7,0.0,-12.2,0,0,4246.4,30973,full_pass_3.rst
route_top_4,rob_top,ECO route (117 hold buffers),34.4,0.0,3.5,,0,4254.9,31090,full_pass_3.rst
signoff_top_2,rob_top,sign-off (FAIL: clocks port skew; rtl drc slack electrical only on pending rows),35.3,0.0,3.5,,0,4254.9,31090,full_pass_3.rst
route_slice_7,rob_slice,placement,13.5,0.0,2.8,,,3772.3,28358,full_pass_4.rst
route_slice_7,rob_slice,clock tree,26.7,0.0,8.9,,,3990.3,30364,full_pass_4.rst
route_slice_7,rob_slice,global route,6.3,0.0,15.7,0,,4044.7,31089,full_pass_4.rst
route_slice_7,rob_slice,detailed route,9.4,0.0,9.0,0,0,4044.7,31089,full_pass_4.rst
signoff_slice_7,rob_slice,sign-off (FAIL: record only; die and core area moved by the new outline),9.4,0.0,9.0,,0,4044.7,31089,full_pass_4.rst
signoff_slice_8,rob_slice,sign-off with --record (PASS),9.4,0.0,9.0,,0,4044.7,31089,full_pass_4.rst
route_top_5,rob_top,placement,5.2,0.0,3.3,,,3488.6,24629,full_pass_4.rst
route_top_5,rob_top,clock tree and port balance (global-route estimate),-0.7,-0.7,-27.3,,,3866.7,28590,full_pass_4.rst
route_top_5,rob_top,global route (794 hold buffers),8.3,0.0,15.6,0,,4206.9,30679,full_pass_4.rst
route_top_5,rob_top,detailed route,29.1,0.0,-47.9,0,0,4206.9,30679,full_pass_4.rst
route_top_5,rob_top,ECO route (FAIL: DRT-1231 on an unchanged scan net; 434 cells added or resized),,,,,,,,full_pass_4.rst
route_top_5,rob_top,ECO route with the pin's own net freed (stopped: 92 router violations held for sixty iterations),,,,,,92,,full_pass_4.rst
route_top_5,rob_top,ECO route with crossing nets rerouted and the clock rule off (231 hold buffers),,,,,,0,,full_pass_4.rst
route_top_5,rob_top,final,29.8,0.0,5.5,,0,,,full_pass_4.rst
signoff_top_3,rob_top,sign-off with --record (FAIL: ir VSS 2.006%; clocks only on its stale pending row),30.1,0.0,5.5,,0,4238.5,,full_pass_4.rst
route_top_5,rob_top,ECO route with slice_clock_trunk_24644 moved 8.5 um west,,,,,,0,,full_pass_4.rst
route_top_5,rob_top,final after the move,29.7,0.0,5.5,,0,4226.7,30844,full_pass_4.rst
signoff_top_4,rob_top,sign-off with --record of the final top after the moved buffer (PASS; IR VSS 1.85%),30.0,0.0,5.5,,0,,,full_pass_4.rst
release_1,rob_slice,detailed route (clean clone of 00fb485; equal to route_slice_7),9.4,0.0,9.0,0,0,4044.7,31089,release_1.rst
release_1,rob_top,detailed route (equal to route_top_5),29.1,0.0,-47.9,0,0,4206.9,30679,release_1.rst
release_1,rob_top,final (final DEF and netlist equal to the fourth pass's),29.7,0.0,5.5,,0,4226.7,30844,release_1.rst
signoff_slice_9,rob_slice,sign-off --release at 00fb485 (PASS),9.4,0.0,9.0,,0,4044.7,31089,release_1.rst
signoff_top_5,rob_top,sign-off --release at 00fb485 (FAIL: ir VSS 2.33% with the peer table counted at 4.257 mW; stopped after ir),,,,,,,,release_1.rst
signoff_slice_10,rob_slice,sign-off --release at 3d7cd23 (FAIL: record; four new bench figures),9.4,0.0,9.0,,0,4044.7,31089,release_1.rst
signoff_top_6,rob_top,sign-off --release at 3d7cd23 beside the slice's (stopped after ir; slices counted at no power),,,,,,,,release_1.rst
signoff_slice_11,rob_slice,sign-off --release at 60dbf64 (PASS),9.4,0.0,9.0,,0,4044.7,31089,release_1.rst
signoff_top_7,rob_top,sign-off --release at 60dbf64 beside the slice's (FAIL: levels and record; no slice report),30.0,0.0,5.5,,0,4238.5,,release_1.rst
signoff_top_8,rob_top,sign-off --release at 60dbf64 alone after the slice's PASS (PASS),30.0,0.0,5.5,,0,4238.5,,release_1.rst
release_2,rob_slice,detailed route (clean clone of 212fbb4 by make signoff; equal to release_1),9.4,0.0,9.0,0,0,4044.7,31089,release_2.rst
release_2,rob_top,detailed route (equal to release_1),29.1,0.0,-47.9,0,0,4206.9,30679,release_2.rst
release_2,rob_top,final (final DEF and netlist equal to release_1's),29.7,0.0,5.5,,0,4226.7,30844,release_2.rst
route_top_keepout,rob_top,route ECO and final with the V1 keep-outs from release_1's tree (final DEF equal to release_1's),29.7,0.0,5.5,0,0,4226.7,30844,v1s2.rst
signoff_slice_12,rob_slice,sign-off --release by make signoff at 212fbb4 (PASS),9.4,0.0,9.0,,0,4044.7,31089,release_2.rst
signoff_top_9,rob_top,sign-off --release by make signoff at 212fbb4 after the slice's (PASS),30.0,0.0,5.5,,0,4238.5,,release_2.rst
eco_route_1,rob_top_eco,ECO stitch and route from release 1.0's final database (LOST summed in one cycle),-469.3,-42547.9,-6.9,,0,4272.3,31397,eco_rail.rst
eco_route_2,rob_top_eco,ECO stitch and route (LOST over two cycles; before the ECO's constraints),-187.5,-80415.0,8.1,,0,4277.7,31400,eco_rail.rst
eco_repair,rob_top_eco,repair on extracted parasitics with the ECO's constraints and corrected slice views (11 swaps and 26 hold buffers) and its route,-82.3,-10322.9,1.4,,0,,,eco_rail.rst
eco_final,rob_top_eco,fill extraction and stream-out (flow report),12.0,0.0,9.6,,0,4279.6,31426,eco_rail.rst
signoff_eco_1,rob_top_eco,sign-off --record (stopped: equiv failed on dropped_q[4:5]),,,,,,,,eco_rail.rst
signoff_eco_2,rob_top_eco,sign-off --record (stopped: an exception matched no path),12.0,0.0,9.6,,,,,eco_rail.rst
signoff_eco_3,rob_top_eco,sign-off --record at fdcaeb9 (PASS),12.0,0.0,9.6,,0,4279.6,31426,eco_rail.rst
release_3,rob_slice,detailed route (clean clone of 84e6f77 by make signoff; equal to release_2),9.4,0.0,9.0,0,0,4044.7,31089,release_3.rst
release_3,rob_top,detailed route (equal to release_2),29.1,0.0,-47.9,0,0,4206.9,30679,release_3.rst
release_3,rob_top,final (final DEF and netlist equal to release_2's),29.7,0.0,5.5,,0,4226.7,30844,release_3.rst
release_3,rob_top_eco,ECO stitch and route (routed SPEF equal to the working build's but for its date; report with the corrected slice views),-187.5,-80415.0,1.4,,0,4277.7,31400,release_3.rst
release_3,rob_top_eco,fill extraction and stream-out (final DEF and netlist equal to the working build's),12.0,0.0,9.6,,0,4279.6,31426,release_3.rst
signoff_slice_13,rob_slice,sign-off --release by make signoff at 84e6f77 (PASS),9.4,0.0,9.0,,0,4044.7,31089,release_3.rst
signoff_eco_4,rob_top_eco,sign-off --release by make signoff at 84e6f77 after the slice's (PASS),12.0,0.0,9.6,,0,4279.6,31426,release_3.rst
signoff_slice_14,rob_slice,sign-off --release by make signoff at 111dc85 on release_3's build (PASS),9.4,0.0,9.0,,0,4044.7,31089,release_3.rst
signoff_eco_5,rob_top_eco,sign-off --release by make signoff at 111dc85 on release_3's build (PASS),12.0,0.0,9.6,,0,4279.6,31426,release_3.rst
release_3b,rob_top_eco,make signoff --release at 111dc85 on release_3's build (no stage rebuilt; PASS at both levels),12.0,0.0,9.6,,0,4279.6,31426,release_3.rst
signoff_top_10,rob_top,sign-off --release by make signoff-top-1.0 at 111dc85 on release_3's build (PASS),30.0,0.0,5.5,,0,4238.5,,release_3.rst
route_top_6,rob_top,detailed placement (release 2.0 RTL; clamps placed by script),6.5,0.0,3.1,,,3657.1,25977,release_2_0.rst
route_top_6,rob_top,clock tree and port balance (latest port register +59.0 ps of the mean),-10.3,-21.5,-33.7,,,3988.7,29294,release_2_0.rst
route_top_6,rob_top,global route with hold repaired to 22 ps,8.8,0.0,21.3,0,,4420.9,32354,release_2_0.rst
route_top_6,rob_top,detailed route,21.1,0.0,-4.8,,0,4420.9,32354,release_2_0.rst
route_top_6,rob_top,timing ECO (175 hold buffers) and final,20.2,0.0,13.5,,0,,,release_2_0.rst
ci_16,all,.ci/run on a clean clone of 7c43c44 with an empty HOME (7 of 7 passed in 14 min 30 s),,,,,,,,release_2_0.rst
mutants_top_1,rob_top,signoff --only mutants bench coverage on the release 2.0 RTL (28 of 30 and 20 of 20; lines 98.65% and branches 97.38%),,,,,,,,release_2_0.rst
signoff_top_11,rob_top,sign-off of route_top_6 at 8411faa (FAIL: hold at FF on 40 scan input paths; slew at FF on 27 pins; IR VSS 2.09% without slice power; levels; record),20.2,0.0,-8.2,,,,,release_2_0.rst
checks_top_11,rob_top,clamp_paths (0.5133 ns against 0.52 ns; rst_n 0.9924 ns) gds_cells and rail_fault_sim (22 of 22 at 4.853 ns) on route_top_6: PASS,,,,,,,,release_2_0.rst
slice_deck_167,rob_slice,drc --seed 167 on the release slice GDS (PASS; window (8 6) drawn),,,,,0,,,drc_coverage.rst
ci_17,all,.ci/run on a clean clone of 2a30eb4 with an empty HOME (7 of 7 passed in 6 min 52 s),,,,,,,,free_slots_and_reset_copies.rst
route_top_7,rob_top,global route (previous RTL at 2a30eb4; rows cut west of slice 0 and east of slice 3),-15.6,-15.6,20.3,0,,4481.4,33160,free_slots_and_reset_copies.rst
route_top_7,rob_top,detailed route (three 144 um clock hops through a channel; timing ECO stopped with RSZ-0074),-106.5,-1164.0,-82.3,,,4481.4,33160,free_slots_and_reset_copies.rst
route_slice_8,rob_slice,detailed route (mended allocator at 6108bb8),30.9,0.0,11.1,,0,4065.9,31374,free_slots_and_reset_copies.rst
signoff_slice_15,rob_slice,sign-off --record at bf43ada on route_slice_8 (PASS),30.9,0.0,11.1,,0,4065.9,,free_slots_and_reset_copies.rst
signoff_slice_16,rob_slice,sign-off --release at f5637e5 on route_slice_8 (PASS; 29 checks),30.9,0.0,11.1,,0,4065.9,,free_slots_and_reset_copies.rst
signoff_slice_17,rob_slice,sign-off --release at b531358 on route_slice_8 after the memory-fault cases (PASS; 29 checks),30.9,0.0,11.1,,0,4065.9,,free_slots_and_reset_copies.rst
route_top_8,rob_top,global route (mended RTL at a087b2c),3.7,0.0,20.1,0,,4527.8,33504,free_slots_and_reset_copies.rst
route_top_8,rob_top,detailed route,3.7,0.0,-37.3,,0,4527.8,33504,free_slots_and_reset_copies.rst
route_top_8,rob_top,timing ECO (72 hold buffers) and final (flow's own report),0.1,0.0,13.0,,0,,,free_slots_and_reset_copies.rst
route_top_9,rob_top,global route (mended RTL at ec2abab with the rows kept; stopped in detailed route),5.7,0.0,21.6,0,,4527.6,33772,free_slots_and_reset_copies.rst
signoff_top_12,rob_top,sign-off --record of route_top_8 at b531358 (FAIL: port skew 69.3 ps at SS; slew 0.3258 ns on 14 pins at FF),0.055,0.0,11.2,,0,4553.0,,free_slots_and_reset_copies.rst
checks_top_12,all,make checks on route_top_8 at b531358 (clamp_paths FAIL at 0.5381 ns; slice utilization 57.01%; the other eleven PASS),,,,,,,,free_slots_and_reset_copies.rst
route_top_8b,rob_top,timing ECO of route_top_8 again at a861c5b (slews to 290 ps; place4033 BUFx8 to BUFx24) and final,1.1,0.0,13.0,,0,,,free_slots_and_reset_copies.rst
signoff_top_13,rob_top,sign-off of route_top_8b at a861c5b (FAIL: port skew 68.4 ps at SS; record holds release 1.0's top),1.1,0.0,12.5,,0,4553.2,33847,free_slots_and_reset_copies.rst
signoff_slice_18,rob_slice,sign-off --release at 2dc4edd on route_slice_8 after the slot-offer cases (PASS; mutants 28 of 30 and 20 of 20),30.9,0.0,11.1,,0,4065.9,,free_slots_and_reset_copies.rst
ci_18,all,.ci/run on a clean clone of ddc1e6f with an empty HOME (7 of 7 passed in 10 min 48 s),,,,,,,,free_slots_and_reset_copies.rst
ci_19,all,.ci/run on a clean clone of 2dc4edd with an empty HOME (7 of 7 passed in 13 min 0 s),,,,,,,,free_slots_and_reset_copies.rst
checks_top_13,all,make checks on route_top_8b at a861c5b (clamp_paths FAIL at 0.5379 ns; slice utilization 57.01%; the other eleven PASS; flat setup +1.1 ps),,,,,,,,free_slots_and_reset_copies.rst
route_top_10,rob_top,clock tree (working build rel7 on rel4's placement; regions N S W; port registers -21.5 to +30.5 ps at global route; stopped in global route),-39.8,-41.9,-63.6,,,3871.0,27601,top_clock_regions.rst
route_top_11,rob_top,clock tree (working build rel8; regions N0-N2 S W; port registers -30.5 to +15.1 ps at global route),-32.4,-108.3,-22.1,,,3886.4,27775,top_clock_regions.rst
route_top_11,rob_top,global route,-11.9,-11.9,22.0,0,,4257.0,30023,top_clock_regions.rst
route_top_11,rob_top,detailed route,1.6,0.0,-2.6,,0,4257.0,30023,top_clock_regions.rst
route_top_11,rob_top,timing ECO and final (flow's own report),15.2,0.0,6.3,,0,,,top_clock_regions.rst
signoff_top_14,rob_top,sign-off --record of route_top_11 at e935d69 (FAIL: clock slew 133.2 ps at TT on two clamp registers; levels without the build's own slice run; port skew 35.8 ps at SS passes; figures not committed),15.2,0.0,6.3,,0,4261.2,25895,top_clock_regions.rst
release_4,all,make signoff --release in the checkout of e935d69 with an empty build folder (slice final DEF byte-equal to rel4's; stopped in the top's timing ECO after signoff_top_14),,,,,,,,top_clock_regions.rst
signoff_slice_19,rob_slice,sign-off --release in release_4 at e935d69 (PASS; 29 checks),30.9,0.0,11.1,,0,4065.9,29610,top_clock_regions.rst
route_top_12,rob_top,clock tree (28b6ff8 in release_4's build; regions N0-N2 S0-S2 W; port registers -8.3 to +5.3 ps at global route),-50.7,-337.6,-32.7,,,3886.3,27733,top_clock_regions.rst
route_top_12,rob_top,global route,12.5,0.0,16.7,0,,4254.7,29950,top_clock_regions.rst
route_top_12,rob_top,detailed route,31.2,0.0,-0.5,,0,4254.7,29950,top_clock_regions.rst
route_top_12,rob_top,timing ECO (102 hold buffers) and final (flow's own report),31.2,0.0,8.3,,0,,,top_clock_regions.rst
signoff_top_15,rob_top,sign-off --record --only of the timing; layout and power checks of route_top_12 at 28b6ff8 (15 checks PASS; figures committed at ef25f5d),31.2,0.0,8.3,,0,4262.1,25895,top_clock_regions.rst
signoff_top_16,rob_top,sign-off --release of route_top_12 at ef25f5d (PASS; 30 checks; record 23 of 23; port skew 22.1 ps at SS; 43 min 50 s),31.2,0.0,8.3,,0,4262.1,25895,top_clock_regions.rst
checks_top_14,all,make checks on route_top_12 at 28b6ff8 (every check PASS; clamp term 0.4741 ns; flat setup +30.9 ps and hold +11.1 ps; slice utilization 57.01% in the floorplan check),,,,,,,,top_clock_regions.rst
views_4,all,make views on route_top_12 at e04fac2 (the top's three views; 29 views; manifest PASS),,,,,,,,top_clock_regions.rst
ci_20,all,.ci/run on a clean clone of 3bb63e6 with an empty HOME (7 of 7 passed in 9 min 39 s),,,,,,,,top_clock_regions.rst
views_5,rob_top,make views on route_top_12 with top_views.tcl (the top's three views written again; clock tree paths with the slices' trees; 29 views; manifest PASS),,,,,,,,view_clock_tree.rst
release_5,all,make signoff --release in a clean clone of 261a8ce with an empty build folder (both levels SIGNOFF PASS; make checks PASS; ends with status 2 on the slice's final utilization 57.01%; 3 h 59 min),,,,,,,,release_5.rst
signoff_slice_20,rob_slice,sign-off --release in release_5 at 261a8ce (PASS; 29 checks),30.9,0.0,11.1,,0,4065.9,29610,release_5.rst
signoff_top_17,rob_top,sign-off --release in release_5 at 261a8ce (PASS; 30 checks; record 23 of 23; port skew 42.9 ps at FF),31.2,0.0,8.3,,0,4262.1,25895,release_5.rst
checks_release_5,all,make checks in release_5 at 261a8ce (every check PASS; clamp term 0.4741 ns; flat setup +30.9 ps and hold +11.1 ps; slice utilization 57.01% in the floorplan check),,,,,,,,release_5.rst
views_6,all,make views on release_5's build at bda7d86 (the top's three views written again with top_views.tcl; 29 views; manifest PASS),,,,,,,,release_5.rst
drc_top_seeds_2,rob_top,signoff --only drc seeds 2 7 4 3 5 on route_top_12's GDS (each PASS; 441 of 924 windows with seed 0),,,,,0,,,release_5.rst
ci_21,all,.ci/run on a clean clone of bda7d86 with an empty HOME (8 of 8 passed in 11 min 38 s),,,,,,,,release_5.rst
release_6,rob_slice,global route (clean clone of 52bf8a2; tie-decided gates removed at floorplan),6.4,0.0,15.1,0,,4030.5,30995,release_6.rst
release_6,rob_slice,detailed route (final utilization 56.70%),26.1,0.0,5.8,0,0,4030.5,30995,release_6.rst
signoff_slice_21,rob_slice,sign-off --release in release_6 at 52bf8a2 (PASS; 29 checks),26.1,0.0,5.8,,0,4030.5,29610,release_6.rst
release_6,rob_top,timing ECO at 52bf8a2 (stopped: DRT-1231 at u_distributor/bus_hdr[29]$_DFF_P_/SE),16.7,0.0,6.2,,,,,release_6.rst
release_6b,rob_top,timing ECO at 7d8ba42 in the same build (in-session retry; 324 markers held; stopped by hand),,,,,324,,,release_6.rst
release_6c,rob_top,timing ECO at 93541b8 in the same build (marker nets unrouted; 324 markers again; stopped by hand),,,,,324,,,release_6.rst
release_6d,rob_top,timing ECO and final at e164f3f in the same build (fresh-session retry; 0 markers),16.7,0.0,1.8,,0,4287.6,,release_6.rst
signoff_slice_22,rob_slice,sign-off --release in release_6d at e164f3f (PASS; 29 checks),26.1,0.0,5.8,,0,4030.5,29610,release_6.rst
signoff_top_18,rob_top,sign-off --release in release_6d at e164f3f (FAIL: port skew 61.4 ps TT and 67.0 ps FF; slew 0.3526 ns at u_distributor/wire6436/A),16.7,0.0,1.8,,0,4287.6,,release_6.rst
checks_release_6,all,make checks in release_6d at e164f3f (every check PASS; both floorplan checks PASS; slice utilization 56.70%; make signoff status 2 on the top's sign-off),,,,,,,,release_6.rst
ci_22,all,.ci/run on a clean clone of e164f3f with an empty HOME (8 of 8 passed in 9 min 37 s),,,,,,,,release_6.rst
try_7a,rob_top,clock stage to final on release_6's placed top (taps within 50 um; timing ECO 123 cells; 0 markers; final with the constraints read after the parasitics),23.5,,15.8,,0,,,release_7.rst
try_7b,rob_top,clock stage of 92264fc on release_6's placed top (six taps all taken out; port registers -3.5 to +16.4 ps at global route),,,,,,,,release_7.rst
try_7c,rob_slice,timing ECO on release_6's routed slice (19 buffers; two DRT-1231 stops; 0 markers),26.2,,14.0,,0,,,release_7.rst
release_7,rob_slice,global route (clean clone of 92264fc),6.4,0.0,15.1,0,,4030.5,30995,release_7.rst
release_7,rob_slice,timing ECO and final (19 cells; two fresh-session retries; 0 markers),26.2,0.0,14.0,,0,,,release_7.rst
signoff_slice_23,rob_slice,sign-off --release in release_7 at 92264fc (PASS; 29 checks; record 22 of 22),26.2,0.0,14.0,,0,4031.9,29610,release_7.rst
release_7,rob_top,clock stage (4 of 10 taps kept; port registers -26.7 to +23.3 ps; no later figure recorded),,,,,,,,release_7.rst
ci_23,all,.ci/run on a clean clone of 92264fc with an empty HOME (8 of 8 passed in 10 min 55 s),,,,,,,,release_7.rst
release_7b,rob_slice,global route (clean clone of f307d2c),6.4,0.0,15.1,0,,4030.5,30995,release_7.rst
release_7b,rob_slice,detailed route,26.1,0.0,5.8,,0,4030.5,30995,release_7.rst
release_7b,rob_slice,timing ECO and final (two fresh-session retries on DRT-1231; 0 markers),26.2,0.0,14.0,,0,,,release_7.rst
signoff_slice_24,rob_slice,sign-off --release in release_7b at f307d2c (PASS; 29 checks; record 22 of 22),26.2,0.0,14.0,,0,4031.9,29610,release_7.rst
release_7b,rob_top,global route (4 of 10 port taps kept; port registers -26.7 to +23.3 ps),7.5,0.0,20.9,0,,4265.1,30048,release_7.rst
release_7b,rob_top,detailed route (the route stage's own report),8.2,0.0,-15.7,,0,4265.1,30048,release_7.rst
release_7b,rob_top,timing ECO and final (201 cells; no DRT-1231 stop; 0 markers; the flow's own report),8.5,0.0,8.7,,0,,,release_7.rst
signoff_top_20,rob_top,sign-off --release in release_7b at f307d2c (PASS; 30 checks; record 23 of 23; port skew 24.9 ps at SS and 16.3 ps at FF),19.2,0.0,8.65,,0,4279.7,25895,release_7.rst
ci_24,all,.ci/run on a clean clone of 2420a8c with an empty HOME (8 of 8 passed in 9 min 49 s),,,,,,,,release_7.rst
