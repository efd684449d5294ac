set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# libraries
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# netlists, slice first so that the top links its copies
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rob_top

# flat_timing.py always passes both; a hand trial on unrouted netlists may leave them empty
# The top SPEF must be read before the slices. A read at the top level replaces
# the whole network of a net that crosses a slice boundary, while a read with
# -path adds the slice's side of its port net to the network that the top net
# already has, joined at the slice pin.
proc read_parasitics {} {
  if { $::env(FLAT_TOP_SPEF) eq "" } {
    return
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $instance $::env(FLAT_SLICE_SPEF)
  }
}

# Parasitics are read once, after the constraints, because set_load is only
# taken up by a SPEF read after it and a second read with -path adds the
# slice's wires again, doubling every slice net. The constraints need no tree
# before them here, since the reference register is named. Naming it also
# skips at_mean_arrival, which is what propagates the clocks in the top's own
# sessions, so that is done here.
set ::clock_tree_built 1
set ::sdc_mode $mode
array set ::port_reference $::env(FLAT_REFERENCE)
foreach constraints $::env(FLAT_SDC) {
  read_sdc $constraints
}
read_parasitics
set_propagated_clock [all_clocks]

# the slice's register files have a typical view only, like the top's macros
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# A driver without parasitics counts only where its net has a load: the tree's
# dummy loads and a few dangling buffers drive nets that the SPEF leaves out.
# Loads are searched across the hierarchy, because a slice output port net has
# no load of its own inside the slice.
proc count_unannotated {} {
  sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set missing 0
  foreach line [split $report "\n"] {
    if { ![regexp {^ (\S+)$} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { $pin != "" } {
      set iterator [$pin connected_pin_iterator]
    } elseif { [get_ports -quiet $name] != "" } {
      set iterator [[get_nets $name] connected_pin_iterator]
    } else {
      puts "unannotated driver $name (not found)"
      incr missing
      continue
    }
    set loads 0
    while { [$iterator has_next] } {
      set other [$iterator next]
      if { [$other is_load] && ([$other is_leaf] || [$other is_top_level_port]) } {
        incr loads
      }
    }
    $iterator finish
    if { $loads > 0 } {
      puts "unannotated driver $name"
      incr missing
    }
  }
  puts "unannotated loaded drivers $missing"
}
count_unannotated
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# paths across the slice boundary
proc boundary_slack { pins delay } {
  set worst 1e30
  foreach path_end [find_timing_paths -through $pins -path_delay $delay] {
    set worst [expr { min($worst, [get_property $path_end slack]) }]
  }
  return $worst
}

foreach {side direction} {into input out_of output} {
  set pins [get_pins -filter "direction == $direction" u_slice*/*]
  report_checks -through $pins -path_delay max -digits 1
  report_checks -through $pins -path_delay min -digits 1
  puts [format "boundary %s setup_ps %.1f hold_ps %.1f" $side \
    [boundary_slack $pins max] [boundary_slack $pins min]]
}

puts [format "flat %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $mode $corner \
  [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::total_negative_slack_cmd max] }] \
  [expr { 1e12 * [sta::worst_slack_cmd min] }] [expr { 1e12 * [sta::total_negative_slack_cmd min] }]]
