source flow/load_corners.tcl
source flow/procs.tcl

# design and constraints
read_db $build/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source flow/rc.tcl
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set name $::env(ECO_OUTPUT)

# slow-corner parasitics
extract_corner_spef slow $build/${name}_slow.spef
read_spef -corner slow $build/${name}_slow.spef
write_slack_table $reports/${name}_before.txt

# the global route's estimate leaves some taps off once wires are drawn, so they are levelled again
set taps [clock_taps]
report_clock_taps $taps $reports/${name}_taps_before.txt
global_route_layers
global_route -start_incremental
# The first ECO route can redraw a trunk and make its taps late, which would raise the second
# round's target: there the latest taps first lose a delay cell where each has one. The second
# round's delay cells take names of their own.
if {$name eq "6_eco_level"} {
    level_clock_taps $taps 0.08 eco {}
} else {
    trim_clock_taps $taps {}
    level_clock_taps $taps 0.08 eco2 {}
}
report_clock_taps $taps $reports/${name}_taps.txt
detailed_placement -max_displacement {400 450}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt
global_connect
check_supplies
write_db $build/$name.odb
