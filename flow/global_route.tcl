source flow/load_corners.tcl
source flow/procs.tcl
source flow/diodes.tcl

# design and constraints
read_db $build/6_1_level.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}]
set block [ord::get_db_block]

# flow-only electrical limits
set_max_transition 1.25 [current_design]
set_max_capacitance 0.15 [current_design]

set reports $build/reports
file mkdir $reports

# global route, stopping on overflow
global_route_layers
global_route -congestion_report_file $reports/congestion.rpt -verbose

# timing on the global route
estimate_parasitics -global_routing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/global_route_hold.rpt
write_slack_table $reports/global_route_slack.txt
set taps [clock_taps]
report_clock_taps $taps $reports/global_route_taps_levelled.txt

# Electrical and hold repair run on the trial route, and the chip is then routed afresh, so that
# the detailed router takes its guides from the repaired nets.
repair_design -slew_margin 20 -cap_margin 20
# no dac_d hold repair here
set_false_path -hold -to [get_ports dac_d*]
macro_hold_uncertainty 0.5
repair_timing -hold -hold_margin 0.05

# antenna diodes at the macros
add_macro_diodes 24
detailed_placement -max_displacement {400 450}
check_macro_diodes 25 $reports/macro_diodes.txt
global_route -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
write_slack_table $reports/global_route_repaired.txt
report_clock_taps $taps $reports/global_route_taps.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/global_route_electrical.rpt

# antenna repair
repair_antennas_legal 5
global_connect
check_placement
check_endpoints
write_db $build/6_global_route.odb
