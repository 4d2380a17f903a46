source flow/load_corners.tcl
source flow/procs.tcl

read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# setup of dac_d at the slow corner alone, after the hold delay cells
report_checks -path_delay max -to [get_ports dac_d*] -group_path_count 20 -format end > $build/reports/dac_setup.rpt
puts [read [open $build/reports/dac_setup.rpt]]
set worst [get_property [lindex [find_timing_paths -path_delay max -to [get_ports dac_d*]] 0] slack]
if {$worst < 0.3} {
    stop "dac_d setup slack $worst ns at the slow corner, below the 0.3 ns kept for routing"
}
