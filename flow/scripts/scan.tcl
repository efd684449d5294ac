source [file dirname [info script]]/load.tcl
open_stage $level_dir/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# only the chain clocks' flops are swapped: the tap's own registers on tck and
# the synchronizers (asynchronous reset, no scan twin) stay off the chains
set chained {}
foreach clock {core_clk apb_clk} {
  if { [llength [get_clocks -quiet $clock]] } {
    foreach cell [all_registers -clock $clock -cells] {
      dict set chained [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
}

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# mux-D swap: each DFFHQN becomes the SDFH of its drive and threshold
set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    continue
  }
  if { ![dict exists $chained [$inst getName]] } {
    incr excluded
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if { $scan_master == "NULL" } {
    error "no scan twin for $master_name"
  }
  # SDFH has two more pins than DFFHQN, so the instance is rebuilt under its own name
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, $excluded left off the chains"

global_connect
save_stage scan
