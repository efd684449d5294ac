# This trunk buffer of the slice clock branch sat at the east end of an
# empty row segment, against the u_slice0 halo, and its own current along
# the M1 rail made the top's worst VSS drop (14.0 mV, 2.006%). It is moved
# to the middle of the segment, next to the rail's via stacks.
set eco_move {slice_clock_trunk_24644 -8.532 0}
