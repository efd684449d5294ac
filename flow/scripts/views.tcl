set ::clock_tree_built 1
source [file dirname [info script]]/load.tcl

set corner [lindex $::env(CORNERS) 0]
set views_dir $::env(VIEWS_DIR)
set clock_slew $::env(VIEW_CLOCK_SLEW)
file mkdir $views_dir

# view constraints
# Port drivers, loads and budgets are left out, since the level above
# supplies them. A set_load stays in every clock-to-output arc once any
# timing has run, and the top's constraints run timing while they are read.
# Each clock port gets an ideal edge for early paths and, for late paths,
# the slowest edge that the level above delivers to it, without the delay of
# the cell that drives it.
set constraints [open $views_dir/views_$corner.sdc w]
foreach file $::env(PROJECT_SDC) {
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if { ![regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay)\M} $line] } {
      puts $constraints $line
    }
  }
  close $source
}
puts $constraints "foreach view_clock \[all_clocks\] \{"
puts $constraints "  set view_port \[get_ports \[get_full_name \[get_property \$view_clock sources\]\]\]"
puts $constraints "  set_input_transition -min 0 \$view_port"
puts $constraints "  set_input_transition -max $clock_slew \$view_port"
puts $constraints "\}"
close $constraints
set ::env(SDC_FILE) $views_dir/views_$corner.sdc
open_stage $level_dir/final.odb
read_spef $level_dir/final_$corner.spef
set_propagated_clock [all_clocks]

# The slow session writes the abstract before the views, so that the views
# come out newer. The top is rebuilt from its floorplan whenever the slice's
# abstract is newer, so an abstract that has not changed keeps its date.
if { $corner == "slow" } {
  set abstract $::env(VIEW_ABSTRACT)
  write_abstract_lef -bloat_occupied_layers $abstract.new
  if { [catch { exec cmp -s $abstract.new $abstract }] } {
    file rename -force $abstract.new $abstract
  } else {
    file delete $abstract.new
  }
}

# The model is written beside the view and read back, so that a session
# that stops leaves no uncorrected view behind for make to take as built.
set library $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $library.model
report_clock_latency -digits 1 > $views_dir/views_$corner.rpt

# checks and clocked arcs of the model
set channel [open $library.model]
set lines [split [read $channel] "\n"]
close $channel
set clock_of_port {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of_port [get_full_name $source] [get_full_name $clock]
  }
}
set checks {}
set clocked {}
foreach line $lines {
  regexp {^    pin\("([^"]+)"\) \{$} $line -> pin
  regexp {^        related_pin : "([^"]+)";$} $line -> related
  if { [regexp {^        timing_type : (setup|hold)_(rising|falling);$} $line -> check clock_edge] } {
    dict lappend checks $pin [list $check $clock_edge [dict get $clock_of_port $related]]
  }
  if { [regexp {^        timing_type : (rising|falling)_edge;$} $line -> clock_edge] } {
    if { [dict exists $clocked $pin] } {
      error "views: $pin has more than one clocked arc"
    }
    dict set clocked $pin [list [dict get $clock_of_port $related] $clock_edge]
  }
}

# Inputs with a setup and a hold check are data inputs, and their checks are
# measured again below. The top's resets, rail status and test pins have no
# hold check, because their hold is false, and keep the model's setup check.
# scan_en and test_mode keep the model's checks at the slice too, since the
# top holds both constant.
set input_clock {}
dict for {pin list} $checks {
  if { [llength [lsearch -all -index 0 $list hold]] == 0 || $pin in {scan_en test_mode} } {
    continue
  }
  set clocks [lsort -unique [lmap entry $list { lindex $entry 2 }]]
  set edges [lsort -unique [lmap entry $list { lindex $entry 1 }]]
  if { [llength $clocks] != 1 || $edges != "rising" } {
    error "views: $pin is checked against [join $clocks {, }] on the [join $edges { and }] edge"
  }
  dict set input_clock $pin [lindex $clocks 0]
}
set input_names [dict keys $input_clock]

# input checks with the level's derates
# write_timing_model times the checks without derates, and the level above
# derates no check arc, so the margins are measured here from each data
# input at its clock's edge, at each input transition of the table.
set slews $::env(VIEW_SLEWS)
set_clock_uncertainty 0 [all_clocks]
dict for {pin clock} $input_clock {
  set_input_delay -clock $clock 0 [get_ports $pin]
}
set data_inputs [get_ports $input_names]

proc input_margins { ports } {
  set margins {}
  foreach port $ports {
    set name [get_full_name $port]
    set period [get_property [get_clocks [dict get $::input_clock $name]] period]
    foreach edge {rise fall} {
      foreach delay {max min} check {setup hold} {
        set path [lindex [find_timing_paths -${edge}_from $port -path_delay $delay] 0]
        if { $path == "" } {
          continue
        }
        set slack [get_property $path slack]
        set margin [expr { $check == "setup" ? $period - $slack : -$slack }]
        dict set margins $name $check $edge $margin
      }
    }
  }
  return $margins
}

