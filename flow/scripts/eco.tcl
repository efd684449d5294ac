set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
open_stage $level_dir/routed.odb
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $level_dir/routed.spef
}

# The sign-off counts each port budget from the mean clock arrival of the
# extracted layout, while the constraints above were read before the
# parasitics, so that the budgets counted from the estimated arrivals. A
# level that sets ECO_CONSTRAINTS_AFTER_PARASITICS reads them again here,
# then the parasitics again (a load set after them is timed wrongly until
# they are read anew), and frees the test pins as the load step does.
if { [info exists ::env(ECO_CONSTRAINTS_AFTER_PARASITICS)] && $::env(ECO_CONSTRAINTS_AFTER_PARASITICS) } {
  source $::env(PROJECT_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $level_dir/routed.spef
  }
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  set_input_delay -clock core_clk 0 $test_pins
  set_multicycle_path -setup 9 -from $test_pins
  set_multicycle_path -hold 8 -from $test_pins
  set_false_path -hold -from $test_pins
  puts "eco: constraints read again after the parasitics"
}

# The sign-off's extraction read slews up to 6 ps over the limit where the
# flow's read under it, so a level may repair to a tighter limit (ps).
if { [info exists ::env(ECO_MAX_TRANSITION)] } {
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
}

# Scan enable changes only while the shift clock is stopped, so its hold
# check at the capture edge is not a real one. It is left out here, where the
# flow's own load step leaves the port free.
set_false_path -hold -from [get_ports scan_en]

set block [ord::get_db_block]
# A level may repair hold in this stage to a margin of its own.
set hold_margin [expr { [info exists ::env(ECO_HOLD_SLACK_MARGIN)] ? $::env(ECO_HOLD_SLACK_MARGIN) \
  : $::env(HOLD_SLACK_MARGIN) }]
# A level may name the slack that it must keep. A routed hold under its
# floor is repaired up to the margin even where no path fails, and hold
# repair takes no path under the setup floor.
set hold_floor [expr { [info exists ::env(HOLD_SLACK_FLOOR)] ? $::env(HOLD_SLACK_FLOOR) : 0 }]
set setup_floor [expr { [info exists ::env(SETUP_SLACK_FLOOR)] ? $::env(SETUP_SLACK_FLOOR) : 0 }]
set setup_margin [expr { max(5, $setup_floor) }]
set setup [expr { 1e12 * [sta::worst_slack_cmd max] }]
set hold [expr { 1e12 * [sta::worst_slack_cmd min] }]
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
puts [format "eco: extracted setup %.1f ps, hold %.1f ps, %d slew or load misses" $setup $hold $electrical]
# Cells named by a DRC marker that the router cannot see are mirrored in
# place, and cells named for another reason are moved by a given offset in
# um. Their nets are routed again.
set moved {}
set eco_mirror {}
set eco_move {}
set cells_file [file dirname [info script]]/../$design/eco_cells.tcl
if { [file exists $cells_file] } {
  source $cells_file
}
proc find_cell { name } {
  global block
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst == "NULL" } {
    error "eco: no cell $name"
  }
  return $inst
}
foreach name $eco_mirror {
  set inst [find_cell $name]
  set box [$inst getBBox]
  $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
  $inst setLocation [$box xMin] [$box yMin]
  lappend moved $inst
}
set units [$block getDbUnitsPerMicron]
foreach {name dx dy} $eco_move {
  set inst [find_cell $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr { $x + round($dx * $units) }] [expr { $y + round($dy * $units) }]
  puts "eco: $name moved by $dx, $dy um"
  lappend moved $inst
}
if { $setup >= $setup_floor && $hold >= $hold_floor && $electrical == 0 && [llength $moved] == 0 } {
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
# Drivers whose net breaks a slew or load limit, as {cell net}.
proc electrical_drivers {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set violators [utl::teeStringEnd]
  set drivers {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $violators] {
    set pins [get_pins -quiet $pin]
    if { $pins == "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pins]
    if { $net == "" } {
      continue
    }
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
    }
  }
  return $drivers
}
set masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    lappend masters [$master getName]
  }
}
# the next stronger cell of the same kind and threshold, or none
proc stronger { master } {
  global masters
  if { [string match TIE* $master] \
    || ![regexp {^(\w+?)x[0-9]+(?:f|DC)?(_ASAP7_75t_\w+)$} $master -> kind flavour] } {
    return ""
  }
  set best ""
  foreach candidate [lsearch -all -inline -regexp $masters "^${kind}x\[0-9\]+f?${flavour}\$"] {
    set strength [drive_strength $candidate]
    if { $strength > [drive_strength $master] \
      && ($best == "" || $strength < [drive_strength $best]) } {
      set best $candidate
    }
  }
  return $best
}
# Each round steps every driver over a limit up by one drive. A level sets
# ECO_ELECTRICAL_ROUNDS for more than one round, and the repair then runs
# again after hold repair, whose buffers add load. Loads are not split here:
# insert_buffer stopped with a segmentation fault on the top's hierarchical
# database.
proc repair_electrical { rounds } {
  for { set round 1 } { $round <= $rounds } { incr round } {
    set drivers [electrical_drivers]
    if { [dict size $drivers] == 0 } {
      break
    }
    set changes 0
    dict for {name net_name} $drivers {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      set best [stronger $master]
      if { $best != "" } {
        replace_cell $cell [lindex [get_lib_cells */$best] 0]
        incr changes
      } else {
        puts "eco: no stronger cell than $master for $name"
      }
    }
    puts "eco: electrical round $round, [dict size $drivers] drivers over a limit, $changes changed"
    if { $changes == 0 } {
      break
    }
  }
  puts "eco: [dict size [electrical_drivers]] drivers over a slew or load limit after the electrical repair"
}
set rounds [expr { [info exists ::env(ECO_ELECTRICAL_ROUNDS)] ? $::env(ECO_ELECTRICAL_ROUNDS) : 1 }]
repair_electrical $rounds

