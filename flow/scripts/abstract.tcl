source [file dirname [info script]]/load.tcl
open_stage $level_dir/placed.odb

# views are timed without the port drivers of the constraints, which the
# top supplies itself, and one corner is loaded a session
set_drive 0 [all_inputs]
estimate_parasitics -placement
set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name ${design}_$corner -cell_name $design $level_dir/${design}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef
}
