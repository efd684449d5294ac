# Not read by the flow. Up to commit 82b1599 the top's timing ECO
# (flow/scripts/eco.tcl) read this file as flow/rob_top/eco_cells.tcl and
# moved the buffer after routing; the top's clock stage
# (flow/scripts/port_clock.tcl) now moves it before routing.
#
# This trunk buffer of the slice clock branch sat at the east end of an
# empty row segment, against the u_slice0 halo, and its own current along
# the M1 rail made the top's worst VSS drop (14.0 mV, 2.006%). It is moved
# to the middle of the segment, next to the rail's via stacks. Its name ends
# in the design's instance count, so it is found by its stem.
set trunk [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] slice_clock_trunk_2*]
if { [llength $trunk] != 1 } {
  error "eco: [llength $trunk] cells named slice_clock_trunk_2*"
}
set eco_move [list [lindex $trunk 0] -8.532 0]
