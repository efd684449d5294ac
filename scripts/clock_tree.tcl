set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}

# netlists, the slice first so that the top links its copies
foreach netlist $::env(CLOCK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CLOCK_DESIGN)

# Flat, the top SPEF goes first: a top-level read replaces the network of a
# boundary net, and each -path read then adds the slice's side of it. A -path
# read adds to whatever is there, so the slices are read once, after the
# constraints, where a second read would double every slice net.
proc read_parasitics { slices } {
  if { $::level == "rob_slice" } {
    read_spef $::env(CLOCK_SLICE_SPEF)
    return
  }
  read_spef $::env(CLOCK_TOP_SPEF)
  if { $::level == "flat" && $slices } {
    foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
      read_spef -path $instance $::env(CLOCK_SLICE_SPEF)
    }
  }
}

read_parasitics 0
set ::clock_tree_built 1
set ::sdc_mode func
foreach constraints $::env(CLOCK_SDC) {
  read_sdc $constraints
}
read_parasitics 1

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

# the memories have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_2048x39 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeram7_2048x39 */fakeregfile_32x46}]

# insertion delay at every register and memory clock pin, split by where the sink sits
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set path [get_full_name $pin]
    set group $::env(CLOCK_DESIGN)
    if { [regexp {^(u_slice[0-9])/} $path -> slice] } {
      set group $slice
    }
    foreach edge {rise} {
      set arrival [get_property $pin arrival_max_$edge]
      if { ![string is double -strict $arrival] || abs($arrival) > 1e20 } {
        continue
      }
      set value $arrival
      if { ![dict exists $groups $group] } {
        dict set groups $group [list $value $value 0]
      }
      lassign [dict get $groups $group] low high count
      dict set groups $group [list [expr { min($low, $value) }] [expr { max($high, $value) }] [expr { $count + 1 }]]
    }
  }
  dict for {group range} $groups {
    lassign $range low high count
    puts [format "insertion %s %s %s %d %.1f %.1f" $name $group $corner $count $low $high]
  }
}

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
