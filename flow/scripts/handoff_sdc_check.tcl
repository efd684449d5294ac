set sdc $::env(HANDOFF_SDC)

# nothing outside the file itself
set channel [open $sdc]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  if { [regexp {^\s*source\b|\$::?env|/opt/|at_mean_arrival|clock_arrival|port_reference|(^|\s)/[A-Za-z]} $line] } {
    puts "Error: $sdc line $number reaches outside the file: $line"
    exit 1
  }
}
close $channel

# the kit's cells carry timing groups on output pins
suppress_msg 1212
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)

if { [catch { read_sdc $sdc } message] } {
  puts "Error: $message"
  exit 1
}

set clocks [llength [all_clocks]]
if { $clocks == 0 } {
  puts "Error: $sdc defines no clock"
  exit 1
}
puts "clocks $clocks"
