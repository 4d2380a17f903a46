source flow/load.tcl

# design and constraints
read_db $build/3_global.odb
read_constraints func
check_endpoints
source flow/rc.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

# no sg13g2_buf_1 repair buffers
set_dont_use [get_lib_cells sg13g2_buf_1]

# flow-only electrical limits
set_max_transition 1.25 [current_design]
set_max_capacitance 0.15 [current_design]

set displacement {400 450}
detailed_placement -max_displacement $displacement

# repair again on legal positions
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
global_connect
detailed_placement -max_displacement $displacement

# setup repair with margin
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_utilization 60
global_connect
detailed_placement -max_displacement $displacement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
write_db $build/3_place.odb

# placed timing, slow corner
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# slack summary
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
