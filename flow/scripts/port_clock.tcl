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
# period of their mean arrival. The tree builder balances them only as part
# of the whole tree, and on the first top the lane registers in the north
# strip were clocked 90 ps before the arrival registers in the south strip.
# Early port registers therefore get delay buffers on their leaf, round by
# round, until none is more than a band below the target further down. The slices' clock
# pins are left alone, since their own tree sets their registers' arrival.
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

proc arrivals { pins } {
  set result {}
  foreach pin $pins {
    lappend result [list $pin [get_property $pin arrival_max_rise]]
  }
  return $result
}

proc spread { timed } {
  set values [lmap item $timed { lindex $item 1 }]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set band 25.0
set pins_all [port_registers]
if { [llength $pins_all] == 0 } {
  error "no port registers of core_clk were found"
}
set timed [arrivals $pins_all]
lassign [spread $timed] mean low high
puts [format "port clock: %d registers, mean %.1f ps, from %.1f to %.1f ps" [llength $pins_all] $mean $low $high]
foreach item [concat [lrange [lsort -real -index 1 $timed] 0 2] [lrange [lsort -real -index 1 $timed] end-2 end]] {
  puts [format "port clock: %s %.1f ps" [get_full_name [lindex $item 0]] [lindex $item 1]]
}

# A late port register moves onto the nearest leaf of the tree whose
# registers are clocked near the mean, at most four to a leaf. On the first
# top the west region's registers came out 130 ps after the arrival
# registers.
proc register_leaves {} {
  set result {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e20 } {
      continue
    }
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend result [list [get_full_name [get_nets -of_objects $pin]] $arrival [$box xMin] [$box yMin]]
  }
  return $result
}

set moved 0
set candidates {}
foreach load [register_leaves] {
  if { [lindex $load 1] >= $mean - $band && [lindex $load 1] <= $mean + $band / 2 } {
    lappend candidates $load
  }
}
set taken {}
foreach item $timed {
  lassign $item pin arrival
  if { $arrival <= $mean + $band } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate name load_arrival x y
    if { [dict exists $taken $name] && [dict get $taken $name] >= 4 } {
      continue
    }
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $best == "" || $distance < $best_distance } {
      set best $name
      set best_distance $distance
    }
  }
  if { $best == "" || $best_distance > 120 * [$block getDbUnitsPerMicron] } {
    puts "port clock: no leaf near [get_full_name $pin] is clocked near the mean"
    continue
  }
  $iterm disconnect
  $iterm connect [$block findNet $best]
  dict incr taken $best
  incr moved
}
if { $moved > 0 } {
  estimate_parasitics -placement
  set timed [arrivals $pins_all]
  lassign [spread $timed] mean low high
  puts [format "port clock: %d late registers moved, mean %.1f ps, from %.1f to %.1f ps" $moved $mean $low $high]
}

# The west region's port registers can't be clocked earlier, and no leaf near
# them is. The others are then raised to within the band below a target 30 ps
# under the latest, so that the mean comes near enough to it. One BUFx2 on a
# leaf adds about a step at the slow corner.
set step 24.0
set added 0
for { set round 1 } { $round <= 6 } { incr round } {
  set target [expr { max($mean, $high - 30.0) }]
  set leaves {}
  foreach item $timed {
    lassign $item pin arrival
    if { $arrival < $target - $band } {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if { [dict size $leaves] == 0 } {
    break
  }
  dict for {net loads} $leaves {
    set earliest [tcl::mathfunc::min {*}[lmap pin $loads { get_property $pin arrival_max_rise }]]
    set levels [expr { min(4, max(1, int(($target - $earliest) / $step))) }]
    set x 0
    set y 0
    foreach pin $loads {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set scale [expr { double([llength $loads] * [$block getDbUnitsPerMicron]) }]
    set location [list [expr { $x / $scale }] [expr { $y / $scale }]]
    for { set level 0 } { $level < $levels } { incr level } {
      insert_buffer -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
        -buffer_cell BUFx2_ASAP7_75t_R -location $location -buffer_name port_clock_$added \
        -net_name port_clock_net_$added
      incr added
    }
  }
  estimate_parasitics -placement
  set timed [arrivals $pins_all]
  lassign [spread $timed] mean low high
  puts [format "port clock: round %d, %d leaves delayed, mean %.1f ps, from %.1f to %.1f ps" \
    $round [dict size $leaves] $mean $low $high]
}
detailed_placement

# repair once more at both corners
set setup_margin 10
set hold_margin 12
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set timed [arrivals $pins_all]
lassign [spread $timed] mean low high
puts [format "port clock: %d buffers added, mean %.1f ps, from %.1f to %.1f ps" $added $mean $low $high]
report_stage cts
save_stage cts
