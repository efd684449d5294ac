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
proc read_parasitics {} {
  if { $::env(FLAT_TOP_SPEF) eq "" } {
    return
  }
  foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $instance $::env(FLAT_SLICE_SPEF)
  }
  read_spef $::env(FLAT_TOP_SPEF)
}

# The SDC measures port budgets from the propagated tree, and set_load is only
# taken up by a SPEF read after it, so parasitics are read on both sides of it.
read_parasitics
set ::clock_tree_built 1
set ::sdc_mode $mode
read_sdc $::env(FLAT_SDC)
read_parasitics

# the slice's register files have a typical view only, like the top's macros
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# A driver without parasitics counts only where its net has a load: the tree's
# dummy loads and a few dangling buffers drive nets that the SPEF leaves out.
proc count_unannotated {} {
  sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set missing 0
  foreach line [split $report "\n"] {
    if { ![regexp {^ (\S+)$} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if { $pin == "" } {
      set pin [get_pins -quiet $name]
    }
    if { $pin == "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin == "" } {
      puts "unannotated driver $name (not found)"
      incr missing
      continue
    }
    if { [get_ports -quiet $name] != "" } {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if { $net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net]] > 0 } {
      puts "unannotated driver [get_full_name $pin]"
      incr missing
    }
  }
  puts "unannotated loaded drivers $missing"
}
count_unannotated
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

puts [format "flat %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $mode $corner \
  [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::total_negative_slack_cmd max] }] \
  [expr { 1e12 * [sta::worst_slack_cmd min] }] [expr { 1e12 * [sta::total_negative_slack_cmd min] }]]
