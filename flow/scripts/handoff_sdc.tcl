set ::clock_tree_built 1
set level_dir $::env(LEVEL_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(SIGNOFF_MODE)
set views $::env(HANDOFF)/$design

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $level_dir/final.odb

# The port budgets are placed against the register nearest the mean clock
# arrival, so the parasitics of every corner are read before the constraints.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $level_dir/final_$corner.spef
}

# the mode's constraints as signed off, without the flow's test pin settings
utl::teeStringBegin
read_sdc $::env(PROJECT_SDC)
set sdc_log [utl::teeStringEnd]
if { [regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $sdc_log line] } {
  error "constraints: $line"
}

set sdc $views/${design}_$mode.sdc
write_sdc -no_timestamp $sdc.part

# standalone check in a fresh timer
set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
if { $design == "rob_top" } {
  lappend libraries $::env(HANDOFF)/rob_slice/rob_slice_slow.lib
}
set ::env(HANDOFF_LIBERTY) $libraries
set ::env(HANDOFF_NETLIST) $views/$design.v
set ::env(HANDOFF_SDC) $sdc.part
set check [file dirname [info script]]/handoff_sdc_check.tcl
set failed [catch { exec sta -no_init -no_splash -exit $check 2>@1 } result]
puts $result
if { $failed || ![regexp -line {^clocks [1-9]} $result] || [regexp -line {^(Warning|Error)} $result] } {
  error "$design $mode: the written constraints do not stand alone"
}
file rename -force $sdc.part $sdc
