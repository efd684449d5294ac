set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
open_stage $level_dir/eco.odb
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports scan_en]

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

# stream out: the technology's LEF paths are written relative to the DEF's
# folder, where KLayout resolves them
set lyt $level_dir/final.lyt
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) --output $lyt --reference-dir $level_dir \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)
set streams $::env(GDS_FILES)
if { [info exists ::env(SLICE_GDS)] } {
  lappend streams $::env(SLICE_GDS)
}
exec klayout -zz -rd design_name=$design -rd in_def=$level_dir/final.def \
  -rd in_files=$streams -rd seal_file= -rd out_file=$level_dir/final.gds \
  -rd tech_file=$lyt -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