# Setup repair on the routed top stopped with RSZ-0074 on a net whose global
# route had fewer pins than the net. The stage then goes on to hold repair,
# and the routed setup stands in its report.
if { $setup < $setup_floor } {
  if { [catch { repair_timing -setup -setup_margin $setup_margin -repair_tns 100 } message] } {
    puts "eco: setup repair stopped: $message"
  }
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
if { $rounds > 1 } {
  repair_electrical $rounds
}

set changed $moved
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [[$inst getMaster] getName] } {
    # held cells keep their place, since they were given room for any size
    if { [$inst getPlacementStatus] != "FIRM" } {
      $inst setPlacementStatus PLACED
    }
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

# Every net that touches a changed cell is routed again. The other nets keep
# their wires, and a print of each is taken so that the nets the router has
# changed besides them can be listed at the end.
proc wire_print { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return {}
  }
  return [list [$wire length] [$wire count]]
}
set prints {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set prints [$net getName] [wire_print $net]
  }
}
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set rerouted [$net getName] $net
    }
  }
}
# wire shapes as {layers xl yl xh yh}, a via on both of its metal layers
proc wire_shapes { wire } {
  set shapes {}
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc overlaps { xl yl xh yh other_xl other_yl other_xh other_yh } {
  return [expr { $other_xl <= $xh && $other_xh >= $xl && $other_yl <= $yh && $other_yh >= $yl }]
}

# Wires that were routed before the new cells were placed can run over their
# pins, and the router, which keeps such a wire within its old guides, did
# not clear the shorts in sixty iterations. Signal nets with a wire on M1 to
# M3 over a changed cell are therefore routed again as well. The clock
# trunks, which carry a non-default rule, and nets of more than 40 pins keep
# their wires.
set cell_boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend cell_boxes [list [expr { [$box xMin] - 36 }] [expr { [$box yMin] - 36 }] \
    [expr { [$box xMax] + 36 }] [expr { [$box yMax] + 36 }]]
}
set bin 5000
set bins {}
foreach box $cell_boxes {
  lassign $box xl yl xh yh
  for { set i [expr { $xl / $bin }] } { $i <= $xh / $bin } { incr i } {
    for { set j [expr { $yl / $bin }] } { $j <= $yh / $bin } { incr j } {
      dict lappend bins "$i $j" $box
    }
  }
}
set low_layers {M1 M2 M3}
set crossing {}
set kept {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] || [dict exists $rerouted $name] || [$net getWire] == "NULL" } {
    continue
  }
  set hit 0
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape layers xl yl xh yh
    if { [lsearch -exact $low_layers [lindex $layers 0]] < 0 } {
      continue
    }
    for { set i [expr { $xl / $bin }] } { !$hit && $i <= $xh / $bin } { incr i } {
      for { set j [expr { $yl / $bin }] } { !$hit && $j <= $yh / $bin } { incr j } {
        if { ![dict exists $bins "$i $j"] } {
          continue
        }
        foreach box [dict get $bins "$i $j"] {
          if { [overlaps $xl $yl $xh $yh {*}$box] } {
            set hit 1
            break
          }
        }
      }
    }
    if { $hit } {
      break
    }
  }
  if { !$hit } {
    continue
  }
  if { [$net getNonDefaultRule] != "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 40 } {
    lappend kept $name
  } else {
    dict set crossing $name $net
  }
}
puts "eco: [dict size $crossing] nets cross a changed cell on M1 to M3 and are routed again;\
  [llength $kept] clock trunks or wide nets that cross one keep their wires: [join [lsort $kept]]"
set rerouted [dict merge $rerouted $crossing]

