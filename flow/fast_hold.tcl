source flow/load_corners.tcl
source flow/procs.tcl

# design and constraints
read_db $build/5_2_shift.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}]
estimate_parasitics -placement
set reports $build/reports

# dac_d hold before repair
report_checks -path_delay min -to [get_ports dac_d*] -group_path_count 20 -format end > $reports/dac_hold_before.rpt

# dac_d and dac_clk leave through like pads, so the DAC's 1.0 ns hold is met by delay cells, which
# repair_timing does not add. The margin stays at 0.1 ns, because each cell costs more than twice
# its delay in setup at the slow corner.
add_dac_delay_cells 0.1 10 dac_hold
detailed_placement -max_displacement {400 450}
estimate_parasitics -placement

# 0.15 ns margin, since routing takes up to that much hold from the BIST engine's registers
macro_hold_uncertainty 0.5
repair_timing -hold -hold_margin 0.15
detailed_placement -max_displacement {400 450}
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min -to [get_ports dac_d*] -group_path_count 20 -format end > $reports/dac_hold_after.rpt
puts [read [open $reports/dac_hold_after.rpt]]

# check and save
global_connect
check_supplies
check_endpoints
write_db $build/5_cts.odb
