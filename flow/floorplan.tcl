source flow/load.tcl

# netlist and constraints
read_verilog $build/1_synth.v
link_design taikodrum
read_constraints func
check_endpoints

# die and core
set die 3030.0
set core_margin 355.0
set core_size 2320.0
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die $die] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_size}] [expr {$core_margin + $core_size}]]
source flow/tracks.tcl

# pad ring sites
set seal_ring 70.0
set bond_pad 70.0
set io_depth 180.0
make_fake_io_site -name IOLibSite -width 1 -height $io_depth
make_fake_io_site -name IOLibCSite -width $io_depth -height $io_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$seal_ring + $bond_pad}]

# pad slots from the south-west
set sides {
    IO_WEST  {vid_d[0] vid_d[1] vid_d[2] vid_d[3] VDD VSS vid_d[4] vid_d[5] vid_d[6] vid_d[7] vid_clk
              vid_d[8] vid_d[9] vid_d[10] vid_d[11] VSS VDD vid_d[12] vid_d[13] vid_d[14] vid_d[15]}
    IO_EAST  {dac_d[0] dac_d[1] dac_d[2] dac_d[3] dac_d[4] VDD VSS dac_d[5] dac_d[6] dac_d[7] dac_d[8] dac_d[9]
              IOVSS dac_clk IOVDD dac_d[10] dac_d[11] dac_d[12] dac_d[13] dac_d[14] VSS VDD
              dac_d[15] dac_d[16] dac_d[17] dac_d[18] dac_d[19]}
    IO_NORTH {VDD IOVDD raster_clk frame_sync status[0] status[1] IOVSS VSS}
    IO_SOUTH {VDD IOVDD rst_n test_mode scan_en tck tms tdi tdo trst_n IOVSS VSS}
}

# signal pads by port
set block [ord::get_db_block]
set signal_pads [dict create]
foreach bterm [$block getBTerms] {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
            dict set signal_pads [$bterm getName] [[$iterm getInst] getName]
        }
    }
}

# supply pads by kind
set supply_pads [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$inst getMaster] getName] -> kind]} {
        dict lappend supply_pads [string toupper $kind] [$inst getName]
    }
}
dict for {kind pads} $supply_pads {
    dict set supply_pads $kind [lsort -dictionary $pads]
}

# raster clock pad group
set clock_group {raster_clk frame_sync status[0] status[1]}
set group_pitch 100.0

# pad placement
set pad_width 80.0
set ring_offset [expr {$seal_ring + $bond_pad + $io_depth}]
set row_length [expr {$die - 2 * $ring_offset}]
foreach {row slots} $sides {
    set pitch [expr {$row_length / [llength $slots]}]
    set group_slots [lmap name $clock_group {lsearch -exact $slots $name}]
    set slot 0
    foreach name $slots {
        if {[dict exists $supply_pads $name]} {
            set pads [dict get $supply_pads $name]
            set pad [lindex $pads 0]
            dict set supply_pads $name [lrange $pads 1 end]
        } else {
            set pad [dict get $signal_pads $name]
            dict unset signal_pads $name
        }
        if {$pad eq ""} {
            stop "no pad left for $name on $row"
        }
        set offset [expr {$ring_offset + ($slot + 0.5) * $pitch - $pad_width / 2}]
        set member [lsearch -exact $clock_group $name]
        if {$member >= 0} {
            set group_middle [expr {$ring_offset + ([lindex $group_slots 0] + [lindex $group_slots end] + 1) * $pitch / 2}]
            set offset [expr {$group_middle + ($member - ([llength $clock_group] - 1) / 2.0) * $group_pitch - $pad_width / 2}]
        }
        place_pad -row $row -location [expr {round($offset)}] $pad
        incr slot
    }
}
if {[dict size $signal_pads]} {
    stop "pads without a slot: [dict keys $signal_pads]"
}
dict for {kind pads} $supply_pads {
    if {[llength $pads]} {
        stop "$kind pads without a slot: $pads"
    }
}

# corners and I/O fill
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# pad supplies, joined before abutment so that the ring takes these nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# signal bond pads
set signal_cells [concat [get_cells -filter "ref_name == sg13g2_IOPadIn" *] [get_cells -filter "ref_name =~ sg13g2_IOPad*Out*" *]]
place_bondpad -bond bondpad_70x70 $signal_cells -offset [list 5.0 [expr {-$bond_pad}]]
remove_io_rows

# Signal terminals go on the pad cell's own pad pin at Metal5, because place_bondpad leaves them on
# the TopMetal2 bond pad and signal nets must stay on Metal1 to Metal5.
set terminal_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pad_pin NULL
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] isPad] && [[$iterm getMTerm] getName] eq "pad"} {
            set pad_pin $iterm
        }
    }
    if {$pad_pin eq "NULL"} {
        stop "[$bterm getName] has no pad cell"
    }
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set box [$pad_pin getBBox]
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $terminal_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
}

