set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
open_stage $level_dir/routed.odb
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $level_dir/routed.spef
}

# Scan enable changes only while the shift clock is stopped, so its hold
# check at the capture edge is not a real one. It is left out here, where the
# flow's own load step leaves the port free.
set_false_path -hold -from [get_ports scan_en]

set block [ord::get_db_block]
set setup_margin 5
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup [expr { 1e12 * [sta::worst_slack_cmd max] }]
set hold [expr { 1e12 * [sta::worst_slack_cmd min] }]
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
puts [format "eco: extracted setup %.1f ps, hold %.1f ps, %d slew or load misses" $setup $hold $electrical]
# Cells named by a DRC marker that the router cannot see are mirrored in
# place, and their nets are routed again.
set mirrored {}
set eco_mirror {}
set cells_file [file dirname [info script]]/../$design/eco_cells.tcl
if { [file exists $cells_file] } {
  source $cells_file
}
foreach name $eco_mirror {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst == "NULL" } {
    error "eco: no cell $name"
  }
  set box [$inst getBBox]
  $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
  $inst setLocation [$box xMin] [$box yMin]
  lappend mirrored $inst
}
if { $setup >= 0 && $hold >= 0 && $electrical == 0 && [llength $mirrored] == 0 } {
  save_stage eco
  exit
}

# Existing cells are locked, so that legalization moves only the cells that
# the repair adds or resizes.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# Slew and load misses are read from the extracted parasitics, which
# repair_design does not use, so each driver over a limit takes the next
# stronger cell of its kind and threshold.
proc drive_strength { name } {
  if { [regexp {x([0-9]+)(?:f|DC)?_ASAP7} $name -> strength] } {
    return $strength
  }
  return 0
}
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set violators [utl::teeStringEnd]
set drivers {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $violators] {
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if { $net == "" } {
    continue
  }
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    lappend masters [$master getName]
  }
}
foreach name [dict keys $drivers] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if { [string match TIE* $master] \
    || ![regexp {^(\w+?)x[0-9]+(?:f|DC)?(_ASAP7_75t_\w+)$} $master -> kind flavour] } {
    puts "eco: no stronger cell than $master for $name"
    continue
  }
  set best ""
  foreach candidate [lsearch -all -inline -regexp $masters "^${kind}x\[0-9\]+f?${flavour}\$"] {
    set strength [drive_strength $candidate]
    if { $strength > [drive_strength $master] \
      && ($best == "" || $strength < [drive_strength $best]) } {
      set best $candidate
    }
  }
  if { $best == "" } {
    puts "eco: no stronger cell than $master for $name"
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */$best] 0]
}

if { $setup < 0 } {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

set changed $mirrored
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
puts "eco: [llength $changed] cells added or resized"

# the router rebuilds every net that touches a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The router can stop on a pin whose access points the wires around it have
# taken (DRT-1231), on a net that the repair never touched. Every net of that
# cell is then unrouted as well, and the route is run again.
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $level_dir/eco_drc.rpt -verbose 1 } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { $attempt == 4 || ![regexp {Pin (\S+)/(\w+) does not have access point} $log -> name pin] } {
    error $message
  }
  set cell [$block findInst [string map {\\ {}} $name]]
  if { $cell == "NULL" } {
    set cell [$block findInst $name]
  }
  puts "eco: unrouting the nets of $name for another route"
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The top's first ECO route ended with 37 markers around new buffers. The
# router is run once more, which takes up only the regions that still hold
# markers.
proc marker_count { report } {
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}
set markers [marker_count $level_dir/eco_drc.rpt]
if { $markers > 0 } {
  puts "eco: $markers router violations, routing again"
  file copy -force $level_dir/eco_drc.rpt $level_dir/eco_drc_first.rpt
  detailed_route -output_drc $level_dir/eco_drc.rpt -verbose 1
  set markers [marker_count $level_dir/eco_drc.rpt]
}
check_antennas -report_file $level_dir/eco_antennas.rpt
if { ![design_is_routed] } {
  error "the ECO left nets unrouted"
}
if { $markers > 0 } {
  error "the ECO route ended with $markers router violations, see $level_dir/eco_drc.rpt"
}
check_placement -verbose
global_connect
save_stage eco
