source flow/load.tcl

# design and constraints
read_db $build/2_floorplan.odb
read_constraints func
check_endpoints

# scan flops go in before the grid so that the rails see their final cells
scan_replace
puts "scan flops [llength [get_cells -filter {ref_name =~ sg13g2_sdf*}]]"

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$|^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 4.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 100.0 -offset 30.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch 100.0 -offset 30.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# line-store macros
define_pdn_grid -name macro -macro -cells $sram -voltage_domains CORE -halo {4.8 3.78} -grid_over_boundary
add_pdn_stripe -grid macro -layer Metal5 -width 3.0 -spacing 3.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid macro -layers {Metal4 Metal5}
add_pdn_connect -grid macro -layers {Metal5 TopMetal1}

pdngen

check_macros
check_supplies 0
write_db $build/2_pdn.odb