# Supply pads get their bond pads here, since place_bondpad serves only pads with a pad pin.
# Their block pins sit on the pad's own supply bus, because PSM does not join the shapes of one pad pin.
set dbu [$block getDbUnitsPerMicron]
set die_dbu [expr {round($die * $dbu)}]
set bond_size [expr {round($bond_pad * $dbu)}]
set ring_depth [expr {round(($seal_ring + $bond_pad + $io_depth) * $dbu)}]
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [[$inst getMaster] getName] -> kind]} continue
    set net [$block findNet [string toupper $kind]]
    set box [$inst getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] <= $ring_depth} {
        set side south
    } elseif {[$box yMin] >= $die_dbu - $ring_depth} {
        set side north
    } elseif {[$box xMax] <= $ring_depth} {
        set side west
    } else {
        set side east
    }

    set bond [odb::dbInst_create $block [[ord::get_db] findMaster bondpad_70x70] IO_BOND_[$inst getName]]
    switch $side {
        south { $bond setOrigin [expr {$middle_x - $bond_size / 2}] [expr {[$box yMin] - $bond_size}] }
        north { $bond setOrigin [expr {$middle_x - $bond_size / 2}] [$box yMax] }
        west  { $bond setOrigin [expr {[$box xMin] - $bond_size}] [expr {$middle_y - $bond_size / 2}] }
        east  { $bond setOrigin [$box xMax] [expr {$middle_y - $bond_size / 2}] }
    }
    $bond setPlacementStatus FIRM
    [$bond findITerm pad] connect $net

    set best {}
    foreach mpin [[[$inst getMaster] findMTerm [string tolower $kind]] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape yMin] < 5 * $dbu} continue
            set layer [$shape getTechLayer]
            set rank [expr {[$layer getRoutingLevel] * 1e12 + [$shape getDX] * [$shape getDY]}]
            if {$best eq "" || $rank > [lindex $best 0]} {
                set best [list $rank $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    lassign $best rank layer along_min depth_min along_max depth_max
    switch $side {
        south { set pin_box [list [expr {[$box xMin] + $along_min}] [expr {[$box yMin] + $depth_min}] [expr {[$box xMin] + $along_max}] [expr {[$box yMin] + $depth_max}]] }
        north { set pin_box [list [expr {[$box xMin] + $along_min}] [expr {[$box yMax] - $depth_max}] [expr {[$box xMin] + $along_max}] [expr {[$box yMax] - $depth_min}]] }
        west  { set pin_box [list [expr {[$box xMin] + $depth_min}] [expr {[$box yMin] + $along_min}] [expr {[$box xMin] + $depth_max}] [expr {[$box yMin] + $along_max}]] }
        east  { set pin_box [list [expr {[$box xMax] - $depth_max}] [expr {[$box yMin] + $along_min}] [expr {[$box xMax] - $depth_min}] [expr {[$box yMin] + $along_max}]] }
    }

    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net [$net getName]]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
        $bterm setSpecial
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}$pin_box
    $pin setPlacementStatus FIRM
}

# line-store macros
set columns {200.0 905.49}
set rows {200.0 745.4 1150.7 1696.1}
set orients {MX R0 MX R0}
set row_height 3.78
set site_width 0.48
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]

# macro instances
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
    stop "expected 8 line-store macros, found [llength $macros]"
}

# macro placement
foreach name $macros index {0 1 2 3 4 5 6 7} {
    set row [expr {$index / 2}]
    set column [expr {$index % 2}]
    set x [expr {$core_x + round([lindex $columns $column] / $site_width) * $site_width}]
    set y [expr {$core_y + round([lindex $rows $row] / $row_height) * $row_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation [lindex $orients $row]
}

# The 20 um gaps between macro columns and between back-to-back rows are walled in on Metal1 and
# Metal3, so every gap under 40 um between two macros is blocked for placement.
set widest_gap [expr {40 * $dbu}]
set macro_boxes [lmap name $macros {[$block findInst $name] getBBox}]
set gaps {}
foreach first $macro_boxes {
    foreach second $macro_boxes {
        set gap_x [expr {[$second xMin] - [$first xMax]}]
        set gap_y [expr {[$second yMin] - [$first yMax]}]
        set low_x [expr {max([$first xMin], [$second xMin])}]
        set high_x [expr {min([$first xMax], [$second xMax])}]
        set low_y [expr {max([$first yMin], [$second yMin])}]
        set high_y [expr {min([$first yMax], [$second yMax])}]
        if {$gap_x > 0 && $gap_x < $widest_gap && $high_y > $low_y} {
            lappend gaps [list [$first xMax] $low_y [$second xMin] $high_y]
        }
        if {$gap_y > 0 && $gap_y < $widest_gap && $high_x > $low_x} {
            lappend gaps [list $low_x [$first yMax] $high_x [$second yMin]]
        }
    }
}

# squares where gaps cross
foreach lower $gaps {
    foreach upper $gaps {
        lassign $lower x1 y1 x2 y2
        lassign $upper u1 v1 u2 v2
        if {$u1 == $x1 && $u2 == $x2 && $v1 > $y2 && $v1 - $y2 < $widest_gap} {
            lappend gaps [list $x1 $y2 $x2 $v1]
        }
    }
}
if {[llength $gaps] != 7} {
    stop "expected 7 gaps between macros, found [llength $gaps]"
}
foreach gap $gaps {
    odb::dbBlockage_create $block {*}$gap
}

# process monitor keep-out
set keep_out 250.0
set keep_x [expr {double([$core xMax]) / $dbu - $keep_out}]
set keep_y [expr {double([$core yMax]) / $dbu - $keep_out}]
set keep_box [list $keep_x $keep_y [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
odb::dbBlockage_create $block {*}[lmap value $keep_box {expr {round($value * $dbu)}}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[lmap value $keep_box {expr {round($value * $dbu)}}]
}

# macro halos and keep-out
cut_rows -halo_width_x 4.8 -halo_width_y 3.78

# rows short of the keep-out
set keep_x_dbu [expr {round($keep_x * $dbu)}]
set keep_y_dbu [expr {round($keep_y * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y_dbu || [$box xMax] <= $keep_x_dbu} continue
    set site [$row getSite]
    set origin [$row getOrigin]
    # A cell in the last site reaches into the keep-out by up to 0.21 um with its n-well, so the
    # rows beside it stop one site short.
    set sites [expr {($keep_x_dbu - [lindex $origin 0]) / [$site getWidth] - 1}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
}

check_macros
write_db $build/2_floorplan.odb
