source flow/load_corners.tcl
source flow/procs.tcl

read_db $build/6_global_route.odb
set reports $build/reports

detailed_route_rounds $reports ""
write_db $build/6_route.odb
