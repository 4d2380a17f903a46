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

# Every signal and clock wire is removed, since a detailed route on wires read back from disk
# stops on nets into macro and pad pins (DRT-1010). The guides stay, so untouched nets take
# their old path.
set opened 0
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr opened
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
puts "wires removed from $opened nets"
if {[llength $unguided]} {
    stop "[llength $unguided] connected nets without a guide, first [lrange $unguided 0 4]"
}

# Clock wires over 650 um from their driver go at twice the width and spacing, because the trunks
# across the blocked column gap run about 830 um without a buffer.
if {[$block findNonDefaultRule clock_long_wire] eq "NULL"} {
    create_ndr -name clock_long_wire -spacing {Metal2:Metal5 *2} -width {Metal2:Metal5 *2}
}
set long_wire [expr {650 * [$block getDbUnitsPerMicron]}]
set widened {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    lassign [[$net getFirstOutput] getAvgXY] found x y
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $long_wire} {
            assign_ndr -ndr clock_long_wire -net [$net getName]
            lappend widened [$net getName]
            break
        }
    }
}
puts "clock nets at twice the width: [llength $widened] ([join $widened {, }])"

# detailed route
detailed_route_rounds $reports eco_
global_connect
check_supplies
write_db $build/6_eco.odb
