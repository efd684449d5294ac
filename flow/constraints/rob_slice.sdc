source /opt/signoff/sdc.tcl

if {![info exists ::sdc_mode]} {
  if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set ::sdc_mode $::env(SIGNOFF_MODE)
  } else {
    set ::sdc_mode func
  }
}
if {$::sdc_mode ni {func scan_shift mbist}} {
  error "rob_slice has no mode $::sdc_mode"
}

# core_clk
if {$::sdc_mode ne "scan_shift"} {
  create_clock -name core_clk -period 1111 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
}
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set core_period [get_property [get_clocks core_clk] period]

# test pins
if {$::sdc_mode eq "scan_shift"} {
  # the tester holds scan_en high for the whole pattern load
  set_case_analysis 1 [get_ports scan_en]
  # test_mode opens every clock gate, so each chain shifts on the free-running clock
  set_case_analysis 1 [get_ports test_mode]
} else {
  # scan_en stays low outside shift and only the functional inputs capture
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is a static strap, low in mission mode and during MBIST
  set_case_analysis 0 [get_ports test_mode]
}

# mbist
if {$::sdc_mode eq "mbist"} {
  set mbist_enable [get_pins -of_objects [get_cells {u_mbist/mbist_enable$*}] -filter "direction == output"]
  # the enable register maps to a flop with only QN, which is low while MBIST runs
  set mbist_level [expr {[get_property $mbist_enable lib_pin_name] eq "QN" ? 0 : 1}]
  # the slice controller owns every macro port for the whole March C- run
  set_case_analysis $mbist_level $mbist_enable
}

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# partition ports
set top_side [expr {0.6 * $core_period}]
set outside [at_mean_arrival core_clk]
set slice_inputs [get_ports {slice_rst_n in_valid in_op in_hdr[*] in_local[*] in_init_seq[*] out_credit mbist_run scan_in[*]}]
set slice_outputs [get_ports {in_credit out_valid out_hdr[*] init_done idle used_slots[*] drop_late[*] drop_dup[*] drop_full[*] drop_flush[*] mbist_done mbist_fail scan_out[*]}]
set_input_delay {*}$outside -max $top_side $slice_inputs
set_input_delay {*}$outside -min 0 $slice_inputs
set_output_delay {*}$outside -max $top_side $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the register files have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
