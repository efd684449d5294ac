set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl
open_stage $level_dir/cts.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The registers on core_clk's port paths must see the clock within 5% of the
# period of their mean arrival. The tree builder balances them only as part
# of the whole tree, and on the first top the lane registers in the north
# strip were clocked 90 ps before the arrival registers in the south strip.
# Early port registers therefore get delay buffers on their leaf, one level a
# round, until none is more than the band below the mean.
proc port_registers {} {
  set clock_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set cells {}
  foreach port [all_inputs -no_clocks] {
    if { [get_name $port] in {scan_en test_mode} } {
      continue
    }
    foreach pin [all_fanout -from $port -endpoints_only -flat] {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach port [all_outputs] {
    foreach pin [all_fanin -to $port -startpoints_only -flat] {
      if { [get_ports -quiet [get_full_name $pin]] == "" } {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
      }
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

set block [ord::get_db_block]
set band 25.0
set pins [port_registers]
if { [llength $pins] == 0 } {
  error "no port registers of core_clk were found"
}
set timed [arrivals $pins]
lassign [spread $timed] mean low high
puts [format "port clock: %d registers, mean %.1f ps, from %.1f to %.1f ps" [llength $pins] $mean $low $high]

set added 0
for { set round 1 } { $round <= 6 } { incr round } {
  set leaves {}
  foreach item $timed {
    lassign $item pin arrival
    if { $arrival < $mean - $band } {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  if { [dict size $leaves] == 0 } {
    break
  }
  dict for {net loads} $leaves {
    set x 0
    set y 0
    foreach pin $loads {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set scale [expr { double([llength $loads] * [$block getDbUnitsPerMicron]) }]
    set location [list [expr { $x / $scale }] [expr { $y / $scale }]]
    insert_buffer -net [get_nets $net] -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_R \
      -location $location -buffer_name port_clock_$added -net_name port_clock_net_$added
    incr added
  }
  estimate_parasitics -placement
  set timed [arrivals $pins]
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
set timed [arrivals $pins]
lassign [spread $timed] mean low high
puts [format "port clock: %d buffers added, mean %.1f ps, from %.1f to %.1f ps" $added $mean $low $high]
report_stage cts
save_stage cts