# Pins at which an earlier session of this stage stopped with DRT-1231 (see
# record_pin below): each one's own net is routed again with the ECO's nets,
# unless it is a special net or carries a non-default rule.
if { [file exists $level_dir/eco_pins.txt] } {
  set channel [open $level_dir/eco_pins.txt]
  set recorded [split [string trim [read $channel]] "\n"]
  close $channel
  foreach line $recorded {
    lassign $line name pin
    set inst [$block findInst $name]
    if { $inst == "NULL" || [$inst findITerm $pin] == "NULL" } {
      error "eco: eco_pins.txt names $name/$pin, which is not in the design"
    }
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getNonDefaultRule] != "NULL" } {
      error "eco: $name/$pin stopped an earlier session, and its net cannot be routed again"
    }
    puts "eco: $name/$pin stopped an earlier session; its net [$net getName]\
      ([expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }] pins) is routed again"
    dict set rerouted [$net getName] $net
  }
}

dict for {name net} $rerouted {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: unrouting [dict size $rerouted] nets: [join [lsort [dict keys $rerouted]]]"
global_route -end_incremental

# The router stops with DRT-1231 where a region it takes up holds a wire end
# on a pin but none of the pin's access points, for example a signed-on net
# that meets the pin's M2 shape across a gcell line from its access via. Such
# a region is only taken up when markers stand in it, as the ECO's new wires
# can leave. A router run in the same session after such a stop kept the
# stopped run's markers through every iteration (324 on release_6's top), so
# the pin is written to eco_pins.txt and the stage stops; make runs it again
# in a fresh session, which unroutes the pin's own net with the ECO's nets
# before its first route (see above).
proc record_pin { name pin } {
  global block level_dir
  set inst [$block findInst [string map {\\ {}} $name]]
  if { $inst == "NULL" } {
    set inst [$block findInst $name]
  }
  if { $inst == "NULL" || [$inst findITerm $pin] == "NULL" } {
    error "eco: DRT-1231 names $name/$pin, which is not in the design"
  }
  set net [[$inst findITerm $pin] getNet]
  set channel [open $level_dir/eco_pins.txt a]
  puts $channel [list [$inst getName] $pin]
  close $channel
  puts "eco: DRT-1231 at [$inst getName]/$pin ([[$inst getMaster] getName]), net\
    [expr { $net == "NULL" ? "none" : [$net getName] }]; written to eco_pins.txt for the next session"
}

proc route_eco { report } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $report -verbose 1 } message]
  set log [utl::teeStringEnd]
  if { $failed && [regexp {Pin (\S+)/(\w+) does not have access point} $log -> name pin] } {
    record_pin $name $pin
  }
  if { $failed } {
    error $message
  }
}
# Read back from the database, the clock trunks break their rule's double
# spacing to the M1 and M2 rails at their buffer pins, markers that the router
# cannot clear and that hold every later iteration in those regions. The rule
# only widens spacing (its widths are the layers' own), so it is taken off
# for the ECO's routing and put back after it.
set rules {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    dict set rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "eco: non-default rule off [dict size $rules] nets for the route"
source [file dirname [info script]]/gate_keepout.tcl
add_gate_keepouts
route_eco $level_dir/eco_drc.rpt

proc marker_count { report } {
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}
# Markers that the router leaves are taken up by further passes, at most
# three: the second runs the router again, and the third and fourth first
# unroute every net that a marker names, power and ground aside, so that both
# sides of each marker are routed anew.
proc marker_nets { report } {
  global block
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {line name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net == "NULL" } {
      error "eco: a marker names net $name, which is not in the design"
    }
    if { ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}
set markers [marker_count $level_dir/eco_drc.rpt]
if { $markers > 0 } {
  file copy -force $level_dir/eco_drc.rpt $level_dir/eco_drc_first.rpt
}
for { set pass 2 } { $markers > 0 && $pass <= 4 } { incr pass } {
  if { $pass == 2 } {
    puts "eco: $markers router violations; pass 2 runs the router again"
  } else {
    set nets [marker_nets $level_dir/eco_drc.rpt]
    puts "eco: $markers router violations; pass $pass unroutes the [dict size $nets] nets that they name:\
      [join [lsort [dict keys $nets]]]"
    dict for {name net} $nets {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      dict set rerouted $name $net
    }
  }
  route_eco $level_dir/eco_drc.rpt
  set markers [marker_count $level_dir/eco_drc.rpt]
}
remove_gate_keepouts

dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}

# Both passes may rip up other nets where a marker stood, so those are listed.
set disturbed {}
set clocks 0
dict for {name print} $prints {
  set net [$block findNet $name]
  if { ![dict exists $rerouted $name] && [wire_print $net] != $print } {
    lappend disturbed $name
    if { [$net getSigType] == "CLOCK" } {
      incr clocks
    }
  }
}
puts "eco: the router changed [llength $disturbed] other nets around its markers, $clocks of them clock nets: [join $disturbed]"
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
