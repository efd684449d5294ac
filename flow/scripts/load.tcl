set level_dir $::env(LEVEL_DIR)
set design $::env(DESIGN_NAME)

proc open_stage { input } {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl

  if { [file extension $input] == ".v" } {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_verilog $input
    link_design $::env(DESIGN_NAME)
  } else {
    read_db $input
  }

  # a constraint that names nothing is an error here, not a warning
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set sdc_log [utl::teeStringEnd]
  if { [regexp -line {^\[WARNING STA-[0-9]+\].*not found.*$} $sdc_log line] } {
    error "constraints: $line"
  }

  # Scan enable and test_mode are held by case analysis in every mode, which
  # hides their fanout from repair (test_mode reached 2.1 ns of slew at the
  # top's clock gates). The flow leaves both free, so that they get buffer
  # trees and the shift paths get hold repair, and gives them the nine cycles
  # of one 10 ns shift clock to settle.
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  set_input_delay -clock core_clk 0 $test_pins
  set_multicycle_path -setup 9 -from $test_pins
  set_multicycle_path -hold 8 -from $test_pins

  # Both change only while the shift clock is stopped, so their hold checks
  # are not real ones. The top's core clock reaches its registers about 650 ps
  # after the port, and hold repair met that with chains of 20 buffers, which
  # then missed the 1 ns bound into the apb_clk registers. The slice, whose
  # registers see about 200 ps, keeps the few buffers that its repair added.
  if { $::env(DESIGN_NAME) == "rob_top" } {
    set_false_path -hold -from $test_pins
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  # the platform's clock wire estimate is M3-like; clock trunks are routed on M5
  set_wire_rc -clock -layer M5

  # scan flops are placed by the swap, and no new flop may be a plain one
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQNx* DFFHQx4* DFFLQx4*}
}

proc save_stage { name } {
  write_db $::level_dir/$name.odb
}

proc report_stage { name } {
  set report $::level_dir/$name.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report

  # cell count, area and threshold mix, taps left out
  set count 0
  set area 0.0
  set flavours {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour] && ![string match TAPCELL* [$master getName]] } {
      incr count
      dict incr flavours $flavour
      set area [expr { $area + [$master getWidth] * [$master getHeight] / 1e6 }]
    }
  }
  set mix {}
  dict for {flavour number} $flavours {
    lappend mix [format "%s %.1f%%" $flavour [expr { 100.0 * $number / max($count, 1) }]]
  }
  set channel [open $report a]
  puts $channel [format "cells %d, area %.1f um2, %s" $count $area [join $mix {, }]]
  close $channel
  puts "stage $name: setup [format %.1f [expr { 1e12 * [sta::worst_slack_cmd max] }]] ps, tns [format %.1f [expr { 1e12 * [sta::total_negative_slack_cmd max] }]] ps, hold [format %.1f [expr { 1e12 * [sta::worst_slack_cmd min] }]] ps, cells $count, area [format %.1f $area] um2, [join $mix {, }]"
}

proc check_stage_rules { nets } {
  set report $::level_dir/check_setup.rpt
  check_setup -verbose -no_clock -multiple_clock > $report
  if { [file size $report] > 0 } {
    error "timing setup is incomplete, see $report"
  }

  # check_setup also lists pins from unclocked inputs that a set_max_delay
  # bounds, so an endpoint counts as unconstrained only when it has no slack
  check_setup -verbose -unconstrained_endpoints > $report.endpoints
  set unconstrained {}
  set channel [open $report.endpoints]
  foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if { $name == "" || [string match Warning* $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    set slack [expr { $pin == "" ? "INF" : [get_property $pin slack_max] }]
    if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
      lappend unconstrained $name
    }
  }
  close $channel
  if { [llength $unconstrained] > 0 } {
    error "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
  }

  # the top has no supply pins, since signoff feeds it at its bumps
  foreach net $nets {
    set feed {}
    if { [llength [[[ord::get_db_block] findNet $net] getBTerms]] == 0 } {
      set feed -dont_require_terminals
    }
    check_power_grid -net $net -error_file $::level_dir/grid_$net.rpt {*}$feed
  }
}
