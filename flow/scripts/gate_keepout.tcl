# The kit's deck wants 23 nm corner to corner between V1 cuts on neighbouring
# M2 tracks (V1.S.2), and the technology LEF gives the router 18 nm. Two cuts
# of the CLK pin of every ICG*DC gate are drawn off the 18 nm grid of tracks
# and half-tracks, each with an M1 stub of the pin on the next track, where an
# access via lands 4 or 10 nm off the cut's column. While the router runs,
# each such via place holds a V1 obstruction, which keeps vias off the stub.

# via places on one master's CLK stubs, as cut boxes in the master's frame
proc gate_keepout_boxes { master } {
  set pitch [ord::microns_to_dbu 0.036]
  set grid [expr { $pitch / 2 }]
  set half [expr { $pitch / 4 }]
  set reach [expr { sqrt(pow([ord::microns_to_dbu 0.023], 2) - pow($pitch - 2 * $half, 2)) }]
  set metal {}
  set cuts {}
  foreach mpin [[$master findMTerm CLK] getMPins] {
    foreach box [$mpin getGeometry] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      switch [[$box getTechLayer] getName] {
        M1 { lappend metal $shape }
        V1 { lappend cuts $shape }
      }
    }
  }

  # sites are 54 nm wide, so in the cell's frame every track and half-track
  # lies on an 18 nm grid offset by 9 nm
  set boxes {}
  foreach cut $cuts {
    lassign $cut x1 y1 x2 y2
    foreach y [list [expr { ($y1 + $y2) / 2 - $pitch }] [expr { ($y1 + $y2) / 2 + $pitch }]] {
      foreach shape $metal {
        lassign $shape mx1 my1 mx2 my2
        if { $y < $my1 || $y > $my2 } {
          continue
        }
        for { set x [expr { $half + $grid * int(ceil(double($mx1 - $half) / $grid)) }] } { $x <= $mx2 } { incr x $grid } {
          set gap [expr { max($x - $half - $x2, $x1 - $x - $half) }]
          if { $gap > 0 && $gap < $reach } {
            lappend boxes [list [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]]
          }
        }
      }
    }
  }
  return [lsort -unique $boxes]
}

proc add_gate_keepouts {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer V1]
  set boxes {}
  set ::gate_keepouts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { ![string match ICG*DC_* $name] } {
      continue
    }
    if { ![dict exists $boxes $name] } {
      dict set boxes $name [gate_keepout_boxes $master]
    }
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set origin [$inst getBBox]
    foreach shape [dict get $boxes $name] {
      lassign $shape x1 y1 x2 y2
      if { $orient in {MY R180} } {
        lassign [list [expr { $width - $x2 }] [expr { $width - $x1 }]] x1 x2
      }
      if { $orient in {MX R180} } {
        lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2
      }
      lappend ::gate_keepouts [odb::dbObstruction_create $block $layer [expr { [$origin xMin] + $x1 }] [expr { [$origin yMin] + $y1 }] \
        [expr { [$origin xMin] + $x2 }] [expr { [$origin yMin] + $y2 }]]
    }
  }
  puts "gate keepouts: [llength $::gate_keepouts] V1 obstructions"
}

proc remove_gate_keepouts {} {
  foreach obstruction $::gate_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set ::gate_keepouts {}
}
