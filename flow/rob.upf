# domains
create_power_domain PD_TOP -elements {.}
create_power_domain PD_SLICE -elements {u_slice0 u_slice1 u_slice2 u_slice3}

# supplies, rail states and isolation
# OpenROAD reads only the domains above. Its set_isolation takes one signal for a whole domain and no -elements,
# while every slice has enables of its own, so the strategies are given to tools that define the supply commands.
if {[llength [info commands create_supply_net]] > 0} {
  create_supply_port VDD
  create_supply_port VDDR
  create_supply_port VSS

  create_supply_net VDD -domain PD_TOP
  create_supply_net VDDR -domain PD_TOP
  create_supply_net VSS -domain PD_TOP
  create_supply_net VDDR -domain PD_SLICE -reuse
  create_supply_net VSS -domain PD_SLICE -reuse

  connect_supply_net VDD -ports VDD
  connect_supply_net VDDR -ports VDDR
  connect_supply_net VSS -ports VSS

  set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
  set_domain_supply_net PD_SLICE -primary_power_net VDDR -primary_ground_net VSS

  add_port_state VDD -state {ON 0.7}
  add_port_state VDDR -state {ON 0.7} -state {OFF off}
  add_port_state VSS -state {GND 0.0}

  create_pst rob_pst -supplies {VDD VDDR VSS}
  add_pst_state all_on -pst rob_pst -state {ON ON GND}
  add_pst_state slices_off -pst rob_pst -state {ON OFF GND}

  # isolation
  # The clamps are kit AND gates already in the RTL, in PD_TOP beside the slice pins, so these strategies describe
  # them and no cell is inserted. Each slice's rob_iso (u_iso0 to u_iso3) has three enables: the data clamp, the
  # status clamp on init_done and idle, which opens earlier, and the in_credit clamp in the south strip.
  foreach slice {0 1 2 3} {
    set data_outputs {}
    foreach port {out_valid out_hdr used_slots drop_late drop_dup drop_full drop_flush mbist_done mbist_fail scan_out} {
      lappend data_outputs u_slice$slice/$port
    }
    set_isolation iso_slice${slice}_data -domain PD_SLICE -applies_to outputs -elements $data_outputs \
      -isolation_power_net VDD -isolation_ground_net VSS \
      -isolation_signal u_iso$slice/data_isolate -isolation_sense high -clamp_value 0 -location parent
    use_interface_cell iso_slice${slice}_data_cell -domain PD_SLICE -strategy iso_slice${slice}_data \
      -lib_cells {AND2x2_ASAP7_75t_R}

    set_isolation iso_slice${slice}_status -domain PD_SLICE -applies_to outputs \
      -elements [list u_slice$slice/init_done u_slice$slice/idle] \
      -isolation_power_net VDD -isolation_ground_net VSS \
      -isolation_signal u_iso$slice/status_isolate -isolation_sense high -clamp_value 0 -location parent
    use_interface_cell iso_slice${slice}_status_cell -domain PD_SLICE -strategy iso_slice${slice}_status \
      -lib_cells {AND2x2_ASAP7_75t_R}

    set_isolation iso_slice${slice}_credit -domain PD_SLICE -applies_to outputs \
      -elements [list u_slice$slice/in_credit] \
      -isolation_power_net VDD -isolation_ground_net VSS \
      -isolation_signal u_iso$slice/credit_isolate -isolation_sense high -clamp_value 0 -location parent
    use_interface_cell iso_slice${slice}_credit_cell -domain PD_SLICE -strategy iso_slice${slice}_credit \
      -lib_cells {AND2x2_ASAP7_75t_R}
  }
}
