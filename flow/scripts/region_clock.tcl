# The top's core_clk registers are split into regions around the slice row:
# the north and south strips, each cut in three pieces of equal length (N0 to
# N2 and S0 to S2 from west to east), and the column west of the row (W). A
# register beside the row's east end or in a channel between two slices goes
# to the nearer strip (the east column holds three registers). S1 and S2 hold
# one clamp register each, of slices 2 and 3; as part of one south tree they
# hung on a leaf 130 um away, with 133 ps of clock slew at TT. Each region's
# registers hang on a tap buffer of its own, at the middle of their bounding
# box and inside the strip, and the tree builder takes each tap's net as a
# root. A root buffer beside the core_clk port feeds the taps through trunks
# of buffers at most 70 um apart, which run inside the strips: east along the
# north strip, and down the west column for W and S.
#
# With the north strip as one region, its 3,407 registers were clocked at
# 416 ps at the slow corner and the west column's at 220 ps; cut in three,
# the five regions' trees ranged from 224 to 404 ps before balancing
# (placement estimates on the release 2.0 top, before the south strip was
# cut).
#
# Sourced by cts.tcl once the memory gates and the slice pins are off the
# clock net. It sets region_tap_nets and region_of (register name to
# region), and defines balance_regions, which delays the earlier regions at
# their taps once the trees are built.

set units [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx16f_ASAP7_75t_L]
set core_port [$block findBTerm core_clk]
set core_net [$core_port getNet]

# slice row
set row_x0 ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "rob_slice" } {
    continue
  }
  set box [$inst getBBox]
  if { $row_x0 == "" } {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] row_x0 row_y0 row_x1 row_y1
  }
  set row_x0 [expr { min($row_x0, [$box xMin]) }]
  set row_y0 [expr { min($row_y0, [$box yMin]) }]
  set row_x1 [expr { max($row_x1, [$box xMax]) }]
  set row_y1 [expr { max($row_y1, [$box yMax]) }]
}
if { $row_x0 == "" } {
  error "region clock: no slice instance"
}

# Each strip, 410 um long, is cut in three pieces of equal length.
proc strip_piece { x } {
  global row_x0 row_x1
  return [expr { max(0, min(2, int(3.0 * ($x - $row_x0) / ($row_x1 - $row_x0)))) }]
}

proc region_of_point { x y } {
  global row_x0 row_y0 row_x1 row_y1
  if { $y >= $row_y1 } {
    return N[strip_piece $x]
  } elseif { $y <= $row_y0 } {
    return S[strip_piece $x]
  } elseif { $x <= $row_x0 } {
    return W
  } elseif { $y > ($row_y0 + $row_y1) / 2 } {
    return N[strip_piece $x]
  }
  return S[strip_piece $x]
}

