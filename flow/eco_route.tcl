source flow/load_corners.tcl
source flow/procs.tcl

# The chip is routed again after the ECO. An incremental detailed route on wires read back from
# disk stops on nets into the macro and pad pins (DRT-1010, non-orthogonal wire), touched or not,
# so every signal and clock wire is removed. The guides stay: each net that the repair sessions
# left alone keeps the guide of the routing stage, and the detailed router follows it again. A
# global route afresh had moved clock nets, one of them from 941 to 2,064 um, and so moved hold
# slack by up to 0.3 ns.
read_db $build/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source flow/rc.tcl
set block [ord::get_db_block]
set reports $build/reports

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

detailed_route_rounds $reports eco_
global_connect
check_supplies
write_db $build/6_eco.odb
