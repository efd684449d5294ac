source [file dirname [info script]]/load.tcl
open_stage $level_dir/global_place.odb

estimate_parasitics -placement
repair_design
report_stage repaired

detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_stage_rules $::env(SUPPLY_NETS)

estimate_parasitics -placement
report_stage placed
save_stage placed
