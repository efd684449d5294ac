set corner $::env(FLAT_CORNER)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rob_top

# the top alone, with the slices as their timing views
if { $::env(FLAT_TOP_SPEF) ne "" } {
  read_spef $::env(FLAT_TOP_SPEF)
}
set ::clock_tree_built 1
set ::sdc_mode $::env(FLAT_MODE)
foreach constraints $::env(FLAT_SDC) {
  read_sdc $constraints
}
if { $::env(FLAT_TOP_SPEF) ne "" } {
  read_spef $::env(FLAT_TOP_SPEF)
}

foreach clock {core_clk apb_clk tck} {
  lassign [at_mean_arrival $clock] - name - pin
  if { $pin eq "" } {
    error "no reference register of $clock"
  }
  puts [format "reference %s %s mean_ps %.1f" $clock [get_full_name $pin] [mean_clock_arrival $clock]]
}