# registers by strip
set region_sinks {}
set region_of {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if { ![$iterm isInputSignal] } {
    continue
  }
  set box [$inst getBBox]
  set region [region_of_point [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  dict lappend region_sinks $region $iterm
  dict set region_of [$inst getName] $region
}

# root buffer beside the port
lassign [$core_port getFirstPinLocation] found port_x port_y
set root_x [expr { $port_x + 6 * $units }]
set root_y $port_y
set root [odb::dbInst_create $block $buffer_master core_clk_root]
set root_net [odb::dbNet_create $block core_clk_root_net]
$root_net setSigType CLOCK
[$root findITerm A] connect $core_net
[$root findITerm Y] connect $root_net
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED

# the west column's middle, where W and S trunks run down
set column_x [expr { $row_x0 - 8 * $units }]

proc place_buffer { name x y input output } {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  return $inst
}

set region_tap_nets {}
set region_taps {}
set spacing [expr { 70 * $units }]
dict for {region sinks} $region_sinks {
  # tap at the middle of the strip's registers' bounding box
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set tap_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set tap_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  # inside the strip, which holds rows
  if { [string match N* $region] } {
    set tap_y [expr { max($tap_y, $row_y1 + 4 * $units) }]
  } elseif { [string match S* $region] } {
    set tap_y [expr { min($tap_y, $row_y0 - 4 * $units) }]
  }
  set tap_net [odb::dbNet_create $block core_clk_tap_net_$region]
  $tap_net setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }

  # trunk corners from the root to the tap
  switch -glob $region {
    N*    { set corners [list [list $root_x $root_y] [list $tap_x $root_y] [list $tap_x $tap_y]] }
    W     { set corners [list [list $root_x $root_y] [list $column_x $root_y] [list $column_x $tap_y] [list $tap_x $tap_y]] }
    S*    { set corners [list [list $root_x $root_y] [list $column_x $root_y] [list $column_x $tap_y] [list $tap_x $tap_y]] }
  }
  set length 0
  for { set i 1 } { $i < [llength $corners] } { incr i } {
    lassign [lindex $corners [expr { $i - 1 }]] x0 y0
    lassign [lindex $corners $i] x1 y1
    set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  set stops [expr { max(1, int(ceil(double($length) / $spacing))) }]
  set input $root_net
  for { set stop 1 } { $stop < $stops } { incr stop } {
    # the point at this fraction of the path
    set left [expr { double($length) * $stop / $stops }]
    for { set i 1 } { $i < [llength $corners] } { incr i } {
      lassign [lindex $corners [expr { $i - 1 }]] x0 y0
      lassign [lindex $corners $i] x1 y1
      set leg [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      if { $left <= $leg || $i == [llength $corners] - 1 } {
        set fraction [expr { $leg == 0 ? 0.0 : min(1.0, $left / $leg) }]
        set x [expr { $x0 + $fraction * ($x1 - $x0) }]
        set y [expr { $y0 + $fraction * ($y1 - $y0) }]
        break
      }
      set left [expr { $left - $leg }]
    }
    set net [odb::dbNet_create $block core_clk_trunk_net_${region}_$stop]
    $net setSigType CLOCK
    place_buffer core_clk_trunk_${region}_$stop $x $y $input $net
    set input $net
  }
  set tap [place_buffer core_clk_tap_$region $tap_x $tap_y $input $tap_net]
  lappend region_tap_nets [$tap_net getName]
  dict set region_taps $region [$tap getName]
  puts [format "region clock: %s, %d registers, tap at (%.1f, %.1f), %d trunk buffers over %.0f um" \
    $region [llength $sinks] [expr { double($tap_x) / $units }] [expr { double($tap_y) / $units }] \
    [expr { $stops - 1 }] [expr { double($length) / $units }]]
}
global_connect

# Mean slow arrival at each strip's registers. The strips are equalized at
# the latest mean by delay buffers at the taps of the earlier ones, round by
# round, as the slice branch is aimed at the top's mean.
proc region_means {} {
  global region_of
  set totals {}
  set counts {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { ![regexp {^(DFF|SDF)} [get_property $cell ref_name]] } {
      continue
    }
    set name [get_full_name $cell]
    if { ![dict exists $region_of $name] } {
      continue
    }
    set region [dict get $region_of $name]
    if { ![dict exists $totals $region] } {
      dict set totals $region 0.0
    }
    dict set totals $region [expr { [dict get $totals $region] + [get_property $pin arrival_max_rise] }]
    dict incr counts $region
  }
  set means {}
  dict for {region total} $totals {
    dict set means $region [expr { $total / [dict get $counts $region] }]
  }
  return $means
}

proc balance_regions {} {
  global region_taps units
  # one BUFx4 on a tap adds about 35 ps at the slow corner
  set step 35.0
  set delays 0
  set means [region_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  for { set round 1 } { $round <= 4 } { incr round } {
    puts "region clock: round $round, [join [lmap {region mean} $means { format "%s %.1f ps" $region $mean }] {, }]"
    set counts {}
    dict for {region mean} $means {
      set count [expr { int(round(($latest - $mean) / $step)) }]
      if { $count > 0 } {
        dict set counts $region $count
      }
    }
    if { [dict size $counts] == 0 } {
      break
    }
    dict for {region count} $counts {
      set tap [get_cells [dict get $region_taps $region]]
      set box [[sta::sta_to_db_inst $tap] getBBox]
      set location [list [expr { double([$box xMin]) / $units }] [expr { double([$box yMin]) / $units }]]
      for { set level 0 } { $level < $count } { incr level } {
        set feed [get_pins [get_full_name $tap]/A]
        insert_buffer -net [get_nets -of_objects $feed] -load_pins [list $feed] -buffer_cell BUFx4_ASAP7_75t_R \
          -location $location -buffer_name core_clk_delay_${region}_$delays -net_name core_clk_delay_net_${region}_$delays
        incr delays
      }
    }
    estimate_parasitics -placement
    # delay of one buffer, from the strips just delayed
    set after [region_means]
    set gains {}
    dict for {region count} $counts {
      lappend gains [expr { ([dict get $after $region] - [dict get $means $region]) / $count }]
    }
    set step [expr { max(10.0, [tcl::mathfunc::max {*}$gains]) }]
    set means $after
  }
  puts "region clock: [join [lmap {region mean} $means { format "%s %.1f ps" $region $mean }] {, }], $delays delay buffers at the taps"
}
