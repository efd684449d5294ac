set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
open_stage $level_dir/cts.odb
set_propagated_clock [all_clocks]

# Scan enable changes only while the shift clock is stopped, so its hold
# check at the capture edge is not a real one. It is left out here, where the
# flow's own load step leaves the port free.
set_false_path -hold -from [get_ports scan_en]

# Synthesis leaves one tie cell for many constant pins, sometimes across the
# block, and repair_design leaves tie nets alone (one drove 37 pins at 0.33 ns
# of slew). Each load gets a tie cell of its own before routing.
foreach setting {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
  lassign $::env($setting) tie_cell tie_port
  set library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$tie_cell/$tie_port
}
detailed_placement

# layers
set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $bottom-$top -clock M4-$top
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$top 0.20

# The channels between the top's slices have no rows, so a net that crosses
# one has no buffer along it. The router took one such net 139 um along a
# channel on M3, and its slew came out at 0.353 ns against 0.32 ns with the
# largest driver, where the same crossing on M5 kept under the limit. M3
# therefore has no capacity along the channels.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rob_slice" } {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set slices [lsort -integer -index 0 $slices]
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
  set channel [list [expr { double([lindex $left 2]) / $units }] [expr { double([lindex $left 1]) / $units }] \
    [expr { double([lindex $right 0]) / $units }] [expr { double([lindex $left 3]) / $units }]]
  set_global_routing_region_adjustment $channel -layer M3 -adjustment 1.0
  puts "route: no M3 capacity in the channel [join $channel {, }] um"
}

# global route
pin_access
if { [catch { global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $level_dir/groute_congestion.rpt } message] } {
  save_stage groute
  error "global route: $message, see $level_dir/groute_congestion.rpt"
}

# Repair on global-route parasitics. Extracted slews on the scan enable tree
# came out up to 60% above this estimate, so a fifth of each limit is kept
# spare. A slice input pin has no slew limit in its view, so the top's long
# wires into the slices are only cut by their length. Detailed routing took
# 6 to 7 ps of hold slack from this estimate at both levels, so hold is
# repaired here to that much above the flow's margin.
set setup_margin 5
set hold_margin [expr { $::env(HOLD_SLACK_MARGIN) + 6 }]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental

# the kit's technology LEF has no antenna rules, so both steps are checks here
repair_antennas -iterations 3
check_antennas -report_file $level_dir/groute_antennas.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage groute
write_guides $level_dir/route.guide
save_stage groute

# Detailed routing takes most of an hour, so a design far from timing stops
# here, with its report and the congestion map to read.
set setup_floor -40
set setup [expr { 1e12 * [sta::worst_slack_cmd max] }]
if { $setup < $setup_floor } {
  error [format "global route: setup %.1f ps, so detailed routing is not started" $setup]
}

# detailed route
source [file dirname [info script]]/gate_keepout.tcl
add_gate_keepouts
detailed_route -output_drc $level_dir/route_drc.rpt -output_maze $level_dir/route_maze.log \
  -drc_report_iter_step 10 -verbose 1
remove_gate_keepouts
check_antennas -report_file $level_dir/route_antennas.rpt
if { ![design_is_routed] } {
  error "detailed route left nets unrouted"
}

global_connect
save_stage routed

# The parasitics are extracted after the database is written, because
# extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/routed.spef
file delete $design.totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $level_dir/routed.spef
}
report_stage routed
