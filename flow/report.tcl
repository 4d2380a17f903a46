source flow/load_corners.tcl
source flow/procs.tcl

read_db $build/7_final.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set reports $build/reports
set corner [lindex $corners 0]

# one corner a session, so that dac_clk takes its own pad delay
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/final_setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/final_hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical_$corner.rpt
report_clock_skew > $reports/final_skew_$corner.rpt
write_slack_table $reports/final_slack_$corner.txt
