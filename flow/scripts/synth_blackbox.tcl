# The black-boxed slice keeps its elaborated parameters on each instance, and
# OpenSTA cannot read a parameterized cell. The top never overrides them, so
# they are dropped here.
set slices [tee -q -s result.string dump t:rob_slice]
foreach {match name} [regexp -all -inline {parameter \\(\S+)} $slices] {
  setparam -unset $name t:rob_slice
}
