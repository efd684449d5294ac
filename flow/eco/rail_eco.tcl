set ::clock_tree_built 1
source [file dirname [info script]]/../scripts/load.tcl
source [file dirname [info script]]/route_procs.tcl
set frozen_dir $::env(FROZEN_DIR)
open_stage $frozen_dir/final.odb
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports scan_en]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $frozen_dir/final_$corner.spef
}

set db [ord::get_db]
set block [ord::get_db_block]
puts [format "eco: frozen top, setup %.1f ps, hold %.1f ps" \
  [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::worst_slack_cmd min] }]]

# names with brackets are stored escaped
proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst == "NULL" } {
    error "eco: no cell $name"
  }
  return $inst
}

proc find_iterm { name pin } {
  set iterm [[find_inst $name] findITerm $pin]
  if { $iterm == "NULL" } {
    error "eco: $name has no pin $pin"
  }
  return $iterm
}

proc pin_net { name pin } {
  set net [[find_iterm $name $pin] getNet]
  if { $net == "NULL" } {
    error "eco: $name/$pin is not connected"
  }
  return $net
}

proc existing_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc named_net { name } {
  set net [existing_net $name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Every net whose pins change is routed again, and every new cell is placed.
set touched {}
set added {}
proc touch { net } {
  dict set ::touched [$net getName] $net
}
proc add_cell { name master } {
  set library_cell [$::db findMaster $master]
  if { $library_cell == "NULL" } {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $library_cell $name]
  lappend ::added $inst
  return $inst
}
proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if { $old != "NULL" } {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# cells whose outputs drive nothing, so that the edits can be seen to leave none
proc unloaded_cells { block } {
  set cells {}
  foreach inst [$block getInsts] {
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] != "OUTPUT" || [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        incr loaded
      }
    }
    if { $outputs > 0 && $loaded == 0 } {
      dict set cells [$inst getName] 1
    }
  }
  return $cells
}

remove_fillers
set unloaded_before [unloaded_cells $block]
global_route -start_incremental

# new registers
# RAIL_FAULT, the fault delayed one and two cycles, and the copies that LOST
# is summed from go on the chain of the sequencer, after its rail request
# flop. Their count is even, so the chain's inversion count stays.
set new_flops [list {u_power/rail_fault$_SDFFE_PP0P_} {u_power/fault_seen$_SDFF_PP0_} \
  {u_power/fault_counted$_SDFF_PP0_}]
for { set bit 0 } { $bit < 11 } { incr bit } {
  lappend new_flops "u_power/used_total_q\\\[$bit\\\]\$_DFF_P_"
}
for { set bit 0 } { $bit < 6 } { incr bit } {
  lappend new_flops "u_power/dropped_q\\\[$bit\\\]\$_DFF_P_"
}
if { [llength $new_flops] % 2 != 0 } {
  error "eco: an odd number of new flops would invert the rest of the chain"
}
set scan_enable [[[find_inst {u_power/lost_valid$_SDFF_PP0_}] findITerm SE] getNet]
set chain_sink [find_iterm {u_mbist/table_write$_SDFF_PP0_} SI]
set chain_net [$chain_sink getNet]
foreach name $new_flops {
  set flop [add_cell $name SDFHx1_ASAP7_75t_R]
  connect $flop SE $scan_enable
  connect $flop SI $chain_net
  regsub {\$_.*$} [string map {\\ {} [ _ ] {}} $name] {_n} net_name
  set chain_net [named_net $net_name]
  connect $flop QN $chain_net
}
connect [find_inst {u_mbist/table_write$_SDFF_PP0_}] SI $chain_net
puts "eco: [llength $new_flops] flops added to the chain before u_mbist/table_write"

# merge queues
# Synthesis built one term, !(reset | slice_reset), for the queues and the
# output credits, and buffered it three ways. The buffers now take the core
# reset alone, inverted, and the three credit gates on them move to the term.
set reset_term [pin_net u_merge/_18904_ Y]
set core_reset_net [pin_net u_merge/_18904_ A]
set queue_keep [named_net u_merge/eco_queue_keep]
set inverter [add_cell u_merge/eco_queue_reset INVx2_ASAP7_75t_R]
connect $inverter A $core_reset_net
connect $inverter Y $queue_keep
foreach buffer {u_merge/place3626 u_merge/place3627 u_merge/place3628} {
  if { [pin_net $buffer A] != $reset_term } {
    error "eco: $buffer does not buffer the merge's reset term"
  }
  connect [find_inst $buffer] A $queue_keep
}
foreach gate {u_merge/_18918_ u_merge/_18909_ u_merge/_18915_} {
  connect [find_inst $gate] A $reset_term
}
# this read pointer bit took the slice reset on a pin of its own
connect [find_inst u_merge/_22660_] C [pin_net u_merge/_22660_ B]

# rail protection logic
source $::env(ECO_STITCH)
set new_nets {}
foreach entry $eco_outputs {
  lassign [lindex $entry 1] port kind first
  if { $kind == "net" } {
    dict set new_nets $first 1
  }
}
set bit_nets {}
foreach entry $eco_inputs {
  lassign $entry bit target
  lassign $target port kind first second
  switch $kind {
    pin { set net [pin_net $first $second] }
    net {
      set net [existing_net $first]
      if { $net == "NULL" } {
        if { ![dict exists $new_nets $first] } {
          error "eco: input $port reads $first, which is not in the design"
        }
        set net [named_net $first]
      }
    }
    default { error "eco: input $port cannot be read from $kind" }
  }
  dict set bit_nets $bit $net
}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [add_cell $name $master]
  foreach {pin bit} $pins {
    if { ![dict exists $bit_nets $bit] } {
      dict set bit_nets $bit [named_net $bit]
    }
    connect $inst $pin [dict get $bit_nets $bit]
  }
}
foreach entry $eco_outputs {
  lassign $entry bit target
  lassign $target port kind first second
  set net [dict get $bit_nets $bit]
  switch $kind {
    pin { connect [find_inst $first] $second $net }
    net {
      if { [$net getName] != $first } {
        error "eco: output $port drives [$net getName], not $first"
      }
    }
    loads {
      set count 0
      set loads [existing_net $first]
      if { $loads == "NULL" } {
        error "eco: no net $first"
      }
      foreach iterm [$loads getITerms] {
        if { [string first $second [[$iterm getInst] getName]] == 0 && [lsearch -exact $added [$iterm getInst]] < 0 } {
          connect [$iterm getInst] [[$iterm getMTerm] getName] $net
          incr count
        }
      }
      if { $count == 0 } {
        error "eco: $first has no load under $second"
      }
    }
  }
}
puts "eco: [llength $added] cells added, [dict size $touched] nets changed"
set unloaded {}
foreach name [dict keys [unloaded_cells $block]] {
  if { ![dict exists $unloaded_before $name] } {
    lappend unloaded $name
  }
}
if { [llength $unloaded] > 0 } {
  error "eco: the edits leave [llength $unloaded] cells driving nothing: [join $unloaded]"
}

