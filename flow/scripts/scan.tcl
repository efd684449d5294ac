source [file dirname [info script]]/load.tcl
open_stage $level_dir/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# flops left off the chains: the tap's own registers run on tck
set excluded {}
if { [llength [get_clocks -quiet tck]] } {
  foreach cell [all_registers -clock tck -cells] {
    dict set excluded [get_full_name $cell] 1
  }
}

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# mux-D swap: each DFFHQN becomes the SDFH of its drive and threshold
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    continue
  }
  if { [dict exists $excluded [$inst getName]] } {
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
puts "scan: $swapped flops swapped, [dict size $excluded] left off the chains"

global_connect
save_stage scan
