set ::clock_tree_built 1
source [file dirname [info script]]/../scripts/load.tcl

set corner [lindex $::env(CORNERS) 0]
set views_dir $::env(VIEWS_DIR)
set clock_slew $::env(VIEW_CLOCK_SLEW)
file mkdir $views_dir

# view constraints
# Port drivers, loads and budgets are left out, since the top supplies them.
# A set_load stays in every clock-to-output arc once any timing has run,
# and the top then adds its own load on top of it. The clock pin gets an
# ideal edge for early paths and the slowest edge that the top delivers to
# a slice for late paths.
set source [open $::env(PROJECT_SDC)]
set constraints [open $views_dir/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if { ![regexp {^\s*(set_driving_cell|set_load|set_input_delay|set_output_delay)\M} $line] } {
    puts $constraints $line
  }
}
puts $constraints "set_input_transition -min 0 \[get_ports core_clk\]"
puts $constraints "set_input_transition -max $clock_slew \[get_ports core_clk\]"
close $source
close $constraints
set ::env(SDC_FILE) $views_dir/views_$corner.sdc
open_stage $level_dir/final.odb
read_spef $level_dir/final_$corner.spef

set library $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $library
report_clock_latency -digits 1 > $views_dir/views_$corner.rpt

# input checks with the slice's derates
# write_timing_model times the checks without derates, and the top derates
# no check arc, so the margins are measured here from each data input at
# the clock edge, at each input transition of the table. scan_en and
# test_mode keep the model's own checks, since the top holds both constant.
set slews {0 40 80 160 320}
set period [get_property [get_clocks core_clk] period]
set_clock_uncertainty 0 [get_clocks core_clk]
set input_names {}
foreach port [get_ports -filter "direction == input" *] {
  if { [get_full_name $port] ni {core_clk scan_en test_mode} } {
    lappend input_names [get_full_name $port]
  }
}
set data_inputs [get_ports $input_names]
set_input_delay -clock core_clk 0 $data_inputs

proc input_margins { ports } {
  set margins {}
  foreach port $ports {
    foreach edge {rise fall} {
      foreach delay {max min} check {setup hold} {
        set path [lindex [find_timing_paths -${edge}_from $port -path_delay $delay] 0]
        if { $path == "" } {
          continue
        }
        set slack [get_property $path slack]
        set margin [expr { $check == "setup" ? $::period - $slack : -$slack }]
        dict set margins [get_full_name $port] $check $edge $margin
      }
    }
  }
  return $margins
}

set derated {}
foreach slew $slews {
  set_input_transition $slew $data_inputs
  dict for {port checks} [input_margins $data_inputs] {
    dict for {check edges} $checks {
      dict for {edge margin} $edges {
        dict lappend derated "$port $check $edge" $margin
      }
    }
  }
}

# early clock-to-output
# The model keeps the latest arrival at each output for early paths as
# well. The earliest arrival, without derates like the model, gives each
# output a second arc with the same load slope and output transitions.
unset_timing_derate
set_input_transition 0 $data_inputs
set nominal [input_margins $data_inputs]
set arrivals {}
foreach port [get_ports -filter "direction == output" *] {
  foreach edge {rise fall} {
    foreach delay {min max} {
      set path [lindex [find_timing_paths -${edge}_to $port -path_delay $delay -unconstrained] 0]
      if { $path == "" } {
        continue
      }
      if { [get_ports -quiet [get_full_name [get_property $path startpoint]]] != "" } {
        error "views: [get_full_name $port] is reached from an input"
      }
      dict set arrivals [get_full_name $port] $edge $delay [get_property [lindex [get_property $path points] end] arrival]
    }
  }
}

# rewrite the model
set channel [open $library]
set lines [split [read $channel] "\n"]
close $channel

set result {}
set pin {}
set direction {}
set group {}
set check {}
set table {}
set templated 0
set replaced 0
set added 0
foreach line $lines {
  if { !$templated && [regexp {^  (type|cell) \(} $line] } {
    lappend result "  lu_table_template(constrained_transition) \{" \
      "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"[join $slews {, }]\");" "  \}"
    set templated 1
  }
  if { [regexp {^    pin\("([^"]+)"\) \{$} $line -> pin] } {
    set direction {}
  }
  regexp {^      direction : (\w+);$} $line -> direction
  regexp {^      capacitance : ([0-9.]+);$} $line -> capacitance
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
      set own [dict get $nominal $pin $check $table]
      if { abs($own - $lib_value) > 0.01 } {
        error "views: $pin $check $table margin $own against the model's $lib_value"
      }
      continue
    }
    set table {}
  }

  # each clocked output gets its early arc after the model's own
  if { $direction == "output" && [dict exists $arrivals $pin] && $line == "      timing() \{" } {
    set group [list $line]
    continue
  }
  if { $group != {} } {
    lappend group $line
    if { $line != "      \}" } {
      continue
    }
    lappend result {*}$group
    foreach row $group {
      if { [regexp {^        (cell_rise|cell_fall|rise_transition|fall_transition)\(} $row -> kind] } {
      } elseif { [regexp {^\s*index_1\("([^"]+)"\);$} $row -> loads] } {
        set loads [split [string map {" " ""} $loads] ,]
      } elseif { [regexp {^(\s*values\(")([^"]+)("\);)$} $row -> head values tail] && $kind in {cell_rise cell_fall} } {
        set edge [string range $kind 5 end]
        set late [dict get $arrivals $pin $edge max]
        set points [split $values ,]
        set segment 0
        while { $segment < [llength $loads] - 2 && $capacitance > [lindex $loads $segment+1] } {
          incr segment
        }
        lassign [lrange $loads $segment $segment+1] load_0 load_1
        lassign [lrange $points $segment $segment+1] value_0 value_1
        set at_pin [expr { $value_0 + ($capacitance - $load_0) * ($value_1 - $value_0) / ($load_1 - $load_0) }]
        if { abs($at_pin - $late) > 0.5 } {
          error "views: $pin $edge late arc $at_pin at its own load against an arrival of $late"
        }
        set offset [expr { [dict get $arrivals $pin $edge min] - [dict get $arrivals $pin $edge max] }]
        set row $head[join [lmap value [split $values ,] { format %.5f [expr { $value + $offset }] }] ,]$tail
      }
      lappend result $row
      # OpenSTA merges two arcs that differ only in their tables, and the
      # label keeps them apart. Early paths take the smaller arc, late
      # paths the larger. No SDF is written from the top.
      if { [string match "*timing_type : rising_edge;" $row] } {
        lappend result {        sdf_cond : "early";}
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
if { $added != [dict size $arrivals] } {
  error "views: early arcs for $added of [dict size $arrivals] clocked outputs"
}
set channel [open $library w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "views $corner: $replaced check tables, $added early clock-to-output arcs, clock edge 0 to $clock_slew ps"
