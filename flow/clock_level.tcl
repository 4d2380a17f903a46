source flow/load_corners.tcl
source flow/procs.tcl

# design and constraints
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}]
set block [ord::get_db_block]

set reports $build/reports
file mkdir $reports

# trial global route
global_route_layers
global_route -congestion_report_file $reports/congestion_tree.rpt -verbose

estimate_parasitics -global_routing
write_slack_table $reports/clock_level_slack.txt

# taps on the global route
set taps [clock_taps]
report_clock_taps $taps $reports/global_route_taps_before.txt
global_route -start_incremental
trim_clock_taps $taps {estimate_parasitics -global_routing}
level_clock_taps $taps 0.08 level {estimate_parasitics -global_routing}
detailed_placement -max_displacement {400 450}
check_placement
write_db $build/6_1_level.odb

