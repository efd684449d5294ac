source [file dirname [info script]]/load.tcl
open_stage $level_dir/placed.odb

set block [ord::get_db_block]
set db [ord::get_db]

# Every memory clock pin is driven by its wrapper's clock gate, and the tree
# builder would put those gates on a macro tree of their own, clocked about
# 120 ps ahead of the registers, which starves the gate enables. The gates are
# taken off the clock here and hung on the nearest register leaf once the
# tree is built. An ICGx1 gives the memory pin a 280 ps slew, so each gate is
# also sized up.
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [$master getName] == "rob_slice" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "CLOCK" || [$iterm getNet] == "NULL" } {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]] } {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    regexp {_ASAP7_75t_(\w+)$} [[$gate getMaster] getName] -> flavour
    $gate swapMaster [$db findMaster ICGx8DC_ASAP7_75t_$flavour]
    set clock_pin [$gate findITerm CLK]
    lappend gates [list $clock_pin [$clock_pin getNet]]
    $clock_pin disconnect
  }
}
puts "cts: [llength $gates] memory clock gates held off the tree"

# The slices carry their own tree, about 300 ps at the slow corner. As plain
# sinks they were balanced at their pins, so that their registers were
# clocked that much after the top's and top-to-slice paths took about a
# thousand hold buffers. They get a branch of their own once the top's tree
# is built.
set slice_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rob_slice" } {
    set iterm [$inst findITerm core_clk]
    lappend slice_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $slice_pins] slice clock pins held off the tree"

# tree
repair_clock_inverters
set cts_args {-buf_list BUFx12_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets}
if { [llength $slice_pins] > 0 } {
  # The top's registers lie in strips around the slice row. Built as one
  # tree, the tree builder put its branch points inside the slice row, where
  # the top has no rows, so they were legalized to the ends of the channels,
  # and the west branch ran three 144 um hops along the channel between
  # slices 0 and 1; after routing, the west column's registers were clocked
  # on average 230 ps after the north strip's, and the arrival registers
  # 68 ps after the mean. Each region gets a tree of its own (region_clock.tcl), fed from
  # a root buffer at the core_clk port by a trunk inside the strips, and the
  # regions' trees are balanced at their taps once built.
  source [file dirname [info script]]/region_clock.tcl
  clock_tree_synthesis {*}$cts_args \
    -clk_nets [concat $region_tap_nets [lmap port {apb_clk tck} { [[$block findBTerm $port] getNet] getName }]]
} else {
  clock_tree_synthesis {*}$cts_args
}

# memory gates onto the register tree
proc tree_root { net } {
  while { [set driver [$net getFirstOutput]] != "NULL" } {
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      break
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return $net
}
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { [$net getSigType] != "CLOCK" || $driver == "NULL" \
    || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      lappend leaves [list $net [$driver getInst] [tree_root $net]]
      break
    }
  }
}
foreach pair $gates {
  lassign $pair clock_pin root
  set box [[$clock_pin getInst] getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net buffer leaf_root
    if { $leaf_root != $root } {
      continue
    }
    set leaf_box [$buffer getBBox]
    set distance [expr { abs([$leaf_box xMin] + [$leaf_box xMax] - [$box xMin] - [$box xMax]) \
      + abs([$leaf_box yMin] + [$leaf_box yMax] - [$box yMin] - [$box yMax]) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "no register leaf of [$root getName] for [[$clock_pin getInst] getName]"
  }
  $clock_pin connect $best
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# regions' balance and slice branch
if { [llength $slice_pins] > 0 } {
  balance_regions
  source [file dirname [info script]]/slice_clock.tcl
}

detailed_placement
report_clock_skew -digits 1 > $level_dir/cts_skew.rpt
report_clock_latency -digits 1 >> $level_dir/cts_skew.rpt
report_stage tree

# Port budgets follow the tree, so the constraints are read again with the
# tree in place before any repair.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement

# repair at both corners
set setup_margin 10
set hold_margin 12
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
