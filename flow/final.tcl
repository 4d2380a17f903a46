source flow/load_corners.tcl
source flow/procs.tcl

# design and constraints
read_db $build/6_eco.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source flow/rc.tcl
set reports $build/reports

# Plain fill only, because the kit's decap cells break Metal1 spacing (M1.b) beside routed wires.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}

# A fill cell that ends within a site of the keep-out reaches into it with its n-well, so the
# last site of each row beside the keep-out stays empty.
set block [ord::get_db_block]
set keep_out_edges {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction getInstance] eq "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
        lappend keep_out_edges [list [$box xMin] [$box yMin] [$box yMax]]
    }
}
set site [[lindex [$block getRows] 0] getSpacing]
set removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach edge $keep_out_edges {
        lassign $edge edge_x low_y high_y
        if {[$box xMax] <= $edge_x && [$box xMax] > $edge_x - $site && [$box yMax] > $low_y && [$box yMin] < $high_y} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
puts "removed $removed fill cells beside the keep-out"
global_connect
check_placement -verbose
check_macros
check_supplies

# final database and views
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v
write_verilog -include_pwr_gnd $build/7_final_power.v
write_sdc $build/7_final.sdc

# keep-out box for the stream
set dbu [$block getDbUnitsPerMicron]
set keep_out {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction getInstance] ne "NULL" || [[$box getTechLayer] getName] ne "Metal1"} continue
    lappend keep_out [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
if {[llength $keep_out] != 1} {
    stop "expected one Metal1 obstruction for the keep-out, found [llength $keep_out]"
}
set handle [open $build/7_keep_out.txt w]
puts $handle [lindex $keep_out 0]
close $handle
