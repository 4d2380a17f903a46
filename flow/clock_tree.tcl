source flow/load_corners.tcl
source flow/procs.tcl

read_db $build/4_scan.odb
read_constraints func
check_endpoints
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}]
set block [ord::get_db_block]

set displacement {400 450}

# macro clock pins off the tree
# The tree builder gives the macros a tree of their own, four buffers deep against sixteen for the
# registers, and their clock pins ran about 1 ns early. They are taken off before the tree is
# built and hung on register leaves of their own clock afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend macro_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree: [llength $macro_pins]"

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
    -repair_clock_nets \
    -apply_ndr none

# input net of the buffer that drives a tree net, or NULL above the tree
proc clock_parent {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return NULL
}

# a clock buffer at the centre of the given pins, driving a new net
proc add_clock_buffer {name master input near} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach iterm $near {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    $buffer setLocation [expr {$x / [llength $near]}] [expr {$y / [llength $near]}]
    $buffer setPlacementStatus PLACED
    return $net
}

# macro clock pins onto the nearest register leaf that drives fewer than 8 pins and descends from
# the net that the pin had before
set original_nets [lsort -unique [lmap entry $macro_pins {lindex $entry 1}]]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && $net ni $original_nets} {
        set net [clock_parent $net]
    }
    if {$net ne "NULL"} {
        lappend leaves [list $inst $net]
    }
}
foreach entry $macro_pins {
    lassign $entry iterm original
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best {}
    foreach leaf $leaves {
        lassign $leaf inst root
        set output [[$inst findITerm X] getNet]
        if {$root ne $original || [llength [$output getITerms]] > 8} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $output]
        }
    }
    if {$best eq ""} {
        stop "no register leaf of [$original getName] left for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $iterm connect [lindex $best 1]
}
puts "macro clock pins hung on register leaves: [llength $macro_pins]"

# gated branches level with the rest
# A clock gate sits on the shallow tree of the non-register sinks, so the registers below it can
# arrive early. Buffers go in front of each gate until they are within 0.05 ns of the others.
set_propagated_clock [all_clocks]
source flow/rc.tcl
estimate_parasitics -placement
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {
    set gate_inst [sta::sta_to_db_inst $gate]
    set gated_net [[$gate_inst findITerm GCLK] getNet]
    set gated {}
    set others {}
    foreach pin [all_registers -clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks] -clock_pins] {
        set net [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
        set net [$net getNet]
        while {$net ne "NULL" && $net ne $gated_net} {
            set net [clock_parent $net]
        }
        if {$net eq "NULL"} {
            lappend others $pin
        } else {
            lappend gated $pin
        }
    }
    for {set step 1} {$step <= 8} {incr step} {
        set lead [expr {[mean_arrival $others] - [mean_arrival $gated]}]
        if {$lead < 0.05} break
        set clock_pin [sta::find_pin "[$gate_inst getName]/CLK"]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $clock_pin] \
            -location [lmap value [$gate_inst getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}] \
            -buffer_name [$gate_inst getName]_delay_$step -net_name [$gate_inst getName]_delay_${step}_out
        [[[$block findInst [$gate_inst getName]_delay_$step] findITerm X] getNet] setSigType CLOCK
        estimate_parasitics -placement
    }
    puts [format "%s: %d registers, %.3f ns ahead of the other %d after %d buffers" [$gate_inst getName] [llength $gated] $lead [llength $others] [expr {$step - 1}]]
}

# frame_sync and status registers off the tree
# Their 5.0 ns output budget has no room for the tree's insertion delay, so they take the
# raster_clk pad net through one buffer beside the pad. Straight on the pad net, the 900 um of
# wire to status[1] gave the pad a slew of 0.55 ns and cost 0.06 ns more than the buffer. The
# tree moves behind a second buffer beside the pad, so that the pad drives two inputs only.
set offset_registers {}
foreach timing_path [find_timing_paths -from [get_clocks raster_clk] -to [get_ports {frame_sync status*}] -group_path_count 100 -endpoint_path_count 10] {
    lappend offset_registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $timing_path startpoint]]]
}
set offset_registers [lsort -unique $offset_registers]
if {[llength $offset_registers] != 3} {
    stop "expected the frame_sync and two status registers, found [llength $offset_registers]"
}

