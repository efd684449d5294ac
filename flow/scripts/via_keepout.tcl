# The kit deck keeps V1 cuts with M2 end caps 23 nm apart corner to corner
# (V1.S.2), and the technology LEF gives the router only 18 nm. An access via
# on a pin's M1 can then land one M2 track above or below a V1 drawn inside the
# cell and a few nm off its column, as on the CLK pin stubs of the ICG*DC gates
# (18.4 nm at 4 nm off). Each cell cut that a pin's M1 reaches in such a place
# gets a V1 obstruction 5 nm wider on every side while the router runs, so that
# 18 nm from the obstruction is at least 23 nm from the cut. The obstructions
# are taken out again before the database is written.

# cuts of one master that a via on an adjacent M2 track can reach diagonally
proc risky_cuts { master layer } {
  set pitch [ord::microns_to_dbu 0.036]
  set cut [ord::microns_to_dbu 0.018]
  set reach [expr { $cut + sqrt(pow([ord::microns_to_dbu 0.023], 2) - pow($pitch - $cut, 2)) }]
  set pins {}
  set cuts {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if { [$box getTechLayer] == $layer } {
          lappend cuts $shape
        } elseif { [[$box getTechLayer] getName] == "M1" && [$mterm getSigType] in {SIGNAL CLOCK} } {
          lappend pins $shape
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if { [$box getTechLayer] == $layer } {
      lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set risky {}
  foreach shape $cuts {
    lassign $shape x1 y1 x2 y2
    set x [expr { ($x1 + $x2) / 2.0 }]
    set y [expr { ($y1 + $y2) / 2.0 }]
    foreach pin $pins {
      lassign $pin px1 py1 px2 py2
      set row [expr { ($py1 <= $y - $pitch && $y - $pitch <= $py2) || ($py1 <= $y + $pitch && $y + $pitch <= $py2) }]
      set left [expr { $px1 < $x - $cut && $px2 > $x - $reach }]
      set right [expr { $px2 > $x + $cut && $px1 < $x + $reach }]
      if { $row && ($left || $right) } {
        lappend risky $shape
        break
      }
    }
  }
  return $risky
}

proc add_via_keepouts {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer V1]
  set margin [ord::microns_to_dbu 0.005]
  set masters {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { ![dict exists $masters $name] } {
      dict set masters $name [risky_cuts $master $layer]
    }

    # placed cut, widened
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    foreach shape [dict get $masters $name] {
      lassign $shape x1 y1 x2 y2
      if { $orient in {MY R180} } {
        lassign [list [expr { $width - $x2 }] [expr { $width - $x1 }]] x1 x2
      }
      if { $orient in {MX R180} } {
        lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2
      }
      odb::dbObstruction_create $block $layer \
        [expr { $x + $x1 - $margin }] [expr { $y + $y1 - $margin }] \
        [expr { $x + $x2 + $margin }] [expr { $y + $y2 + $margin }]
      incr count
    }
  }
  puts "via keepouts: $count V1 obstructions"
}

proc remove_via_keepouts {} {
  set layer [[ord::get_db_tech] findLayer V1]
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if { [[$obstruction getBBox] getTechLayer] == $layer } {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
