# Every slice's clamps, clamp registers and clamp gates are placed here
# beside that slice's pins and held FIRM, because the placer alone left
# them up to 400 um away. Slice outputs leave the east edge, and only
# slice 3 has rows there, so the clamps of slices 0 to 2 stand at the top of
# the channel east of their slice. Each cell keeps room for the widest drive
# of its kind and one site more, so that a resize in place never reaches a
# neighbour that is held as well.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# free sites
set row_height 0
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [expr { [$box yMax] - [$box yMin] }]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_levels [lsort -integer [dict keys $segments]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set used {}

proc block_out { xl yl xh yh } {
  global used segments row_levels row_height
  set base [lindex $row_levels 0]
  for { set y [expr { $base + $row_height * (($yl - $base) / $row_height) }] } { $y < $yh } { incr y $row_height } {
    if { [dict exists $segments $y] && $y + $row_height > $yl } {
      dict lappend used $y [list $xl $xh]
    }
  }
}

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  }
  set box [$inst getBBox]
  block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set widths {}
proc reserved_width { master } {
  set name [$master getName]
  if { [dict exists $::widths $name] } {
    return [dict get $::widths $name]
  }
  if { ![regexp {^(\w+?)x[0-9]+[a-z]*(_ASAP7_75t_\w+)$} $name -> kind flavour] } {
    return [$master getWidth]
  }
  set widest [$master getWidth]
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if { [regexp "^${kind}x\[0-9\]+\[a-z\]*${flavour}\$" [$other getName]] } {
        set widest [expr { max($widest, [$other getWidth]) }]
      }
    }
  }
  dict set ::widths $name $widest
  return $widest
}

# the free place nearest to a point, as {distance x y orient}
proc nearest_site { target_x target_y width } {
  global segments used row_levels row_height
  set best {}
  set middle [expr { $target_y - $row_height / 2 }]
  set levels [lsort -integer -index 0 [lmap y $row_levels { list [expr { abs($y - $middle) }] $y }]]
  foreach level $levels {
    set y [lindex $level 1]
    set dy [expr { abs($y + $row_height / 2 - $target_y) }]
    if { $best != {} && $dy >= [lindex $best 0] } {
      break
    }
    set taken [lsort -integer -index 0 [expr { [dict exists $used $y] ? [dict get $used $y] : {} }]]
    foreach segment [dict get $segments $y] {
      lassign $segment low high site orient
      set dx [expr { max(0, $low - $target_x, $target_x - $high) }]
      if { $best != {} && $dy + $dx >= [lindex $best 0] } {
        continue
      }
      set start $low
      foreach span [concat $taken [list [list $high $high]]] {
        lassign $span span_low span_high
        set gap_high [expr { min($span_low, $high) }]
        if { $gap_high - $start >= $width } {
          set x [expr { $target_x - $width / 2 }]
          set x [expr { min(max($x, $start), $gap_high - $width) }]
          set x [expr { $low + $site * int(round(double($x - $low) / $site)) }]
          if { $x < $start } {
            incr x $site
          }
          if { $x + $width > $gap_high } {
            incr x -$site
          }
          if { $x >= $start && $x + $width <= $gap_high } {
            set distance [expr { $dy + abs($x + $width / 2 - $target_x) }]
            if { $best == {} || $distance < [lindex $best 0] } {
              set best [list $distance $x $y $orient]
            }
          }
        }
        set start [expr { max($start, $span_high) }]
      }
    }
  }
  if { $best == {} } {
    error "clamps: no free site for a cell of width $width"
  }
  return $best
}

proc hold_at { inst target_x target_y } {
  set master [$inst getMaster]
  set room [expr { [reserved_width $master] + $::site_width }]
  lassign [nearest_site $target_x $target_y $room] distance x y orient
  $inst setOrient [expr { $orient == "MX" ? "MX" : "R0" }]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  block_out $x $y [expr { $x + $room }] [expr { $y + [$master getHeight] }]
}

proc find_one { pattern } {
  set found [dict values [dict filter $::iso_cells key $pattern]]
  if { [llength $found] != 1 } {
    error "clamps: [llength $found] cells match $pattern"
  }
  return [lindex $found 0]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the slice pin behind a clamp input, through any buffers
proc slice_pin { inst } {
  set net [[$inst findITerm A] getNet]
  for { set step 0 } { $step < 8 && $net != "NULL" } { incr step } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set master [[$driver getInst] getMaster]
    if { [$master getName] == "rob_slice" } {
      return $driver
    }
    if { ![string match BUF* [$master getName]] && ![string match HB* [$master getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "clamps: [$inst getName] is not driven by a slice pin"
}

proc pin_point { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    error "clamps: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list [expr { round($x) }] [expr { round($y) }]]
}

proc mean_point { points } {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# clamps of each slice by group, with their slice pins
set groups {}
set iso_cells {}
foreach inst [$block getInsts] {
  if { [string match u_iso* [$inst getName]] } {
    dict set iso_cells [$inst getName] $inst
  }
  if { [regexp {^u_iso([0-3])/g_(data|status|credit)\\?\[[0-9]+\\?\]\.u_clamp$} [$inst getName] -> slice group] } {
    dict lappend groups $slice/$group [list $inst [pin_point [slice_pin $inst]]]
  }
}

set report [open $level_dir/clamps.rpt w]
foreach slice {0 1 2 3} {
  set iso u_iso$slice
  foreach group {data status credit} {
    if { ![dict exists $groups $slice/$group] } {
      error "clamps: $iso has no $group clamps"
    }
  }

  # data and status registers and gates first, at the middle of their pins
  foreach group {data status} {
    lassign [mean_point [lmap item [dict get $groups $slice/$group] { lindex $item 1 }]] x y
    hold_at [find_one $iso/${group}_clamp_q*] $x $y
    hold_at [find_one $iso/u_${group}_clamp_gate] $x $y
  }

  # clamps whose pins lie farthest from a free site go first
  set clamps [concat [dict get $groups $slice/data] [dict get $groups $slice/status] [dict get $groups $slice/credit]]
  set ordered {}
  foreach item $clamps {
    lassign $item inst pin
    set room [expr { [reserved_width [$inst getMaster]] + $site_width }]
    lappend ordered [list [lindex [nearest_site {*}$pin $room] 0] $inst $pin]
  }
  foreach item [lsort -integer -decreasing -index 0 $ordered] {
    lassign $item reach inst pin
    hold_at $inst {*}$pin
  }

  # the in_credit register and gate beside their clamp
  lassign [centre [lindex [dict get $groups $slice/credit] 0 0]] x y
  hold_at [find_one $iso/credit_clamp_q*] $x $y
  hold_at [find_one $iso/u_credit_clamp_gate] $x $y

  # distances, clamp to slice pin and register to farthest clamp
  set line [format "clamps: u_slice%d," $slice]
  foreach group {data status credit} {
    set register [find_one $iso/${group}_clamp_q*]
    set to_pin 0
    set reach 0
    foreach item [dict get $groups $slice/$group] {
      lassign $item inst pin
      set to_pin [expr { max($to_pin, [distance [centre $inst] $pin]) }]
      set reach [expr { max($reach, [distance [centre $register] [centre $inst]]) }]
    }
    append line [format " %s clamps %.1f um from their pins, %.1f um from their register;" \
      $group [expr { double($to_pin) / $units }] [expr { double($reach) / $units }]]
  }
  set line [string trimright $line ";"]
  puts $line
  puts $report $line
}
close $report
