set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
open_stage $level_dir/cts.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder leaves some trunk nets with 340 to 350 ps of slew at their
# leaf buffers, over the 320 ps limit. Their drivers take the stronger cell
# before the registers are balanced.
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] != "BUFx12_ASAP7_75t_L" } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
    set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  }
  if { $worst > 260.0 } {
    $inst swapMaster $strong
    incr upsized
  }
}
if { $upsized > 0 } {
  estimate_parasitics -placement
}
puts "port clock: $upsized clock buffers upsized for slew"

# The tree builder leaves some of its upper buffers 100 um or more from the
# leaf buffers that they drive. On the second top the west region's leaves
# hung at the end of such a net, and after routing their registers were
# clocked 37 ps later against the mean than this stage's estimate. A net
# whose distant loads are all buffers close to each other gets a repeater at
# their centre.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set repeater BUFx12_ASAP7_75t_L
set repeaters 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] != "CLOCK" || $driver == "NULL" \
    || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > 90 * $units } {
      lappend far $iterm
    }
  }
  if { [llength $far] < 2 } {
    continue
  }
  set centre_x 0
  set centre_y 0
  set buffers_only 1
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    set centre_x [expr { $centre_x + $x / double([llength $far]) }]
    set centre_y [expr { $centre_y + $y / double([llength $far]) }]
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffers_only 0
    }
  }
  set reach [expr { abs($centre_x - $driver_x) + abs($centre_y - $driver_y) }]
  set spread 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    set spread [expr { max($spread, abs($x - $centre_x) + abs($y - $centre_y)) }]
  }
  if { !$buffers_only || $spread > $reach / 2 } {
    continue
  }
  set pins [lmap iterm $far { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $repeater \
    -location [list [expr { $centre_x / $units }] [expr { $centre_y / $units }]] \
    -buffer_name clock_repeater_$repeaters -net_name clock_repeater_net_$repeaters
  incr repeaters
}
if { $repeaters > 0 } {
  estimate_parasitics -placement
}
puts "port clock: $repeaters repeaters on long tree nets"

# The registers on core_clk's port paths must see the clock within 5% of the
# period of the mean arrival over all of the top's registers, which is where
# the port budgets count from. The tree builder balances them only as part
# of the whole tree. The placement estimate put the third top's port
# registers 90 ps later than extraction did, and the rest of the tree 40 ps
# later still than global routing, so they are balanced here on global-route
# parasitics. The slices' clock pins are left alone, since their branch was
# set by their own insertion delay.
proc port_registers {} {
  set clock_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [string match *_ASAP7_* [get_property $cell ref_name]] } {
      dict set clock_pins [get_full_name $cell] $pin
    }
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { [get_name $port] ni {scan_en test_mode} } {
      lappend inputs $port
    }
  }
  set cells {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if { [get_ports -quiet [get_full_name $pin]] == "" } {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100] {
    set pin [get_property $path startpoint]
    if { [get_ports -quiet [get_full_name $pin]] == "" } {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set pins {}
  foreach cell [dict keys $cells] {
    if { [dict exists $clock_pins $cell] } {
      lappend pins [dict get $clock_pins $cell]
    }
  }
  return $pins
}

# the mean over every register of the top, as the constraints measure it
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { ![string match *_ASAP7_* [get_property $cell ref_name]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e20 } {
      continue
    }
    set total [expr { $total + $arrival }]
    incr count
  }
  return [expr { $total / $count }]
}

proc arrivals { pins } {
  set result {}
  foreach pin $pins {
    lappend result [list $pin [get_property $pin arrival_max_rise]]
  }
  return $result
}

proc spread { timed } {
  set values [lmap item $timed { lindex $item 1 }]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc report_ports { label pins } {
  set mean [register_mean]
  lassign [spread [arrivals $pins]] low high
  puts [format "port clock: %s, registers at %.1f ps, port registers from %.1f to %.1f ps (%+.1f, %+.1f)" \
    $label $mean $low $high [expr { $low - $mean }] [expr { $high - $mean }]]
  foreach item [lrange [lsort -real -decreasing -index 1 [arrivals $pins]] 0 2] {
    puts [format "port clock:   late %s %+.1f ps" [get_full_name [lindex $item 0]] [expr { [lindex $item 1] - $mean }]]
  }
}

proc global_estimate {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set bottom $::env(MIN_ROUTING_LAYER)
set top $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $bottom-$top -clock M4-$top
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$top 0.20
global_route -congestion_iterations 100
estimate_parasitics -global_routing

# Repair goes first, so that the balance below is the one that is routed.
set setup_margin 10
set hold_margin 12
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 30
global_estimate

set pins_all [port_registers]
if { [llength $pins_all] == 0 } {
  error "no port registers of core_clk were found"
}
report_ports "global route, [llength $pins_all] port registers" $pins_all
set band 20.0

# Late port registers are moved onto a leaf buffer of their own, fed from
# a tree net near them whose arrival leaves room for the leaf. In the west
# region no existing leaf is early enough. A tap reaches at most 50 um, and
# each tree net feeds at most one tap: five taps hung 120 to 160 um from one
# BUFx12 net put their registers 55 ps after the mean here, and 72 ps at FF
# once extracted, since the wire's delay does not shrink with the corner.
set tree_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] != "CLOCK" || $driver == "NULL" \
    || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set name [$net getName]
  if { [string match slice_clock* $name] } {
    continue
  }
  set load [lindex [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] 0]
  if { $load == "" } {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend tree_nets [list $net [get_property $load arrival_max_rise] $x $y]
}
set leaf_delay 35.0
set mean [register_mean]
set groups {}
foreach item [arrivals $pins_all] {
  lassign $item pin arrival
  if { $arrival <= $mean + $band / 2 } {
    continue
  }
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set key [format "%d,%d" [expr { [$box xMin] / (15 * $units) }] [expr { [$box yMin] / (15 * $units) }]]
  dict lappend groups $key $pin
}
# at most 16 registers a tap, as the tree's own clusters
set split {}
dict for {key loads} $groups {
  for { set first 0 } { $first < [llength $loads] } { incr first 16 } {
    dict set split $key/$first [lrange $loads $first [expr { $first + 15 }]]
  }
}
set groups $split
# the latest arrival of each group on its own leaf, read before any change
set latest {}
dict for {key loads} $groups {
  dict set latest $key [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
}
# odb edits are made inside the incremental calls, so that the router knows
# the new nets when the placer moves their cells
global_route -start_incremental
set taps 0
set used {}
set made {}
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
dict for {key loads} $groups {
  set x 0
  set y 0
  foreach pin $loads {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set x [expr { $x / [llength $loads] }]
  set y [expr { $y / [llength $loads] }]
  set best ""
  set best_landing 0
  set early ""
  set early_landing 0
  foreach candidate $tree_nets {
    lassign $candidate net arrival net_x net_y
    set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
    set landing [expr { $arrival + $leaf_delay + 0.2 * $distance / $units }]
    if { $landing > $mean - 5.0 || $distance > 50 * $units || [dict exists $used [$net getName]] } {
      continue
    }
    if { $landing < $mean - 35.0 } {
      if { $early == "" || $landing > $early_landing } {
        set early $net
        set early_landing $landing
      }
      continue
    }
    if { $best == "" || $landing > $best_landing } {
      set best $net
      set best_landing $landing
    }
  }
  # Near the core_clk port every tree net within reach is far too early, so
  # the registers there take the latest of them, and the delay buffers below
  # bring them up to the band.
  if { $best == "" && $early != "" } {
    puts [format "port clock: %d late registers at %s tap %s, %.1f ps under the mean" \
      [llength $loads] $key [$early getName] [expr { $mean - $early_landing }]]
    set best $early
  }
  if { $best == "" } {
    puts "port clock: no tree net near [llength $loads] late registers at $key is early enough"
    continue
  }
  dict set used [$best getName] 1
  set before [dict get $latest $key]
  set leaf [odb::dbInst_create $block $master port_clock_tap_$taps]
  set leaf_net [odb::dbNet_create $block port_clock_tap_net_$taps]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $best
  [$leaf findITerm Y] connect $leaf_net
  set originals {}
  foreach pin $loads {
    set iterm [sta::sta_to_db_pin $pin]
    lappend originals [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  lappend made [list $leaf $leaf_net $loads $originals $before]
  incr taps
}
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_ports "$taps early taps for late port registers" $pins_all

# A tap is kept only where it brings its registers nearer the mean than
# their own leaf did; otherwise it is taken out again and the registers go
# back to their own leaf. Within 50 um the only tree nets near some late
# registers were 59 to 89 ps under the mean, and the delay buffers below
# then left those registers 26 ps after the mean, against 16 ps on their own
# leaves.
set mean_after [register_mean]
set undone 0
set undo {}
foreach item $made {
  lassign $item leaf leaf_net loads originals before
  set after [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
  set early [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
  set reach [expr { max(abs($after - $mean_after), abs($early - $mean_after)) }]
  puts [format "port clock: [$leaf getName], %d registers from %+.1f to %+.1f ps of the mean, %+.1f ps before" \
    [llength $loads] [expr { $early - $mean_after }] [expr { $after - $mean_after }] [expr { $before - $mean }]]
  if { $reach >= abs($before - $mean) } {
    lappend undo $item
  }
}
if { [llength $undo] > 0 } {
  global_route -start_incremental
  foreach item $undo {
    lassign $item leaf leaf_net loads originals before
    foreach pin $loads net $originals {
      set iterm [sta::sta_to_db_pin $pin]
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
    incr undone
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  incr taps -$undone
  report_ports "$undone taps taken out, $taps kept" $pins_all
}

# Port registers more than 35 ps early get delay buffers on their leaf,
# round by round. One BUFx2 adds 24 ps at the slow corner on a light leaf and
# up to 55 ps on one of 16 registers, which took port registers of the
# region-tree top from 30 ps early to 38 ps late at a step of 24 ps; the step
# is taken as 40 ps.
set step 40.0
set early_band 35.0
set added 0
for { set round 1 } { $round <= 5 } { incr round } {
  set target [register_mean]
  set leaves {}
  foreach item [arrivals $pins_all] {
    lassign $item pin arrival
    if { $arrival < $target - $early_band } {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if { [dict size $leaves] == 0 } {
    break
  }
  # insert_buffer works on placement parasitics only
  set counts {}
  dict for {net loads} $leaves {
    set earliest [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
    dict set counts $net [expr { min(4, max(1, int(($target - $earliest) / $step))) }]
  }
  global_route -start_incremental
  estimate_parasitics -placement
  dict for {net loads} $leaves {
    set levels [dict get $counts $net]
    set x 0
    set y 0
    foreach pin $loads {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set scale [expr { double([llength $loads] * $units) }]
    set location [list [expr { $x / $scale }] [expr { $y / $scale }]]
    for { set level 0 } { $level < $levels } { incr level } {
      insert_buffer -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
        -buffer_cell BUFx2_ASAP7_75t_R -location $location -buffer_name port_clock_$added \
        -net_name port_clock_net_$added
      incr added
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_ports "round $round, [dict size $leaves] leaves delayed" $pins_all
}

# The slice branch's third trunk buffer stands at the east end of an empty
# row segment against the u_slice0 halo, where its current along the M1 rail
# made the top's worst VSS drop (2.006% in an earlier layout of this
# floorplan). It goes 8.532 um west, to the middle of the segment beside the
# rail's via stacks, here, so that routing and every timing repair after it
# see it where it stands. Its name ends in the design's instance count, so it
# is found by its stem.
set trunk [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] slice_clock_trunk_2*]
if { [llength $trunk] != 1 } {
  error "port clock: [llength $trunk] cells named slice_clock_trunk_2*"
}
global_route -start_incremental
set inst [$block findInst [lindex $trunk 0]]
lassign [$inst getLocation] x y
$inst setLocation [expr { $x - round(8.532 * $units) }] $y
detailed_placement
optimize_mirroring
global_route -end_incremental
estimate_parasitics -global_routing
lassign [$inst getLocation] moved_x moved_y
puts [format "port clock: [$inst getName] moved from %.3f, %.3f to %.3f, %.3f um" \
  [expr { double($x) / $units }] [expr { double($y) / $units }] \
  [expr { double($moved_x) / $units }] [expr { double($moved_y) / $units }]]
check_placement -verbose
report_ports "$taps taps and $added delay buffers" $pins_all
report_stage cts
save_stage cts