set derated {}
foreach slew $slews {
  set_input_transition $slew $data_inputs
  dict for {port checks_of_port} [input_margins $data_inputs] {
    dict for {check edges} $checks_of_port {
      dict for {edge margin} $edges {
        dict lappend derated "$port $check $edge" $margin
      }
    }
  }
}

# early clock-to-output
# The model keeps the latest arrival at each output for early paths as well.
# The earliest arrival from a register, without derates like the model, gives
# each clocked output a second arc with the same transitions. The top's
# pwr_vddr_en is also reached from test_mode, which has an arc of its own.
unset_timing_derate
set_input_transition 0 $data_inputs
set nominal [input_margins $data_inputs]

proc clocked_arrivals { } {
  set arrivals {}
  dict for {pin arc} $::clocked {
    lassign $arc clock clock_edge
    set port [get_ports $pin]
    set waveform [[get_clocks $clock] waveform]
    set launch [sta::time_sta_ui [lindex $waveform [expr { $clock_edge == "rising" ? 0 : 1 }]]]
    foreach edge {rise fall} {
      foreach delay {min max} {
        set found 0
        foreach path [find_timing_paths -${edge}_to $port -path_delay $delay -unconstrained \
                        -endpoint_path_count 20 -group_path_count 20 -unique_paths_to_endpoint] {
          set start [get_full_name [get_property $path startpoint]]
          if { [get_ports -quiet $start] != "" || [get_full_name [get_property $path startpoint_clock]] != $clock } {
            continue
          }
          set arrival [get_property [lindex [get_property $path points] end] arrival]
          dict set arrivals $pin $edge $delay [expr { $arrival - $launch }]
          set found 1
          break
        }
        if { !$found } {
          error "views: no $delay path from a $clock register to $pin $edge"
        }
      }
    }
  }
  return $arrivals
}
set arrivals [clocked_arrivals]

# load slope
# write_timing_model takes the load slope of an arc from its driver's table
# at a lumped load, which leaves out the wire between the driver and the pin
# (up to 4 ps at 5 fF at SS). Where a load step is given, the arrivals are
# measured again with it, and each arc gets the difference in proportion to
# the load beyond the pin's own. The reduced parasitics keep the load that
# they were made with, so the parasitics are read again after set_load.
set load_step $::env(VIEW_LOAD_STEP)
if { $load_step > 0 } {
  set_load $load_step [get_ports [dict keys $clocked]]
  read_spef $level_dir/final_$corner.spef
  set loaded [clocked_arrivals]
}

# input capacitance
# The model gives each input one capacitance, the largest of its net. A
# driver outside sees it on early paths as well, where the routed level
# loads the driver with its cells' smallest pin capacitance, so the early
# arrival comes late and hold asks too little (0.4 to 0.7 ps at SS at the
# top's inputs). Where asked, each input also gets the range of its net's
# capacitance. The net's resistance has no place in the model, so an input
# on a long net still asks up to 1.1 ps less hold than the routed level.
set capacitance_range {}
if { $::env(VIEW_CAPACITANCE_RANGE) } {
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_net -digits 4 $name
    set report [sta::redirect_string_end]
    if { ![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high] } {
      error "views: no capacitance of the net at $name"
    }
    if { $high == "" } {
      set high $low
    }
    dict set capacitance_range $name [list $low $high]
  }
}

proc table_at { loads values load } {
  set segment 0
  while { $segment < [llength $loads] - 2 && $load > [lindex $loads $segment+1] } {
    incr segment
  }
  lassign [lrange $loads $segment $segment+1] load_0 load_1
  lassign [lrange $values $segment $segment+1] value_0 value_1
  return [expr { $value_0 + ($load - $load_0) * ($value_1 - $value_0) / ($load_1 - $load_0) }]
}

