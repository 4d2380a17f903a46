source flow/load.tcl
source flow/pad_cells.tcl

# design and constraints
read_db $build/2_pdn.odb
read_constraints func
check_endpoints
source flow/rc.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}]

# repair buffers start at sg13g2_buf_2, because chains of sg13g2_buf_1 on long nets are slow
set_dont_use [get_lib_cells sg13g2_buf_1]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Repair works to half the Liberty limits here, because the placement estimate sees no detour.
# Sign-off keeps the Liberty limits.
set_max_transition 1.25 [current_design]
set_max_capacitance 0.15 [current_design]

# clock pads
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
# pads by port
set block [ord::get_db_block]
set pads [dict create]
set clock_nets {}
foreach bterm [$block getBTerms] {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
            dict set pads [$bterm getName] [$iterm getInst]
        }
    }
}
# clock pad nets
foreach port $clock_ports {
    set p2c [[dict get $pads $port] findITerm p2c]
    if {$p2c ne "NULL"} {
        lappend clock_nets [$p2c getNet]
    }
}

# output chains beside pads
set raster_net [[[dict get $pads raster_clk] findITerm p2c] getNet]
dict for {port pad} $pads {
    if {[$pad findITerm c2p] eq "NULL"} continue
    set chain [output_chain $pad $clock_nets]
    set registers {}
    foreach inst $chain {
        if {[clock_pin $inst] ne "NULL" && [[clock_pin $inst] getNet] eq $raster_net} {
            lappend registers [$inst getName]
        }
    }
    if {[regexp {^(frame_sync|status|dac_d)} $port] && [llength $registers] != 1} {
        stop "$port is not driven from one register on the raster_clk pad net: $registers"
    }
    if {![llength $chain]} continue

    # strong driver into each pad
    set driver [lindex $chain 0]
    switch -glob [[$driver getMaster] getName] {
        sg13g2_mux2_1 { $driver swapMaster [[ord::get_db] findMaster sg13g2_mux2_2] }
        sg13g2_mux2_2 - sg13g2_buf_* - sg13g2_sdf* {}
        default {
            set net [[$pad findITerm c2p] getNet]
            set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name [$pad getName]_drive -net_name [$pad getName]_c2p]
            set chain [linsert $chain 0 [$block findInst [get_full_name $buffer]]]
        }
    }
    place_chain $pad $chain

    # pad nets left untouched
    [[$pad findITerm c2p] getNet] setDoNotTouch 1

    # the pad register drives only its own mux, so that other loads do not slow its clock to output
    foreach name $registers {
        set output [[$block findInst $name] findITerm Q]
        set others {}
        foreach load [signal_loads [$output getNet]] {
            if {[$load getInst] ni $chain} {
                lappend others $load
            }
        }
        if {![llength $others]} continue
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] [$pad getName]_split]
        set branch [odb::dbNet_create $block [$pad getName]_branch]
        [$buffer findITerm A] connect [$output getNet]
        [$buffer findITerm X] connect $branch
        foreach load $others {
            $load disconnect
            $load connect $branch
        }
        set box [[$output getInst] getBBox]
        place_near $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    puts "$port: [join [lmap inst $chain {$inst getName}] { <- }]"
}

# input registers beside pads
dict for {port pad} $pads {
    if {$port in $clock_ports || [$pad findITerm p2c] eq "NULL" || [$pad findITerm c2p] ne "NULL"} continue
    set registers [input_registers $pad]
    if {[llength $registers]} {
        place_chain $pad $registers
        continue
    }
    set net [[$pad findITerm p2c] getNet]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name [$pad getName]_drive -net_name [$pad getName]_p2c]
    place_chain $pad [list [$block findInst [get_full_name $buffer]]]
}

# antenna diodes at the macros and their read registers
source flow/diodes.tcl
reserve_macro_diodes 20
source flow/place_line_store.tcl
reserve_macro_diodes 20

# Registers behind a clock gate are hung on the gate's own clock for global placement, because a
# gated clock net of a dozen registers pulls a bank's bits together, away from their logic. The
# configuration registers stay on their gates, so that each bank's branch stays short.
set gated_registers {}
foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
    set gate [sta::sta_to_db_inst $gate]
    if {[string match *u_cfg_regs.* [$gate getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set clock_net [[$gate findITerm CLK] getNet]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $clock_net
        lappend gated_registers [list $iterm $gated_net]
    }
}

# global placement
global_placement -density 0.62 -pad_left 1 -pad_right 1

foreach entry $gated_registers {
    lassign $entry iterm gated_net
    $iterm disconnect
    $iterm connect $gated_net
}
puts "registers back behind their clock gates: [llength $gated_registers]"

# Each bank gate then moves to the centre of its registers, where the clock tree hangs it, so
# that the repair below buffers its enable on the way there. The engine gate goes to the root.
foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
    set gate [sta::sta_to_db_inst $gate]
    if {[string match *u_mbist.* [$gate getName]]} continue
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        incr count
    }
    $gate setLocation [expr {$x / $count - [[$gate getMaster] getWidth] / 2}] [expr {$y / $count}]
}

# The line-store registers are fixed for global placement only. Repair upsizes some of them in
# place, and the legalizer must then be free to move them out of the overlap.
foreach inst $line_store_registers {
    $inst setPlacementStatus PLACED
}

# tie cells and electrical repair
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
global_connect

# Cells are legalized here, so that the floorplan check sees none over the keep-out edge. Repair
# buffers over the macro block can lie 400 um from a free row, hence the displacement.
set displacement {400 450}
detailed_placement -max_displacement $displacement

check_macros
check_supplies 0
write_db $build/3_global.odb