set raster_pad_net [pad_net raster_clk p2c]
set pad_pins {}
set tree_loads {}
foreach iterm [$raster_pad_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend tree_loads $iterm
    } else {
        lappend pad_pins $iterm
    }
}
set tree_root [add_clock_buffer raster_root_buffer sg13g2_buf_16 $raster_pad_net $pad_pins]
foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $tree_root
}

# test clock mux from the tree root
# In shift both domains run on raster_clk through the mux. Fed from a branch of the raster tree,
# the pixel registers arrived about 1.8 ns after the raster registers and every chain link between
# the domains missed hold, so the mux takes the root buffer output instead.
set test_mux [$block findInst u_core.u_pixel_clock_mux.u_mux]
if {$test_mux eq "NULL"} {
    stop "no test clock mux u_core.u_pixel_clock_mux.u_mux"
}
set mux_raster_pin [$test_mux findITerm A1]
set emptied [list [$mux_raster_pin getNet]]
puts "test clock mux moved from [[$mux_raster_pin getNet] getName] to [$tree_root getName]"
$mux_raster_pin disconnect
$mux_raster_pin connect $tree_root

set offset_clock [add_clock_buffer raster_offset_buffer sg13g2_buf_16 $raster_pad_net $pad_pins]
foreach inst $offset_registers {
    set clock_pin [$inst findITerm CLK]
    lappend emptied [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $offset_clock
}

# DAC registers and dac_clk on one branch
# With the forwarding buffer on one leaf and the DAC registers on eleven others, the 5% derates of
# the separate branches cost about 0.3 ns of DAC hold at the fast corner and as much setup at the
# slow corner. The registers and the forwarding buffer move onto three new leaves below one new
# buffer, fed two levels above the old leaves so that the registers keep their arrival.
foreach iterm [[pad_net dac_clk c2p] getITerms] {
    if {[$iterm isOutputSignal]} {
        set forward_buffer [$iterm getInst]
    }
}
set dac_registers {}
foreach timing_path [find_timing_paths -from [get_clocks raster_clk] -to [get_ports dac_d*] -group_path_count 100 -endpoint_path_count 10] {
    lappend dac_registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $timing_path startpoint]]]
}
set dac_registers [lsort -unique $dac_registers]
if {[llength $dac_registers] != 20} {
    stop "expected 20 DAC registers, found [llength $dac_registers]"
}

set forward_y [lindex [$forward_buffer getLocation] 1]
set nearest [lindex [lsort -integer -index 0 [lmap inst $dac_registers {
    list [expr {abs([lindex [$inst getLocation] 1] - $forward_y)}] $inst
}]] 0 1]
set anchor [clock_parent [clock_parent [[$nearest findITerm CLK] getNet]]]
while {$anchor ne "NULL" && [llength [$anchor getITerms]] > 8} {
    set anchor [clock_parent $anchor]
}
if {$anchor eq "NULL"} {
    stop "no tree net with room for the DAC branch"
}

set sinks [lmap inst $dac_registers {$inst findITerm CLK}]
lappend sinks [$forward_buffer findITerm A]
set sinks [lmap entry [lsort -integer -index 0 [lmap iterm $sinks {
    list [lindex [[$iterm getInst] getLocation] 1] $iterm
}]] {lindex $entry 1}]
foreach iterm $sinks {
    lappend emptied [$iterm getNet]
}

set trunk [add_clock_buffer dac_clock_trunk sg13g2_buf_8 $anchor $sinks]
foreach index {0 1 2} {
    set group [lrange $sinks [expr {$index * 7}] [expr {$index * 7 + 6}]]
    set leaf [add_clock_buffer dac_clock_leaf_$index sg13g2_buf_8 $trunk $group]
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf
    }
}
puts "DAC branch from [$anchor getName]: 20 registers and the dac_clk buffer on 3 leaves"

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
macro_hold_uncertainty 0.5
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
