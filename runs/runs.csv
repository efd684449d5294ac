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
