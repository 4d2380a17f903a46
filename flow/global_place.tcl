source flow/load.tcl

read_db $build/2_pdn.odb
read_constraints func
check_endpoints
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

global_placement -density 0.62 -pad_left 1 -pad_right 1

# tie cells beside their loads, then electrical repair on placed wires
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design
global_connect

check_macros
check_supplies 0
write_db $build/3_global.odb
