source [file dirname [info script]]/load.tcl
open_stage $level_dir/scan.odb

if { $design == "rob_top" } {
  source [file dirname [info script]]/place_clamps.tcl
}

buffer_ports
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# the timer keeps stale pins of the tie cells that stitching removes, so the
# database is saved here and repaired in a fresh session
source [file dirname [info script]]/stitch.tcl
global_connect
save_stage global_place
