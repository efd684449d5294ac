set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

# The views are timed without the constraints' port drivers: the top drives
# these pins itself, and a driving cell on core_clk would be counted into
# every arc of the view.
set source [open $::env(PROJECT_SDC)]
set constraints [open $level_dir/views.sdc w]
foreach line [split [read $source] "\n"] {
  if { ![regexp {^\s*set_driving_cell} $line] } {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::env(SDC_FILE) $level_dir/views.sdc
open_stage $level_dir/final.odb

# one corner a session, so that each view keeps its own clock-to-output
set corner [lindex $::env(CORNERS) 0]
read_spef $level_dir/final_$corner.spef
report_clock_latency -digits 1 > $level_dir/views_$corner.rpt
write_timing_model -library_name ${design}_$corner -cell_name $design $level_dir/${design}_$corner.lib

# The top is rebuilt from its floorplan whenever the abstract is newer, so an
# abstract that has not changed keeps its date.
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $level_dir/$design.lef.new
  if { [catch { exec cmp -s $level_dir/$design.lef.new $level_dir/$design.lef }] } {
    file rename -force $level_dir/$design.lef.new $level_dir/$design.lef
  } else {
    file delete $level_dir/$design.lef.new
  }
}
