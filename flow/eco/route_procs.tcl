# ECO routing procedures, as the release's timing ECO stage has them inline

# wire shapes as {layers xl yl xh yh}, a via on both of its metal layers
proc wire_shapes { wire } {
  set shapes {}
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc overlaps { xl yl xh yh other_xl other_yl other_xh other_yh } {
  return [expr { $other_xl <= $xh && $other_xh >= $xl && $other_yl <= $yh && $other_yh >= $yl }]
}

# Signal nets with a wire on M1 to M3 over a changed cell are routed again,
# since the router keeps an old wire within its guides and does not clear a
# short over a new pin. Clock trunks and nets of more than 40 pins keep theirs.
proc nets_crossing { block cells skip } {
  set bin 5000
  set bins {}
  foreach inst $cells {
    set box [$inst getBBox]
    set cell_box [list [expr { [$box xMin] - 36 }] [expr { [$box yMin] - 36 }] \
      [expr { [$box xMax] + 36 }] [expr { [$box yMax] + 36 }]]
    lassign $cell_box xl yl xh yh
    for { set i [expr { $xl / $bin }] } { $i <= $xh / $bin } { incr i } {
      for { set j [expr { $yl / $bin }] } { $j <= $yh / $bin } { incr j } {
        dict lappend bins "$i $j" $cell_box
      }
    }
  }
  set crossing {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net isSpecial] || [dict exists $skip $name] || [$net getWire] == "NULL" } {
      continue
    }
    if { [$net getNonDefaultRule] != "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 40 } {
      continue
    }
    set hit 0
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape layers xl yl xh yh
      if { [lindex $layers 0] ni {M1 M2 M3} } {
        continue
      }
      for { set i [expr { $xl / $bin }] } { !$hit && $i <= $xh / $bin } { incr i } {
        for { set j [expr { $yl / $bin }] } { !$hit && $j <= $yh / $bin } { incr j } {
          if { ![dict exists $bins "$i $j"] } {
            continue
          }
          foreach box [dict get $bins "$i $j"] {
            if { [overlaps $xl $yl $xh $yh {*}$box] } {
              set hit 1
              break
            }
          }
        }
      }
      if { $hit } {
        break
      }
    }
    if { $hit } {
      dict set crossing $name $net
    }
  }
  return $crossing
}

# The router stops with DRT-1231 where a pin has no access point in a region
# that it takes up. The pin's own net, if it is a short signal net, and the
# changed nets with a wire within a gcell of the pin's cell are unrouted, and
# the router runs again, up to three more times.
proc release_pin { block rerouted name pin } {
  set inst [$block findInst [string map {\\ {}} $name]]
  if { $inst == "NULL" || [$inst findITerm $pin] == "NULL" } {
    error "eco: DRT-1231 names $name/$pin, which is not in the design"
  }
  set own [[$inst findITerm $pin] getNet]
  set reach [lindex [[$block getGCellGrid] getGridX] 1]
  set box [$inst getBBox]
  set area [list [expr { [$box xMin] - $reach }] [expr { [$box yMin] - $reach }] \
    [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]]
  set nets {}
  if { $own != "NULL" && [$own getWire] != "NULL" && ![$own isSpecial] && [$own getSigType] ni {CLOCK POWER GROUND} \
    && [llength [$own getITerms]] + [llength [$own getBTerms]] <= 4 } {
    dict set nets [$own getName] [$own getWire]
  }
  dict for {net_name net} $rerouted {
    set wire [$net getWire]
    if { $wire == "NULL" } {
      continue
    }
    foreach shape [wire_shapes $wire] {
      if { [overlaps {*}$area {*}[lrange $shape 1 end]] } {
        dict set nets $net_name $wire
        break
      }
    }
  }
  if { [dict size $nets] == 0 } {
    error "eco: $name/$pin has no access point and no changed or short net is routed near it"
  }
  puts "eco: DRT-1231 at $name/$pin, unrouting [dict size $nets] nets: [join [lsort [dict keys $nets]]]"
  dict for {net_name wire} $nets {
    odb::dbWire_destroy $wire
  }
}

proc route_eco { block rerouted report } {
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $report -verbose 1 } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    if { $attempt == 4 || ![regexp {Pin (\S+)/(\w+) does not have access point} $log -> name pin] } {
      error $message
    }
    release_pin $block $rerouted $name $pin
  }
}

proc marker_count { report } {
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}
