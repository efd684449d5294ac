set vddr [$block findNet VDDR]
if { $vddr == "NULL" } {
  set vddr [odb::dbNet_create $block VDDR]
}
$vddr setSpecial
$vddr setSigType POWER

# the first rule that matches a pin wins, so the slices' switched rail comes first
add_global_connection -net VDDR -inst_pattern {u_slice[0-3]} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDR

# always-on grid: cell rails, the stock M5/M6 straps and a mesh up to M9
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7 -nets {VDD VSS}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the stock via arrays between these layers break the cut spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# switched mesh over the slice row: each slice's halo reaches the middle of
# its channels, so the four grids join into one VDDR mesh
set half_channel [expr { $::env(CHANNEL_WIDTH) / 2 }]
define_pdn_grid -name slice_row -macro -instances {u_slice0 u_slice1 u_slice2 u_slice3} \
  -voltage_domains CORE -halo [list $half_channel 0 $half_channel 0] -grid_over_boundary
add_pdn_stripe -grid slice_row -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7 -nets {VDDR VSS}
add_pdn_stripe -grid slice_row -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7 -nets {VDDR VSS}
# VSS leads here, so that its M9 straps line up with the always-on grid's VSS straps
add_pdn_stripe -grid slice_row -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7 -nets {VSS VDDR}
add_pdn_connect -grid slice_row -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid slice_row -layers {M7 M8}
add_pdn_connect -grid slice_row -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories: supply lines on M4 meet the M5 straps
define_pdn_grid -name memories -macro -cells {fakeram7_2048x39 fakeregfile_32x46} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# Each slice's grid stops short of its own edge, so its M8 straps are carried
# across the channels to make one switched mesh over the row.
foreach name {VDDR VSS} {
  set ends {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M8" } {
        continue
      }
      foreach slice {0 1 2 3} {
        set outline [[$block findInst u_slice$slice] getBBox]
        if { [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] } {
          set key "$slice [$box yMin] [$box yMax]"
          set west [$box xMin]
          set east [$box xMax]
          if { [dict exists $ends $key] } {
            set west [expr { min($west, [lindex [dict get $ends $key] 0]) }]
            set east [expr { max($east, [lindex [dict get $ends $key] 1]) }]
          }
          dict set ends $key [list $west $east $wire [$box getTechLayer]]
        }
      }
    }
  }
  dict for {key strap} $ends {
    lassign $key slice y_min y_max
    set next "[expr { $slice + 1 }] $y_min $y_max"
    if { [dict exists $ends $next] } {
      lassign $strap - x_max wire layer
      set x_next [lindex [dict get $ends $next] 0]
      odb::dbSBox_create $wire $layer $x_max $y_min $x_next $y_max STRIPE
    }
  }
}

# The row's VSS straps on M9 stop short of the strips' VSS straps in the same
# columns; joining them makes one ground.
set columns {}
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if { ![$box isVia] && [[$box getTechLayer] getName] == "M9" } {
      dict lappend columns "[$box xMin] [$box xMax]" [list [$box yMin] [$box yMax] $wire [$box getTechLayer]]
    }
  }
}
dict for {column segments} $columns {
  lassign $column x_min x_max
  set segments [lsort -integer -index 0 $segments]
  for {set k 1} {$k < [llength $segments]} {incr k} {
    lassign [lindex $segments [expr { $k - 1 }]] - below_top wire layer
    set above_bottom [lindex [lindex $segments $k] 0]
    if { $above_bottom > $below_top && $above_bottom - $below_top < [um 20] } {
      odb::dbSBox_create $wire $layer $x_min $below_top $x_max $above_bottom STRIPE
    }
  }
}
