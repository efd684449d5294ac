set block [ord::get_db_block]

# Chains are cut from one serpentine walk over 10 um bands, so each chain stays local.
proc serpentine_order { flops } {
  set keyed {}
  foreach flop $flops {
    set box [$flop getBBox]
    set band [expr { int([$box yMin] / 10000) }]
    set x [$box xMin]
    if { $band % 2 } {
      set x [expr { -$x }]
    }
    lappend keyed [list $band $x $flop]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block chain_$name]
    $bterm connect $net
  }
  return $net
}

proc output_net { flop } {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_qn]
    $pin connect $net
  }
  return $net
}

proc tied_off { net } {
  if { $net == "NULL" } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc remove_if_unloaded { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  if { [llength [$net getBTerms]] == 0 } {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# scan_out ports are tied low in the netlist until they are stitched here; a
# port buffer stays at the pin and takes the chain as its input
proc drive_scan_out { block name net } {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if { $port_net == "NULL" } {
    $bterm connect $net
    return
  }
  set source [driver $port_net]
  set master [expr { $source == "NULL" ? "" : [[[$source getInst] getMaster] getName] }]
  if { [string match BUF* $master] } {
    set input [[$source getInst] findITerm A]
    set old [$input getNet]
    if { ![tied_off $old] } {
      error "$name is already driven by logic"
    }
    $input disconnect
    $input connect $net
  } elseif { [tied_off $port_net] } {
    set old $port_net
    $bterm disconnect
    $bterm connect $net
  } else {
    error "$name is already driven by logic"
  }
  if { $old != "NULL" } {
    remove_if_unloaded $old
  }
}

# the chain inputs had no load when the ports were buffered, so each gets its
# own buffer beside the pin
proc input_buffer { block name } {
  set bterm [$block findBTerm $name]
  set port_net [port_net $block $name]
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${base}_buffer]
  set chain_net [odb::dbNet_create $block ${base}_buffered]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $chain_net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 1000) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 1000) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $chain_net
}

proc stitch_chain { block flops in_port out_port } {
  set previous [input_buffer $block $in_port]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  drive_scan_out $block $out_port $previous
  return [llength $flops]
}

proc scan_flops { cells } {
  set flops {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}

proc pin_center { block name } {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the flop of the list nearest to a port pin, taken out of the list
proc take_nearest { block flops_name port } {
  upvar 1 $flops_name flops
  lassign [pin_center $block $port] x y
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    set box [$flop getBBox]
    set distance [expr { abs([$box xMin] - $x) + abs([$box yMin] - $y) }]
    if { $best < 0 || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $flop
}

# At the top, each chain starts and ends on the flops nearest its pins, so
# that the registers on the scan ports sit beside them.
proc stitch_group { block flops chains } {
  set ends {}
  if { $::env(DESIGN_NAME) == "rob_top" } {
    foreach chain $chains {
      set first [take_nearest $block flops scan_in\[$chain\]]
      set last [take_nearest $block flops scan_out\[$chain\]]
      dict set ends $chain [list $first $last]
    }
  }
  set order [serpentine_order $flops]
  set count [llength $chains]
  set start 0
  foreach chain $chains {
    set length [expr { [llength $order] / $count + ([lsearch $chains $chain] < [llength $order] % $count) }]
    set segment [lrange $order $start [expr { $start + $length - 1 }]]
    if { [dict exists $ends $chain] } {
      lassign [dict get $ends $chain] first last
      set segment [concat [list $first] $segment [list $last]]
    }
    set stitched [stitch_chain $block $segment scan_in\[$chain\] scan_out\[$chain\]]
    puts "chain $chain: $stitched flops"
    incr start $length
  }
}

# A slice chain starts on a top flop beside its scan_in pin, leaves the slice
# through its clamp, which the netlist already has, and ends on a top flop
# beside its scan_out pin. Both ports are then registered next to their pins,
# as every top port is, and the 400 um runs to and from slice 3 are timed flop
# to flop.
proc end_slice_chain { block port flop } {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set source [driver $port_net]
  if { $source == "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]] } {
    error "$port has no port buffer"
  }
  set input [[$source getInst] findITerm A]
  set chain_net [$input getNet]
  if { [tied_off $chain_net] } {
    error "$port does not reach its slice"
  }
  $input disconnect
  [$flop findITerm SI] connect $chain_net
  $input connect [output_net $flop]
}

# the port buffer and any that placement added lie between the pin and the slice
proc start_slice_chain { block port flop } {
  set net [[$block findBTerm $port] getNet]
  set target ""
  for { set step 0 } { $step < 8 && $target == "" } { incr step } {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { $master == "rob_slice" } {
        set target $iterm
      } elseif { [$iterm isInputSignal] && [string match BUF* $master] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { $target == "" && $next != "" } {
      set net $next
    }
  }
  if { $target == "" } {
    error "$port does not reach a slice"
  }
  $target disconnect
  [$flop findITerm SI] connect $net
  $target connect [output_net $flop]
}

if { $::env(DESIGN_NAME) == "rob_slice" } {
  stitch_group $block [scan_flops [all_registers -cells]] {0 1 2 3}
} else {
  set core_flops [scan_flops [all_registers -clock core_clk -cells]]
  for {set chain 0} {$chain < 16} {incr chain} {
    set first [take_nearest $block core_flops scan_in\[$chain\]]
    start_slice_chain $block scan_in\[$chain\] $first
    set port scan_out\[$chain\]
    set flop [take_nearest $block core_flops $port]
    end_slice_chain $block $port $flop
    puts "chain $chain: starts on [$first getName], ends on [$flop getName]"
  }
  stitch_group $block $core_flops {16 17 18}
  stitch_group $block [scan_flops [all_registers -clock apb_clk -cells]] {19}
}
