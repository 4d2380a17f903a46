source flow/load.tcl

read_db $build/3_global.odb
read_constraints func
check_endpoints
source $platform/setRC.tcl

detailed_placement

# repair once more on legal positions, where long nets to the macro pins show their real slew
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
write_db $build/3_place.odb

# placed timing at the slow corner
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set summary [open $reports/place_slack.txt w]
puts $summary [format "%-12s %10s %10s %10s %10s %10s" clock setup_wns setup_tns endpoints failing hold_wns]
foreach clock [lsort [lmap clock [get_clocks *] {get_name $clock}]] {
    set worst ""
    set total 0.0
    set failing 0
    set endpoints 0
    foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        incr endpoints
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    if {$worst eq ""} continue
    set hold [get_property [lindex [find_timing_paths -path_delay min -to [get_clocks $clock] -group_path_count 1] 0] slack]
    puts $summary [format "%-12s %10.3f %10.3f %10d %10d %10.3f" $clock $worst $total $endpoints $failing $hold]
}
close $summary
puts [read [open $reports/place_slack.txt]]
