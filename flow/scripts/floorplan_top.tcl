source [file dirname [info script]]/load.tcl
open_stage $level_dir/synth.v
read_upf -file $::env(UPF_FILE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

proc um { value } {
  return [expr { round($value * [[ord::get_db_block] getDefUnits]) }]
}

# outline from the slice, the channels and the bump rows
set slice_master [$db findMaster rob_slice]
set slice_width [expr { double([$slice_master getWidth]) / $dbu }]
set slice_height [expr { double([$slice_master getHeight]) / $dbu }]
set channel $::env(CHANNEL_WIDTH)
set pitch $::env(BUMP_PITCH)
set footprint 8.0
set west_width 38.88
set east_width 10.8

# the lowest bump row sits 25 um under the slice row, so three rows cross the
# slices and one row lies over each strip
set row_y 34.56
set bump_y0 [expr { $row_y - $pitch / 2.0 }]
set row_x $west_width
set row_top [expr { $row_y + $slice_height }]
set row_east [expr { $row_x + 4 * $slice_width + 3 * $channel }]
set die_height [expr { 2.16 * ceil(($bump_y0 + 4 * $pitch + $footprint) / 2.16) }]
set die_width [expr { 0.432 * ceil(($row_east + $east_width) / 0.432) }]
if { $bump_y0 + 3 * $pitch + $footprint > $row_top } {
  error "the third bump row does not fit over the slices"
}
set margin 1.08
puts [format "outline: die %.2f x %.2f um, slice row %.2f to %.2f x %.2f to %.2f" \
  $die_width $die_height $row_x $row_east $row_y $row_top]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
source $::env(MAKE_TRACKS)

# The slice domain holds hard blocks only, so the floorplan makes it an empty
# placement group, on which the global placer diverges. The group and its
# region are removed and the domain itself is kept.
foreach group [$block getGroups] {
  if { [$group getType] == "POWER_DOMAIN" && [llength [$group getInsts]] == 0 } {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if { $region != "NULL" } {
      odb::dbRegion_destroy $region
    }
  }
}

proc place_at { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-34s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orient \
    [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 }] \
    [expr { [$box xMax] / 1000.0 }] [expr { [$box yMax] / 1000.0 }]]
}

# slices west to east
foreach slice {0 1 2 3} {
  set x [expr { $row_x + $slice * ($slice_width + $channel) }]
  place_at [$block findInst u_slice$slice] $x $row_y R0
}

# peer table in the west region, pins facing east, read data at the south end
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_2048x39" } {
    place_at $inst [expr { $margin + 1.296 }] [expr { $margin + 1.08 }] MY
  }
}

# bypass buffers in the north strip, west of the merge, pins facing east
set bypass {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeregfile_32x46" } {
    lappend bypass $inst
  }
}
set x [expr { $row_x + 1.5 * $slice_width + $channel + 8.64 }]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $bypass] {
  place_at $inst $x [expr { $row_top + 4.32 }] MY
  set x [expr { $x + 6.08 + 12.96 }]
}

# pins
set arrival {}
set release {}
set west {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { [string match arr_* $name] } {
    lappend arrival $name
  } elseif { [string match rel* $name] } {
    lappend release $name
  } else {
    lappend west $name
  }
}
set centre [expr { $die_width / 2 }]
set_io_pin_constraint -pin_names $arrival -region bottom:24-80
set_io_pin_constraint -pin_names $release -region top:[expr { $centre - 45 }]-[expr { $centre + 45 }]
set_io_pin_constraint -pin_names $west -region left:[expr { $die_height - 46 }]-[expr { $die_height - 2 }]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# The channels hold wires only: without rows there, the switched mesh can
# cover them without leaving cell rails that no always-on strap reaches.
set channels {}
foreach slice {0 1 2} {
  set west_box [[$block findInst u_slice$slice] getBBox]
  set east_box [[$block findInst u_slice[expr { $slice + 1 }]] getBBox]
  lappend channels [list [$west_box xMax] [$east_box xMin]]
}
# The switched mesh's halo, half a channel, also lies west of slice 0 and
# east of slice 3, where the always-on straps stop. Cells there drew their
# current along the M1 rails from the halo's edge: a wire buffer west of
# slice 0 gave the top's worst VSS drop (2.09%), so those rows go as well.
set half_channel [um [expr { $channel / 2 }]]
set first_box [[$block findInst u_slice0] getBBox]
set last_box [[$block findInst u_slice3] getBBox]
lappend channels [list [expr { [$first_box xMin] - $half_channel }] [$first_box xMin]]
lappend channels [list [$last_box xMax] [expr { [$last_box xMax] + $half_channel }]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [um $row_y] || [$box yMin] >= [um $row_top] } {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach channel $channels {
    set kept {}
    foreach span $spans {
      lassign $span low high
      lassign $channel cut_low cut_high
      if { $cut_high <= $low || $cut_low >= $high } {
        lappend kept $span
        continue
      }
      if { $cut_low > $low } {
        lappend kept [list $low $cut_low]
      }
      if { $cut_high < $high } {
        lappend kept [list $cut_high $high]
      }
    }
    set spans $kept
  }
  odb::dbRow_destroy $row
  set part 0
  foreach span $spans {
    lassign $span low high
    set low [expr { $site_width * int(ceil(double($low) / $site_width)) }]
    set sites [expr { ($high - $low) / $site_width }]
    if { $sites > 0 } {
      odb::dbRow_create $block ${name}_$part $site $low [$box yMin] $orient HORIZONTAL $sites $site_width
      incr part
    }
  }
}

# keep-outs and taps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

source [file dirname [info script]]/pdn_top.tcl

# outline and top straps for the bump map
proc box_list { box } {
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr { [$box xMin] / 1000.0 }] \
    [expr { [$box yMin] / 1000.0 }] [expr { [$box xMax] / 1000.0 }] [expr { [$box yMax] / 1000.0 }]]
}
set slices {}
foreach slice {0 1 2 3} {
  lappend slices "\"u_slice$slice\": [box_list [[$block findInst u_slice$slice] getBBox]]"
}
set straps {}
foreach name {VDD VDDR VSS} {
  set boxes {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M9" } {
        continue
      }
      lappend boxes [box_list $box]
    }
  }
  lappend straps "\"$name\": \[[join $boxes {, }]\]"
}
set outline [open $level_dir/outline.json w]
puts $outline "{"
puts $outline "  \"die\": \[0, 0, $die_width, $die_height\],"
puts $outline "  \"bump_origin\": \[[expr { $pitch / 2.0 }], $bump_y0\],"
puts $outline "  \"bump_layer\": \"M9\","
puts $outline "  \"slice_row\": \[$row_x, $row_y, $row_east, $row_top\],"
puts $outline "  \"slices\": {[join $slices {, }]},"
puts $outline "  \"straps\": {[join $straps {, }]}"
puts $outline "}"
close $outline

report_design_area
save_stage floorplan
