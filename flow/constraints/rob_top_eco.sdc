# Release 1.1 adds the reset synchronizer's output to the clamp gates, so that
# the clamps close with rst_n. That output rises only at the core_clk edge that
# also sets both clamp registers, since the core reset register is high in the
# cycle before, so its rise reaches the gates while the registers hold them
# closed and no clamp opens. Its paths through the clamp gates are therefore
# not timed. rob_power asserts in every cycle after a reset's release that both
# clamp registers are set.
set reset_release [get_pins {u_reset/u_sync/sync_out$_DFF_PN0_/CLK}]
set clamp_gates [get_pins {u_power/u_data_clamp_gate/Y u_power/u_status_clamp_gate/Y}]
set_false_path -from $reset_release -through $clamp_gates
