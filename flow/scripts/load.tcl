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

  read_sdc $::env(SDC_FILE)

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
  report_design_area >> $report
  puts "stage $name: wns [format %.1f [sta::worst_slack_cmd max]] tns [format %.1f [sta::total_negative_slack_cmd max]]"
}
