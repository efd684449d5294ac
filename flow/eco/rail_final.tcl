set ::clock_tree_built 1
source [file dirname [info script]]/../scripts/load.tcl
open_stage $level_dir/repaired.odb
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports scan_en]
read_sdc $::env(ECO_SDC)

# Fill takes only the plain filler cells, because decap cells dropped between
# routed wires can break their spacing.
set fillers {}
foreach name $::env(FILL_CELLS) {
  if { [string match FILLER* $name] } {
    lappend fillers $name
  }
}
filler_placement $fillers
check_placement
global_connect

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $level_dir/final.def
write_verilog -remove_cells [find_physical_only_masters] $level_dir/final.v
write_sdc -no_timestamp $level_dir/final.sdc

# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/final.spef
file delete $design.totCap
foreach corner {slow typical fast} {
  file copy -force $level_dir/final.spef $level_dir/final_$corner.spef
}
file delete $level_dir/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $level_dir/final_$corner.spef
}
report_stage final
check_antennas -report_file $level_dir/final_antennas.rpt
source [file dirname [info script]]/stream.tcl
