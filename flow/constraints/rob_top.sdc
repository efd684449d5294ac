source /opt/signoff/sdc.tcl

if {![info exists ::sdc_mode]} {
  if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set ::sdc_mode $::env(SIGNOFF_MODE)
  } else {
    set ::sdc_mode func
  }
}
if {$::sdc_mode ni {func slices_off scan_shift mbist}} {
  error "rob_top has no mode $::sdc_mode"
}

# clocks
if {$::sdc_mode ne "scan_shift"} {
  create_clock -name core_clk -period 1111 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
}
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk tck}]
set core_period [get_property [get_clocks core_clk] period]
set apb_period [get_property [get_clocks apb_clk] period]

# test pins
if {$::sdc_mode eq "scan_shift"} {
  # the tester holds scan_en high for the whole pattern load
  set_case_analysis 1 [get_ports scan_en]
  # test_mode opens every clock gate and clamp and holds pwr_vddr_en high while patterns shift
  set_case_analysis 1 [get_ports test_mode]
} else {
  # scan_en stays low outside shift and only the functional inputs capture
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is a static strap, low in mission mode and during MBIST
  set_case_analysis 0 [get_ports test_mode]
}

# clamp enables, three for each slice
set clamp_enables {}
foreach slice {0 1 2 3} {
  foreach clamp {data status credit} {
    lappend clamp_enables [get_pins "u_iso$slice/u_${clamp}_clamp_gate/Y"]
  }
}

# slices out of service
if {$::sdc_mode eq "slices_off"} {
  # every clamp stays closed while VDDR is off, so nothing from a slice reaches the merge or the status logic
  set_case_analysis 1 $clamp_enables
}

# mbist
if {$::sdc_mode eq "mbist"} {
  set mbist_enable [get_pins -of_objects [get_cells {u_mbist/mbist_enable$*}] -filter "direction == output"]
  # the enable register maps to a flop with only QN, which is low while MBIST runs
  set mbist_level [expr {[get_property $mbist_enable lib_pin_name] eq "QN" ? 0 : 1}]
  # the top controller owns the peer table and bypass macro ports for the whole March C- run
  set_case_analysis $mbist_level $mbist_enable
}

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the top's own registers.
# A session that times both levels flat would take the slices' registers
# into that mean, so it names the reference register that the top's own
# session chose in ::port_reference.
proc port_reference {clock} {
  if {[info exists ::port_reference($clock)]} {
    return [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
  }
  return [at_mean_arrival $clock]
}

# arrival and release
set core_outside [port_reference core_clk]
set core_inputs [get_ports {arr_valid arr_hdr[*] rel0_ready rel1_ready}]
set core_outputs [get_ports {arr_ready rel0_valid rel0_hdr[*] rel1_valid rel1_hdr[*]}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 445 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# rail request
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports pwr_vddr_en]
set_output_delay {*}$core_outside -min 0 [get_ports pwr_vddr_en]

# scan, chain 19 on apb_clk
set apb_outside [port_reference apb_clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_in[19]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_outside -max [expr {0.4 * $apb_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[19]}]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# tap
set tap_outside [port_reference tck]
set_input_delay {*}$tap_outside -max 20000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -clock_fall -max 20000 [get_ports tdo]
set_output_delay {*}$tap_outside -clock_fall -min 0 [get_ports tdo]

# asynchronous inputs
set async_inputs [get_ports {rst_n apb_rst_n trst_n pwr_vddr_good}]
# resets and the rail status have no clock, each lands on a synchronizer or an asynchronous reset pin
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
# a synchronizer has no hold relation with an unclocked pin
set_false_path -hold -from $async_inputs

# reset release at the clamps
# The reset synchronizer's output rises at the core_clk edge at which every clamp register loads its reset value
# again, since core reset is still high in the cycle before. Its rise therefore reaches the clamp gates while the
# registers hold them closed, and no clamp opens, so its paths through the gates are not timed. rob_iso asserts
# that every clamp register is set in the cycle after the release.
set reset_release [get_pins {u_reset/u_sync/sync_out$_DFF_PN0_/CLK}]
set_false_path -from $reset_release -through $clamp_enables

# clock crossings
# apb requests and responses cross in dual-clock fifos with gray pointers, bounded to keep the pointer skew under a cycle
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# mbist requests from the tap cross as synchronized levels, status returns held behind a synchronized done
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# asynchronous clocks have no hold relation, the bounds above cover setup
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the peer table and bypass macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_32x46}]
