set ::clock_tree_built 1
source [file dirname [info script]]/../scripts/load.tcl
source [file dirname [info script]]/route_procs.tcl
open_stage $level_dir/routed.odb
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports scan_en]
read_sdc $::env(ECO_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $level_dir/routed.spef
}

set block [ord::get_db_block]
set setup_margin 5
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup [expr { 1e12 * [sta::worst_slack_cmd max] }]
set hold [expr { 1e12 * [sta::worst_slack_cmd min] }]
puts [format "eco: extracted setup %.1f ps, hold %.1f ps" $setup $hold]
if { $setup >= 0 && $hold >= 0 } {
  save_stage repaired
  exit
}

# Only the repair's own cells move, so every other cell is locked, and the
# nets of added or resized cells are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
remove_fillers
global_route -start_incremental
if { $setup < 0 } {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
puts "eco: [llength $changed] cells added or resized by the repair"

set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set rerouted [$net getName] $net
    }
  }
}
set rerouted [dict merge $rerouted [nets_crossing $block $changed $rerouted]]
dict for {name net} $rerouted {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: unrouting [dict size $rerouted] nets"
global_route -end_incremental

set rules {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    dict set rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
source [file dirname [info script]]/../scripts/gate_keepout.tcl
add_gate_keepouts
route_eco $block $rerouted $level_dir/repair_drc.rpt
set markers [marker_count $level_dir/repair_drc.rpt]
if { $markers > 0 } {
  puts "eco: $markers router violations, routing again"
  route_eco $block $rerouted $level_dir/repair_drc.rpt
  set markers [marker_count $level_dir/repair_drc.rpt]
}
remove_gate_keepouts
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
if { ![design_is_routed] } {
  error "the repair left nets unrouted"
}
if { $markers > 0 } {
  error "the repair's route ended with $markers router violations, see $level_dir/repair_drc.rpt"
}
global_connect
save_stage repaired
