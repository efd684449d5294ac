foreach lib $::env(CLAMP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLAMP_NETLIST)
link_design rob_top

# A trial on the synthesized netlist has no tree, so its clocks stay ideal,
# with no insertion and the slew of a built tree.
set trial [expr { $::env(CLAMP_SPEF) eq "" }]
set ::sdc_mode func
set ::clock_tree_built [expr { !$trial }]
foreach constraints $::env(CLAMP_SDC) {
  read_sdc $constraints
}
if { $trial } {
  set_clock_transition 20 [all_clocks]
} else {
  read_spef $::env(CLAMP_SPEF)
  set_propagated_clock [all_clocks]
}

proc clock_arrival {pin side} {
  if { $::trial } {
    return 0.0
  }
  return [get_property $pin arrival_${side}_rise]
}

# only the enable side of each clamp
# The slices' own arcs are cut rather than each clamp's data arc, because
# repair may swap the inputs of an upsized clamp.
set clamps [get_cells u_iso*/g_*.u_clamp]
puts "clamps [llength $clamps]"
set_disable_timing [get_cells u_slice*]
set outputs [get_pins -of_objects $clamps -filter "direction == output"]
set enables [get_pins -of_objects $clamps -filter "direction == input"]

# Every register that starts a path to the enables is listed, so that each
# source can be timed alone by disabling the others' clock arcs.
set registers {}
foreach start [get_fanin -to $enables -startpoints_only -flat -trace_arcs enabled] {
  set name [get_full_name $start]
  if { [string match u_slice* $name] } {
    continue
  } elseif { [get_ports -quiet $name] != "" } {
    puts "start port $name"
  } else {
    set register [get_cells -of_objects $start]
    puts "start register [get_full_name $register] pin [get_property $start lib_pin_name]"
    lappend registers $register
  }
}
set registers [lsort -unique $registers]

# Each source is timed in a session of its own, with every arc cut before
# the first query. Arcs cut after it leave their slews in the graph, which
# made the arrival at a clamp differ from its traced path by up to 3 ps.
set source $::env(CLAMP_SOURCE)
set clamp_registers {}
if { $source eq "reset" } {
  # the reset synchronizer's clear arc, off by default as in the sign-off
  set sta_preset_clear_arcs_enabled 1
  foreach register $registers {
    set_disable_timing -from CLK $register
  }
  set from [get_ports rst_n]
} else {
  # the clamp registers from the core_clk pin, the reset synchronizer's
  # paths left out as in the constraints
  set sta_preset_clear_arcs_enabled 0
  foreach register $registers {
    if { [regexp {^u_iso\d/(data|status|credit)_clamp_q} [get_full_name $register]] } {
      lappend clamp_registers $register
    } else {
      set_disable_timing -from CLK $register
    }
  }
  puts "clamp registers [llength $clamp_registers]"
  set from {}
  foreach register $clamp_registers {
    lappend from [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
  }

  # the rail status synchronizer's second stage, whose edge the detection
  # time counts from, and its clock path
  set synchronizer [get_pins {u_power/u_good_sync/sync_out$_DFF_PN0_/CLK}]
  set sync_path [lindex [find_timing_paths -from $synchronizer -path_delay min -unconstrained] 0]
  set sync_tree {}
  if { $sync_path ne "" } {
    foreach pin [[$sync_path path] pins] {
      lappend sync_tree [get_full_name $pin]
    }
  }
  puts [format "synchronizer %s early_ps %.1f tree_pins %d" [get_full_name $synchronizer] \
    [clock_arrival $synchronizer min] [llength $sync_tree]]
}

# The last pin of a register's clock path that the synchronizer's path also
# holds, with its late and early arrival: their difference is the common
# path pessimism that the insertion difference leaves out.
proc common_pin {register_clock tree} {
  set after 0
  foreach name $tree {
    if { $name eq $register_clock } {
      set after 1
    }
    if { $after && [lsearch -exact $::sync_tree $name] >= 0 } {
      # sta gives a port no arrival, so a tree that parts at the clock port
      # keeps its driver's pessimism, which only lengthens the term
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        return [format "common %s late_ps 0.0 early_ps 0.0" $name]
      }
      return [format "common %s late_ps %.1f early_ps %.1f" $name [clock_arrival $pin max] \
        [clock_arrival $pin min]]
    }
  }
  return "common none"
}

# A clamp closes on the falling edge of its enable, so of its output. The
# worst clamp of each slice and group is timed again as a path from the
# source alone, and the two must agree, or another source still reaches the
# enables.
set worst {}
foreach output $outputs {
  set value [get_property $output arrival_max_fall]
  if { $value eq "" || ![string is double $value] || $value < -1e20 } {
    puts "missing $source [get_full_name $output]"
    continue
  }
  if { ![regexp {^u_iso(\d)/.*g_(\w+)\[} [get_full_name $output] -> slice group] } {
    puts "unnamed $source [get_full_name $output]"
    continue
  }
  set key "$slice $group"
  if { ![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 1] } {
    dict set worst $key [list $output $value]
  }
}
dict for {key entry} $worst {
  lassign $key slice group
  lassign $entry output value

  # the path is read whole before any other query, which may free it
  set path [lindex [find_timing_paths -from $from -fall_through $output -unconstrained -path_delay max] 0]
  set traced ""
  set start ""
  set tree {}
  if { $path ne "" } {
    foreach point [get_property $path points] {
      if { [get_full_name [get_property $point pin]] eq [get_full_name $output] } {
        set traced [get_property $point arrival]
      }
    }
    set start [get_property $path startpoint]
    foreach pin [[$path path] pins] {
      lappend tree [get_full_name $pin]
    }
  }

  set line [format "worst %s slice %s group %s %s arrival_ps %.1f traced_ps %s" $source $slice $group \
    [get_full_name $output] $value [expr { $traced eq "" ? "none" : [format %.1f $traced] }]]
  if { $source eq "clamp" } {
    if { $start eq "" } {
      append line " from none"
    } else {
      set register [get_cells -of_objects $start]
      set clock [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
      append line [format " from %s late_ps %.1f %s" [get_full_name $register] [clock_arrival $clock max] \
        [common_pin [get_full_name $clock] $tree]]
    }
  }
  puts $line
}
