source flow/load_corners.tcl
source flow/procs.tcl

read_db $build/5_2_shift.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}]
estimate_parasitics -placement
set reports $build/reports

# hold at the fast corner alone, where dac_clk takes its own pad delay
report_checks -path_delay min -to [get_ports dac_d*] -group_path_count 20 -format end > $reports/dac_hold_before.rpt

# DAC hold by delay cells
# Data and dac_clk leave through like pads, so the data changes about 0.25 ns before the clock at the
# fast corner, where the DAC needs 1.0 ns after it. repair_timing does not touch these paths.
# The margin is 0.1 ns, as in the routed ECO that follows. With 0.25 ns, each cell costing about 2.3
# times its fast delay at the slow corner left dac_d[13] 0.20 ns short of setup there.
add_dac_delay_cells 0.1 10 dac_hold
detailed_placement -max_displacement {400 450}
estimate_parasitics -placement

# The BIST engine's registers lost up to 0.15 ns of hold to routing with a margin of 0.1 ns.
macro_hold_uncertainty 0.5
repair_timing -hold -hold_margin 0.15
detailed_placement -max_displacement {400 450}
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min -to [get_ports dac_d*] -group_path_count 20 -format end > $reports/dac_hold_after.rpt
puts [read [open $reports/dac_hold_after.rpt]]

global_connect
check_supplies
check_endpoints
write_db $build/5_cts.odb
