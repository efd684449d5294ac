set level_dir $::env(LEVEL_DIR)
set design $::env(DESIGN_NAME)
set views $::env(HANDOFF)/$design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $level_dir/final.odb

# Fill and tap cells have no Liberty view, so they stay out of the logical
# netlist. Tie cells stay in both.
set physical_only [find_physical_only_masters]
puts "physical only: [join $physical_only { }]"
write_verilog -remove_cells $physical_only $views/$design.v.part
write_verilog -include_pwr_gnd $views/${design}_physical.v.part

file rename -force $views/$design.v.part $views/$design.v
file rename -force $views/${design}_physical.v.part $views/${design}_physical.v
