source flow/load_corners.tcl
source flow/procs.tcl

read_db $build/6_global_route.odb
set reports $build/reports

# Metal1 is open to the detailed router for pin access, the guides stay on Metal2 to Metal5
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set route_options [list -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_options

# antennas left after routing get diodes and a reroute of their nets
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/antenna_$round.rpt]} {incr round} {
    repair_antennas_legal 1
    detailed_route {*}$route_options
}
check_antennas -report_file $reports/antenna.rpt
check_placement -verbose
write_db $build/6_route.odb
