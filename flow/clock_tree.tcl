source flow/load_corners.tcl
source flow/procs.tcl

read_db $build/4_scan.odb
read_constraints func
check_endpoints
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}]
set block [ord::get_db_block]

# gaps between macros
# The 20 um gaps between the macro columns and between the back-to-back rows are walled in on
# Metal1 and Metal3, so a buffer placed there has no way out for its nets and global routing
# overflows over the macros. The gaps are blocked before the tree and repair add cells.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}
set widest_gap [expr {40 * [$block getDbUnitsPerMicron]}]
set gaps 0
foreach first $macros {
    foreach second $macros {
        set gap_x [expr {[$second xMin] - [$first xMax]}]
        set gap_y [expr {[$second yMin] - [$first yMax]}]
        set low_y [expr {max([$first yMin], [$second yMin])}]
        set high_y [expr {min([$first yMax], [$second yMax])}]
        set low_x [expr {max([$first xMin], [$second xMin])}]
        set high_x [expr {min([$first xMax], [$second xMax])}]
        if {$gap_x > 0 && $gap_x < $widest_gap && $high_y > $low_y} {
            odb::dbBlockage_create $block [$first xMax] $low_y [$second xMin] $high_y
            incr gaps
        }
        if {$gap_y > 0 && $gap_y < $widest_gap && $high_x > $low_x} {
            odb::dbBlockage_create $block $low_x [$first yMax] $high_x [$second yMin]
            incr gaps
        }
    }
}
puts "blocked $gaps gaps between macros"

# cells in the gaps may have to travel along them past a whole macro
set displacement {800 200}
detailed_placement -max_displacement $displacement

# raster, pixel and TAP trees
# The kit's Liberty allows a fanout of 8 on every pin, clock pins included, so clusters stay at
# 8 sinks and the trunk is buffered every 100 um.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -macro_clustering_size 8 \
    -distance_between_buffers 100 \
    -balance_levels \
    -repair_clock_nets \
    -apply_ndr none

# frame_sync and status registers off the tree
# Their 5.0 ns output budget has no room for the tree's insertion delay, so they take the
# raster_clk pad net through a single buffer of their own.
set offset_registers {}
foreach timing_path [find_timing_paths -from [get_clocks raster_clk] -to [get_ports {frame_sync status*}] -group_path_count 100 -endpoint_path_count 10] {
    lappend offset_registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $timing_path startpoint]]]
}
set offset_registers [lsort -unique $offset_registers]
if {[llength $offset_registers] != 3} {
    stop "expected the frame_sync and two status registers, found [llength $offset_registers]"
}

set raster_pad_net [pad_net raster_clk p2c]
set x 0
set y 0
foreach inst $offset_registers {
    incr x [lindex [$inst getLocation] 0]
    incr y [lindex [$inst getLocation] 1]
}
set offset_buffer [sta::sta_to_db_inst [make_instance raster_offset_buffer sg13g2_buf_4]]
set offset_net [sta::sta_to_db_net [make_net raster_offset_clk]]
$offset_net setSigType CLOCK
[$offset_buffer findITerm A] connect $raster_pad_net
[$offset_buffer findITerm X] connect $offset_net
$offset_buffer setLocation [expr {$x / 3}] [expr {$y / 3}]
$offset_buffer setPlacementStatus PLACED
set emptied {}
foreach inst $offset_registers {
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $offset_net
    lappend emptied $leaf
}

# dac_clk from a leaf of the DAC output registers
foreach iterm [[pad_net dac_clk c2p] getITerms] {
    if {[$iterm isOutputSignal]} {
        set forward_buffer [$iterm getInst]
    }
}
set dac_leaves {}
set dac_registers {}
foreach timing_path [find_timing_paths -from [get_clocks raster_clk] -to [get_ports dac_d*] -group_path_count 100 -endpoint_path_count 10] {
    lappend dac_registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $timing_path startpoint]]]
}
foreach inst [lsort -unique $dac_registers] {
    dict incr dac_leaves [[$inst findITerm CLK] getNet]
}
set best {}
dict for {leaf registers} $dac_leaves {
    set loads [llength [$leaf getITerms]]
    if {$best eq "" || $loads < [lindex $best 1]} {
        set best [list $leaf $loads]
    }
}
lassign $best dac_leaf loads
if {$loads > 8} {
    stop "no DAC leaf has room for the forwarding buffer"
}
set forward_input [$forward_buffer findITerm A]
lappend emptied [$forward_input getNet]
$forward_input disconnect
$forward_input connect $dac_leaf
puts "dac_clk forwarded from [$dac_leaf getName], [dict size $dac_leaves] DAC leaves"

# leaf buffers left without sinks
foreach net [lsort -unique $emptied] {
    if {[llength [$net getITerms]] > 1} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    puts "removing [$driver getName], which drives nothing"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

detailed_placement -max_displacement $displacement

# constraints again with the tree in place
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew.rpt
write_slack_table $reports/cts_before_repair.txt

# setup, then hold at both corners with margin
# With both corners loaded dac_clk takes the slow pad delay at the fast corner, so the DAC hold
# is left to a session with the fast corner alone.
repair_timing -setup -repair_tns 20 -max_passes 20
set_false_path -hold -to [get_ports dac_d*]
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement $displacement
check_placement -verbose
estimate_parasitics -placement

check_macros
global_connect
check_supplies
check_endpoints
write_db $build/5_1_cts.odb

report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/cts_hold.rpt
report_clock_skew > $reports/cts_skew_after.rpt
write_slack_table $reports/cts_slack.txt
