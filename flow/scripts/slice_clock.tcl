# The slice pins get a branch of their own from the core_clk port: a trunk
# along the south strip to the middle of the slice row, an H of two
# sub-centres under the slice pairs, and a leaf buffer beside each pin, so
# that every slice sees the same cells and lengths. The slices' registers
# should be clocked with the top's at the slow corner, so each pin is aimed
# at the mean of the top's own registers less the slice's insertion delay
# from its slow view. The branch is slower than that, so the top's tree is
# delayed at its root by the difference.

# insertion delay of the slice, midway between its early and late tree paths
proc view_insertion { libraries corner } {
  set view [lsearch -inline -glob $libraries *rob_slice_$corner.lib]
  if { $view == "" } {
    error "slice clock: no $corner view of rob_slice among the libraries"
  }
  set channel [open $view]
  set text [read $channel]
  close $channel
  set total 0.0
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if { ![regexp $pattern $text -> value] } {
      error "slice clock: $view has no ${side}_clock_tree_path on core_clk"
    }
    set total [expr { $total + $value / 2.0 }]
  }
  return $total
}
set insertion [view_insertion $::env(SLOW_LIB_FILES) slow]
set fast_insertion [view_insertion $::env(FAST_LIB_FILES) fast]

proc register_mean { side } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if { ![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set total [expr { $total + [get_property $pin arrival_${side}_rise] }]
    incr count
  }
  if { $count == 0 } {
    error "slice clock: core_clk reaches no register of the top"
  }
  return [expr { $total / $count }]
}

proc driver_of { pin } {
  return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc pin_arrivals { pins side } {
  return [lmap pin $pins { get_property $pin arrival_${side}_rise }]
}

# slice pins, west to east
set units [$block getDbUnitsPerMicron]
set port [$block findBTerm core_clk]
set root_net [$port getNet]
set placed {}
foreach iterm $slice_pins {
  $iterm connect $root_net
  lassign [$iterm getAvgXY] found x y
  lappend placed [list [get_pins [[$iterm getInst] getName]/core_clk] [expr { double($x) / $units }] \
    [expr { double($y) / $units }] [expr { double([[[$iterm getInst] getBBox] yMin]) / $units }]]
}
set placed [lsort -real -index 1 $placed]
if { [llength $placed] != 4 } {
  error "slice clock: [llength $placed] slice pins, the H is drawn for four"
}
set pins [lmap item $placed { lindex $item 0 }]
set pin_x [lmap item $placed { lindex $item 1 }]
set pin_y [lindex $placed 0 2]
set strip_y [expr { [lindex $placed 0 3] - 4.0 }]
lassign [$port getFirstPinLocation] found port_x port_y
set port_x [expr { double($port_x) / $units }]
set port_y [expr { double($port_y) / $units }]
set centre_x [expr { ([lindex $pin_x 1] + [lindex $pin_x 2]) / 2.0 }]
estimate_parasitics -placement

# trunk, with a stop every 100 um or less
set stops [expr { max(1, int(ceil(($centre_x - $port_x + abs($strip_y - $port_y)) / 100.0))) }]
for { set stop 0 } { $stop <= $stops } { incr stop } {
  set fraction [expr { double($stop) / $stops }]
  set x [expr { $port_x + 4.0 + $fraction * ($centre_x - $port_x - 4.0) }]
  set y [expr { $port_y + $fraction * ($strip_y - $port_y) }]
  insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list $x $y] -buffer_name slice_clock_trunk_$stop -net_name slice_clock_trunk_net_$stop
}
set centre [get_cells -of_objects [driver_of [lindex $pins 0]]]

# sub-centres and leaves
foreach pair {{0 1} {2 3}} name {west east} {
  set pair_pins [lmap index $pair { lindex $pins $index }]
  set x [expr { ([lindex $pin_x [lindex $pair 0]] + [lindex $pin_x [lindex $pair 1]]) / 2.0 }]
  insert_buffer -net [get_nets -of_objects [lindex $pair_pins 0]] -load_pins $pair_pins \
    -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $strip_y] -buffer_name slice_clock_$name \
    -net_name slice_clock_${name}_net
}
foreach pin $pins x $pin_x index {0 1 2 3} {
  insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr { $x - 3.0 }] $pin_y] -buffer_name slice_clock_leaf_$index \
    -net_name slice_clock_leaf_net_$index
}
estimate_parasitics -placement

# The top's tree is delayed at its root until its registers' mean less the
# insertion reaches the latest slice pin, and pins that are still more than
# half a root delay early then take delay at their leaf.
set root [get_cells -quiet core_clk_root]
if { $root == "" } {
  error "slice clock: the top's tree has no root buffer core_clk_root"
}
set root_box [[sta::sta_to_db_inst $root] getBBox]
set root_location [list [expr { double([$root_box xMin]) / $units }] [expr { double([$root_box yMin]) / $units }]]
set step 0.0
set delays 0
for { set round 1 } { $round <= 6 } { incr round } {
  set mean [register_mean max]
  set target [expr { $mean - $insertion }]
  set latest [tcl::mathfunc::max {*}[pin_arrivals $pins max]]
  puts [format "slice clock: round %d, top registers at %.1f ps, pin target %.1f ps, latest pin %.1f ps" \
    $round $mean $target $latest]
  if { $latest - $target < [expr { max(8.0, $step / 2.0) }] } {
    break
  }
  set count [expr { $step == 0.0 ? 1 : max(1, int(round(($latest - $target) / $step))) }]
  for { set level 0 } { $level < $count } { incr level } {
    set feed [get_pins [get_full_name $root]/A]
    insert_buffer -net [get_nets -of_objects $feed] -load_pins [list $feed] -buffer_cell BUFx4_ASAP7_75t_R \
      -location $root_location -buffer_name tree_delay_$delays -net_name tree_delay_net_$delays
    incr delays
  }
  estimate_parasitics -placement
  set step [expr { max(5.0, ([register_mean max] - $mean) / $count) }]
}

set added 0
for { set round 1 } { $round <= 3 } { incr round } {
  set target [expr { [register_mean max] - $insertion }]
  set inserted 0
  foreach pin $pins x $pin_x arrival [pin_arrivals $pins max] {
    if { $target - $arrival < max(16.0, $step / 2.0) } {
      continue
    }
    insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [expr { $x - 3.0 }] [expr { $pin_y - 2.0 }]] -buffer_name slice_clock_delay_$added \
      -net_name slice_clock_delay_net_$added
    incr added
    incr inserted
  }
  if { $inserted == 0 } {
    break
  }
  estimate_parasitics -placement
}

set target [expr { [register_mean max] - $insertion }]
set fast_target [expr { [register_mean min] - $fast_insertion }]
foreach pin $pins slow [pin_arrivals $pins max] fast [pin_arrivals $pins min] {
  puts [format "slice clock: %s at %.1f ps slow (target %.1f), %.1f ps fast (target %.1f)" \
    [get_full_name $pin] $slow $target $fast $fast_target]
}
puts "slice clock: [expr { $stops + 1 }] trunk buffers, 2 sub-centres, 4 leaves, $delays buffers at the tree root, $added at the leaves"
