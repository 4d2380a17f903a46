source flow/load_corners.tcl
source flow/procs.tcl

# design and constraints
read_db $build/7_final.odb
set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_constraints $mode
set_propagated_clock [all_clocks]
set reports $build/reports
set corner [lindex $corners 0]

# one corner a session
set name ${mode}_$corner
# parasitics go through a SPEF, since extract_parasitics alone leaves the timer without them
extract_corner_spef $corner $build/7_final_$name.spef
read_spef $build/7_final_$name.spef

# unannotated drivers check
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
set missing {}
foreach line [split $annotation "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin] || [string first / $pin] < 0} continue
    if {[string match */pad $pin]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] < 2} continue
    lappend missing $pin
}
if {[llength $missing]} {
    stop "[llength $missing] drivers without parasitics, first [lrange $missing 0 4]"
}

# final reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/final_setup_$name.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/final_hold_$name.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical_$name.rpt
report_clock_skew > $reports/final_skew_$name.rpt
write_slack_table $reports/final_slack_$name.txt
