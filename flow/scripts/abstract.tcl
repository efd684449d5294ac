source [file dirname [info script]]/load.tcl
open_stage $level_dir/placed.odb

# Until the slice has its own tree, a trial tree is built here and thrown
# away, so that the views carry a clock insertion close to the final one and
# not the delay of one unbuffered clock net.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set_propagated_clock [all_clocks]

# views are timed without the port drivers of the constraints, which the
# top supplies itself, and one corner is loaded a session
set_drive 0 [all_inputs]
estimate_parasitics -placement
set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name ${design}_$corner -cell_name $design $level_dir/${design}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
}