# Placement
# Each new cell starts at the mean of the cells that it connects, the new
# ones counted from the second pass on, and is legalized with every other
# cell locked.
set locations {}
for { set pass 0 } { $pass < 4 } { incr pass } {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getITerms]] > 40 } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if { $neighbour == $inst } {
          continue
        }
        if { [lsearch -exact $added $neighbour] >= 0 } {
          if { ![dict exists $locations [$neighbour getName]] } {
            continue
          }
          lassign [dict get $locations [$neighbour getName]] x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if { $count > 0 } {
      dict set locations [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  if { ![dict exists $locations [$inst getName]] } {
    error "eco: no connected cell to place [$inst getName] by"
  }
  $inst setLocation {*}[dict get $locations [$inst getName]]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Each new flop takes the clock leaf of the nearest flop of the sequencer, so
# that no one leaf takes all twenty.
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { [string first u_power/ [$inst getName]] != 0 || $clock_pin == "NULL" || [$clock_pin getNet] == "NULL" \
    || [lsearch -exact $added $inst] >= 0 || ![string match clknet_leaf_*_core_clk [[$clock_pin getNet] getName]] } {
    continue
  }
  lappend leaves [list {*}[$inst getLocation] [$clock_pin getNet]]
}
foreach name $new_flops {
  set flop [find_inst $name]
  lassign [$flop getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $net]
    }
  }
  connect $flop CLK [lindex $best 1]
  puts "eco: $name on [[lindex $best 1] getName]"
}
global_connect

set moved 0
set units [$block getDbUnitsPerMicron]
foreach inst $added {
  lassign [dict get $locations [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr { max($moved, abs($placed_x - $x) + abs($placed_y - $y)) }]
}
puts [format "eco: new cells legalized within %.1f um of their start" [expr { double($moved) / $units }]]

# Routing
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      touch $net
    }
  }
}
set rerouted $touched
set crossing [nets_crossing $block $added $rerouted]
puts "eco: [dict size $crossing] nets cross a new cell on M1 to M3 and are routed again"
set rerouted [dict merge $rerouted $crossing]
dict for {name net} $rerouted {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: unrouting [dict size $rerouted] nets"
global_route -end_incremental

set rules {}
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    dict set rules [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
source [file dirname [info script]]/../scripts/gate_keepout.tcl
add_gate_keepouts
route_eco $block $rerouted $level_dir/eco_drc.rpt
set markers [marker_count $level_dir/eco_drc.rpt]
if { $markers > 0 } {
  puts "eco: $markers router violations, routing again"
  file copy -force $level_dir/eco_drc.rpt $level_dir/eco_drc_first.rpt
  route_eco $block $rerouted $level_dir/eco_drc.rpt
  set markers [marker_count $level_dir/eco_drc.rpt]
}
remove_gate_keepouts
dict for {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
if { ![design_is_routed] } {
  error "the ECO left nets unrouted"
}
if { $markers > 0 } {
  error "the ECO route ended with $markers router violations, see $level_dir/eco_drc.rpt"
}
global_connect
save_stage routed

# The parasitics are extracted after the database is written, because
# extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level_dir/routed.spef
file delete $design.totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $level_dir/routed.spef
}
report_stage routed
