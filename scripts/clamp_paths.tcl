foreach lib $::env(CLAMP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CLAMP_NETLIST)
link_design rob_top

set ::sdc_mode func
set ::clock_tree_built 1
foreach constraints $::env(CLAMP_SDC) {
  read_sdc $constraints
}
read_spef $::env(CLAMP_SPEF)
set_propagated_clock [all_clocks]

# only the enable side of each clamp
set clamps [get_cells -hierarchical u_iso*/g_*.u_clamp]
puts "clamps [llength $clamps]"
foreach clamp $clamps {
  set_disable_timing -from A -to Y $clamp
}
set outputs {}
set enables {}
foreach clamp $clamps {
  lappend outputs [get_pins [get_full_name $clamp]/Y]
  lappend enables [get_pins [get_full_name $clamp]/B]
}

# The reset synchronizer's clear arc is off by default, as in the sign-off.
# Every register that starts a path to the enables is listed, so that each
# source can be timed alone by disabling the others' clock arcs.
set sta_preset_clear_arcs_enabled 1
set registers {}
foreach start [get_fanin -to $enables -startpoints_only -flat] {
  set name [get_full_name $start]
  if { [get_ports -quiet $name] != "" } {
    puts "start port $name"
  } else {
    set register [get_cells -of_objects $start]
    puts "start register [get_full_name $register] pin [get_property $start lib_pin_name]"
    lappend registers $register
  }
}
set registers [lsort -unique $registers]

# a clamp closes on the falling edge of its enable, so of its output
proc arrival {pin} {
  return [get_property $pin arrival_max_fall]
}

# Each source is timed with the others' arcs cut. The worst clamp of each
# slice is then timed again as a path from the source alone, and the two
# must agree, or another source is still reaching the enables.
proc time_source {label from} {
  set worst {}
  foreach output $::outputs {
    set value [arrival $output]
    if { $value eq "" || ![string is double $value] || $value < -1e20 } {
      puts "missing $label [get_full_name $output]"
      continue
    }
    regexp {^u_iso(\d)/} [get_full_name $output] -> slice
    if { ![dict exists $worst $slice] || $value > [lindex [dict get $worst $slice] 1] } {
      dict set worst $slice [list $output $value]
    }
  }
  dict for {slice entry} $worst {
    lassign $entry output value
    set path [lindex [find_timing_paths -from $from -fall_through $output -unconstrained -path_delay max] 0]
    set traced ""
    if { $path ne "" } {
      foreach point [get_property $path points] {
        if { [get_full_name [get_property $point pin]] eq [get_full_name $output] } {
          set traced [get_property $point arrival]
        }
      }
    }
    puts [format "worst %s slice %s %s arrival_ps %.1f traced_ps %s" $label $slice [get_full_name $output] \
      $value [expr { $traced eq "" ? "none" : [format %.1f $traced] }]]
  }
}

# rst_n through the synchronizer's clear
foreach register $registers {
  set_disable_timing -from CLK $register
}
time_source reset [get_ports rst_n]
foreach register $registers {
  unset_disable_timing -from CLK $register
}

# the clamp registers from the core_clk pin, the synchronizer's paths left out
# as in the constraints
set sta_preset_clear_arcs_enabled 0
set clamp_registers {}
foreach register $registers {
  set name [get_full_name $register]
  if { [string match {u_power/*clamp_q*} $name] } {
    lappend clamp_registers $register
  } else {
    set_disable_timing -from CLK $register
  }
}
puts "clamp registers [llength $clamp_registers]"
set clocks {}
foreach register $clamp_registers {
  lappend clocks [get_pins [get_full_name $register]/CLK]
}
time_source clamp $clocks
