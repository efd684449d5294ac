source [file dirname [info script]]/load.tcl
open_stage $level_dir/placed.odb

# a trial global route on the placed database, thrown away, for its usage and
# overflow by layer; the hot spots go to a second file when there are any
source $::env(FASTROUTE_TCL)
utl::teeFileBegin $level_dir/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $level_dir/congestion_spots.rpt
utl::teeFileEnd
