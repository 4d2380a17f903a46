source flow/load_corners.tcl
source flow/procs.tcl

# design and constraints
read_db $build/5_1_cts.odb
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}]
estimate_parasitics -placement
set reports $build/reports
write_slack_table $reports/shift_before_repair.txt

# shift hold, both corners
macro_hold_uncertainty 0.5
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement {400 450}
check_placement -verbose
estimate_parasitics -placement
write_slack_table $reports/shift_after_repair.txt

# check and save
global_connect
check_supplies
check_endpoints
write_db $build/5_2_shift.odb
