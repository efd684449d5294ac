# domains
create_power_domain PD_TOP -elements {.}
create_power_domain PD_SLICE -elements {u_slice0 u_slice1 u_slice2 u_slice3}

# isolation
# The clamps are kit AND gates already in the RTL (rob_iso, u_iso0 to u_iso3) in PD_TOP beside the slice pins, so
# these strategies describe them and no cell is inserted.
set_isolation iso_slice_data -domain PD_SLICE -applies_to outputs \
  -isolation_signal u_power/data_isolate -isolation_sense high -clamp_value 0 -location parent

use_interface_cell iso_slice_data_cell -domain PD_SLICE -strategy iso_slice_data -lib_cells {AND2x2_ASAP7_75t_R}

# supplies, rail states and the status clamp
# OpenROAD reads only the commands above, so the rest is given to tools that define the supply commands.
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

  set_isolation iso_slice_data -domain PD_SLICE -update -isolation_power_net VDD -isolation_ground_net VSS

  # init_done and idle open earlier than the other outputs, on their own enable
  set_isolation iso_slice_status -domain PD_SLICE \
    -elements {u_slice0/init_done u_slice0/idle u_slice1/init_done u_slice1/idle
               u_slice2/init_done u_slice2/idle u_slice3/init_done u_slice3/idle} \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -isolation_signal u_power/status_isolate -isolation_sense high -clamp_value 0 -location parent

  use_interface_cell iso_slice_status_cell -domain PD_SLICE -strategy iso_slice_status -lib_cells {AND2x2_ASAP7_75t_R}
}
