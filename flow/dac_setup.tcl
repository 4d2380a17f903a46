source flow/load_corners.tcl
source flow/procs.tcl

# design and constraints
read_db $build/5_cts.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source flow/rc.tcl
estimate_parasitics -placement

# dac_d setup, slow corner alone
report_checks -path_delay max -to [get_ports dac_d*] -group_path_count 20 -format end > $build/reports/dac_setup.rpt
puts [read [open $build/reports/dac_setup.rpt]]
# worst over every path group, since the EXTEST bound on tck is a group of its own
set worst ""
foreach timing_path [find_timing_paths -path_delay max -to [get_ports dac_d*] -group_path_count 100 -endpoint_path_count 1] {
    set slack [get_property $timing_path slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
if {$worst eq ""} {
    stop "no timing path into dac_d"
}
puts "dac_d setup slack $worst ns at the slow corner"
# margin kept for routing
if {$worst < 0.05} {
    stop "dac_d setup slack $worst ns at the slow corner, below the 0.05 ns kept for routing"
}
