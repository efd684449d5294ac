source [file dirname [info script]]/views.tcl

# clock tree paths with the slices' own trees
# write_timing_model picks the earliest and latest sink of a clock on their
# latency, which at a slice's core_clk pin includes the slice's tree from its
# view, but writes only the arrival at that pin, so core_clk's late bound fell
# under its early one. Both bounds are written again from the latency report
# with the slices' trees, like the rest of the model without derates.
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]

set latency {}
foreach line [split $report "\n"] {
  regexp {^Clock (\S+)$} $line -> clock
  regexp {^(rise|fall) -> (rise|fall)$} $line -> from to
  if { [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late] } {
    dict set latency $clock $from $to [list $early $late]
  }
}

proc tree_bound { clock sense edge side } {
  # a negative unate arc's rising table holds the paths from a falling edge
  set to $edge
  set from [expr { $sense == "positive_unate" ? $edge : ($edge == "rise" ? "fall" : "rise") }]
  if { ![dict exists $::latency $clock $from $to] } {
    error "views: no latency of $clock from $from to $to"
  }
  return [lindex [dict get $::latency $clock $from $to] [expr { $side == "min" ? 0 : 1 }]]
}

set channel [open $library]
set lines [split [read $channel] "\n"]
close $channel

set result {}
set pin {}
set sense {}
set side {}
set edge {}
set bounds {}
foreach line $lines {
  regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
  regexp {^        timing_sense : (\w+);$} $line -> sense
  regexp {^        timing_type : (min|max)_clock_tree_path;$} $line -> side
  regexp {^        cell_(rise|fall)\(scalar\) \{$} $line -> edge
  if { $line == "      \}" || $line == "      timing() \{" } {
    set side {}
    set edge {}
  }
  if { $side != {} && $edge != {} && [regexp {^(\s*values\(")[^"]+("\);)$} $line -> head tail] } {
    set clock [dict get $clock_of_port $pin]
    set bound [tree_bound $clock $sense $edge $side]
    dict set bounds "$pin $sense $edge" $side $bound
    set line $head[format %.5f $bound]$tail
  }
  lappend result $line
}

if { [dict size $bounds] == 0 } {
  error "views: the model has no clock tree paths"
}
dict for {key sides} $bounds {
  if { [dict size $sides] != 2 || [dict get $sides min] > [dict get $sides max] } {
    error "views: clock tree paths of $key: $sides"
  }
  puts "views $corner: clock tree path $key [format %.1f [dict get $sides min]] to [format %.1f [dict get $sides max]] ps"
}

set channel [open $library.tree w]
puts -nonewline $channel [join $result "\n"]
close $channel
file rename -force $library.tree $library