# rewrite the model
set result {}
set pin {}
set direction {}
set group {}
set check {}
set table {}
set templated 0
set replaced 0
set added 0
set ranged 0
foreach line $lines {
  if { !$templated && [regexp {^  (type|cell) \(} $line] } {
    lappend result "  lu_table_template(constrained_transition) \{" \
      "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"[join $slews {, }]\");" "  \}"
    set templated 1
  }
  # a bus group carries a capacitance of its own before its pins
  if { [regexp {^    (pin|bus)\("([^"]+)"\) \{$} $line -> block pin] } {
    set direction {}
  }
  regexp {^      direction : (\w+);$} $line -> direction
  if { [regexp {^      capacitance : ([0-9.]+);$} $line -> capacitance] && [dict exists $capacitance_range $pin] } {
    lassign [dict get $capacitance_range $pin] low high
    if { abs($high - $capacitance) > 0.0002 } {
      error "views: $pin net capacitance $low to $high against the model's $capacitance"
    }
    lappend result $line "      rise_capacitance_range ($low, $high);" "      fall_capacitance_range ($low, $high);"
    incr ranged
    continue
  }
  regexp {^        timing_type : (setup|hold)_rising;$} $line -> check

  # scalar checks of the data inputs become tables over the input transition
  if { [regexp {^        (rise|fall)_constraint\(scalar\) \{$} $line -> edge] && $pin in $input_names } {
    if { ![dict exists $derated "$pin $check $edge"] } {
      error "views: the model has a $check check on $pin $edge that was not measured"
    }
    set margins [dict get $derated "$pin $check $edge"]
    lappend result "        ${edge}_constraint(constrained_transition) \{" \
      "          index_1(\"[join $slews {, }]\");" \
      "          values(\"[join [lmap margin $margins { format %.5f $margin }] {, }]\");"
    set table $edge
    incr replaced
    continue
  }
  if { $table != {} } {
    if { [regexp {^          values\("([^"]+)"\);$} $line -> lib_value] } {
      # OpenSTA holds times in single precision, 0.004 ps apart near the
      # 40,000 ps of a tck period, and tms's setup margin of the region-tree
      # top read 0.0107 ps off the model's.
      set own [dict get $nominal $pin $check $table]
      if { abs($own - $lib_value) > 0.05 } {
        error "views: $pin $check $table margin $own against the model's $lib_value"
      }
      continue
    }
    set table {}
  }

  # each clocked output gets its early arc after the model's own
  if { $direction == "output" && [dict exists $clocked $pin] && $line == "      timing() \{" } {
    set group [list $line]
    continue
  }
  if { $group != {} } {
    lappend group $line
    if { $line != "      \}" } {
      continue
    }
    # the test_mode arc of pwr_vddr_en stays as the model wrote it
    if { [lsearch -regexp $group {timing_type : (rising|falling)_edge;}] < 0 } {
      lappend result {*}$group
      set group {}
      continue
    }
    foreach delay {max min} {
      # without a load step the late arc stays as the model wrote it
      if { $delay == "max" && $load_step == 0 } {
        lappend result {*}$group
        continue
      }
      foreach row $group {
        if { [regexp {^        (cell_rise|cell_fall|rise_transition|fall_transition)\(} $row -> kind] } {
        } elseif { [regexp {^\s*index_1\("([^"]+)"\);$} $row -> loads] } {
          set loads [split [string map {" " ""} $loads] ,]
        } elseif { [regexp {^(\s*values\(")([^"]+)("\);)$} $row -> head values tail] && $kind in {cell_rise cell_fall} } {
          set edge [string range $kind 5 end]
          set points [split $values ,]
          set own [table_at $loads $points $capacitance]
          set late [dict get $arrivals $pin $edge max]
          if { abs($own - $late) > 0.5 } {
            error "views: $pin $edge late arc $own at its own load against an arrival of $late"
          }
          set excess 0.0
          if { $load_step > 0 } {
            set step [expr { [table_at $loads $points [expr { $capacitance + $load_step }]] - $own }]
            set measured [expr { [dict get $loaded $pin $edge $delay] - [dict get $arrivals $pin $edge $delay] }]
            if { $measured < 0.5 * $step } {
              error "views: $pin $edge $delay arrival moved $measured ps with $load_step fF against the model's $step ps"
            }
            set excess [expr { ($measured - $step) / $load_step }]
          }
          set offset [expr { [dict get $arrivals $pin $edge $delay] - $late }]
          set row $head[join [lmap load $loads value $points {
            format %.5f [expr { $value + $offset + $excess * ($load - $capacitance) }]
          }] ,]$tail
        }
        lappend result $row
        # OpenSTA merges two arcs that differ only in their tables, and the
        # label keeps them apart. Early paths take the smaller arc, late
        # paths the larger. No SDF is written from either level.
        if { $delay == "min" && [regexp {timing_type : (rising|falling)_edge;$} $row] } {
          lappend result {        sdf_cond : "early";}
        }
      }
    }
    incr added
    set group {}
    continue
  }
  lappend result $line
}

if { $replaced != [dict size $derated] } {
  error "views: $replaced check tables written for [dict size $derated] measured margins"
}
if { $added != [dict size $clocked] } {
  error "views: early arcs for $added of [dict size $clocked] clocked outputs"
}
if { $ranged != [dict size $capacitance_range] } {
  error "views: capacitance ranges for $ranged of [dict size $capacitance_range] inputs"
}
set channel [open $library w]
puts -nonewline $channel [join $result "\n"]
close $channel
file delete $library.model
puts "views $corner: $replaced check tables, $added early clock-to-output arcs, clock edge 0 to $clock_slew ps"
