# abstracts and database
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_db $::env(DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "ok   $message"
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# core area
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $dbu}]
set core_y [expr {[$core yMin] / $dbu}]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

# north-east keep-out
set keep_size 250.0
set keep [list [expr {[$core xMax] - round($keep_size * $dbu)}] [expr {[$core yMax] - round($keep_size * $dbu)}] [$core xMax] [$core yMax]]
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]

# objects in the keep-out
set inside {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] || [[$inst getMaster] getType] eq "COVER"} continue
    if {[overlaps [$inst getBBox] {*}$keep]} {
        lappend inside [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keep]} {
        lappend inside "row [$row getName]"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![overlaps $shape {*}$keep]} continue
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                set layer [$via getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] < $top_level} {
                lappend inside "[$net getName] [$layer getName] shape"
            }
        }
    }
}

# routed wires path by path, since a wire's bounding box comes back as an optional
set top_signal [$tech findLayer Metal5]
set high {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set layers {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getBottomLayer]
                lappend layers [[$via getTopLayer] getName]
            } else {
                set layer [$shape getTechLayer]
                lappend layers [$layer getName]
            }
            if {[overlaps $shape {*}$keep] && [$layer getRoutingLevel] < $top_level} {
                lappend inside "[$net getName] wire"
            }
        }
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach layer [lsort -unique $layers] {
        if {[[$tech findLayer $layer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
            lappend high "[$net getName] on $layer"
        }
    }
}
# keep-out blockages
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [lindex $keep 0] && [$box yMin] <= [lindex $keep 1] && [$box xMax] >= [lindex $keep 2] && [$box yMax] >= [lindex $keep 3]} {
        incr blocked
    }
}
set layers_blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $keep 0] && [$box yMin] <= [lindex $keep 1] && [$box xMax] >= [lindex $keep 2] && [$box yMax] >= [lindex $keep 3]} {
        lappend layers_blocked [[$box getTechLayer] getName]
    }
}
if {[llength $inside]} {
    fail "keep-out holds [llength $inside] objects below TopMetal1, first [lrange $inside 0 4]"
} elseif {!$blocked} {
    fail "keep-out has no placement blockage"
} elseif {[llength [lsort -unique $layers_blocked]] != 5} {
    fail "keep-out routing blockage covers [lsort -unique $layers_blocked]"
} else {
    pass "keep-out empty below TopMetal1 and blocked on Metal1 to Metal5"
}

# utilization outside the keep-out
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master getType] in {COVER CORE_SPACER CORE_WELLTAP}} continue
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set utilization [expr {100.0 * $cell_area / ($core_area - $keep_size * $keep_size)}]
if {$utilization > 55.0 || $utilization < 45.0} {
    fail [format "utilization %.1f%%, target 53%%" $utilization]
} else {
    pass [format "utilization %.1f%%, target 53%%" $utilization]
}

# pad sides
set die [$block getDieArea]
set ring_depth [expr {round(320.0 * $dbu)}]
set expected {
    west  {pads 21 VDD 2 VSS 2 IOVDD 0 IOVSS 0 signals {vid_clk vid_d*}}
    east  {pads 27 VDD 2 VSS 2 IOVDD 1 IOVSS 1 signals {dac_clk dac_d*}}
    north {pads 8 VDD 1 VSS 1 IOVDD 1 IOVSS 1 signals {raster_clk frame_sync status*}}
    south {pads 12 VDD 1 VSS 1 IOVDD 1 IOVSS 1 signals {rst_n tck tms tdi tdo trst_n test_mode scan_en}}
}
set found [dict create]
foreach side {west east north south} {
    dict set found $side {pads 0 VDD 0 VSS 0 IOVDD 0 IOVSS 0 signals {} width 0}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getName] eq "sg13g2_Corner"} continue
    set box [$inst getBBox]
    if {[$box yMax] <= [$die yMin] + $ring_depth} {
        set side south
    } elseif {[$box yMin] >= [$die yMax] - $ring_depth} {
        set side north
    } elseif {[$box xMax] <= [$die xMin] + $ring_depth} {
        set side west
    } else {
        set side east
    }
    dict with found $side {
        set width [expr {$width + [$master getWidth]}]
    }
    if {![string match sg13g2_IOPad* [$master getName]]} continue
    dict with found $side {
        incr pads
        if {[regexp {^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$} [$master getName] -> kind]} {
            incr [string toupper $kind]
        }
        set pad_pin [$inst findITerm pad]
        if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
            foreach bterm [[$pad_pin getNet] getBTerms] {
                lappend signals [$bterm getName]
            }
        }
    }
}
set row_width [expr {[$die dx] - 2 * round(320.0 * $dbu)}]
dict for {side want} $expected {
    set have [dict get $found $side]
    set problems {}
    foreach key {pads VDD VSS IOVDD IOVSS} {
        if {[dict get $have $key] != [dict get $want $key]} {
            lappend problems "$key [dict get $have $key] of [dict get $want $key]"
        }
    }
    foreach signal [dict get $have signals] {
        set matched 0
        foreach pattern [dict get $want signals] {
            if {[string match $pattern $signal]} {
                set matched 1
            }
        }
        if {!$matched} {
            lappend problems "$signal on the wrong side"
        }
    }
    if {[dict get $have width] != $row_width} {
        lappend problems "pads and fillers [expr {[dict get $have width] / $dbu}] um of [expr {$row_width / $dbu}] um"
    }
    if {[llength $problems]} {
        fail "$side side: [join $problems {, }]"
    } else {
        pass "$side side: [dict get $have pads] pads, row closed"
    }
}

# macros against the region table
set columns {200.0 905.49}
set rows {200.0 745.4 1150.7 1696.1}
set orients {MX R0 MX R0}
set slots {}
foreach row $rows orient $orients {
    foreach column $columns {
        lappend slots [list $column $row $orient]
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] line-store macros, expected 8"
}
set misplaced {}
foreach inst $macros {
    set box [$inst getBBox]
    set x [expr {[$box xMin] / $dbu - $core_x}]
    set y [expr {[$box yMin] / $dbu - $core_y}]
    set matched 0
    foreach slot $slots {
        lassign $slot slot_x slot_y slot_orient
        if {abs($x - $slot_x) <= 0.5 && abs($y - $slot_y) <= 1.9 && [$inst getOrient] eq $slot_orient} {
            set matched 1
        }
    }
    if {!$matched} {
        lappend misplaced [format "%s at %.2f %.2f %s" [$inst getName] $x $y [$inst getOrient]]
    }
}
if {[llength $misplaced]} {
    fail "macros off the region table: [join $misplaced {; }]"
} else {
    pass "8 macros on the region table, rows 1 and 3 FS, rows 2 and 4 N"
}

# narrow macro gaps
set macro_boxes [lmap inst $macros {$inst getBBox}]
set gaps {}
foreach first $macro_boxes {
    foreach second $macro_boxes {
        set low_x [expr {max([$first xMin], [$second xMin])}]
        set high_x [expr {min([$first xMax], [$second xMax])}]
        set low_y [expr {max([$first yMin], [$second yMin])}]
        set high_y [expr {min([$first yMax], [$second yMax])}]
        set gap_x [expr {[$second xMin] - [$first xMax]}]
        set gap_y [expr {[$second yMin] - [$first yMax]}]
        if {$gap_x > 0 && $gap_x < 40 * $dbu && $high_y > $low_y} {
            lappend gaps [list [$first xMax] $low_y [$second xMin] $high_y]
        }
        if {$gap_y > 0 && $gap_y < 40 * $dbu && $high_x > $low_x} {
            lappend gaps [list $low_x [$first yMax] $high_x [$second yMin]]
        }
    }
}
set open_gaps 0
set cells_in_gaps 0
foreach gap $gaps {
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= [lindex $gap 0] && [$box yMin] <= [lindex $gap 1] && [$box xMax] >= [lindex $gap 2] && [$box yMax] >= [lindex $gap 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        incr open_gaps
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] eq "COVER"} continue
    foreach gap $gaps {
        if {[overlaps [$inst getBBox] {*}$gap]} {
            incr cells_in_gaps
            break
        }
    }
}
if {![llength $gaps]} {
    fail "no gaps found between macros"
} elseif {$open_gaps || $cells_in_gaps} {
    fail "macro gaps: $open_gaps of [llength $gaps] without a placement blockage, $cells_in_gaps cells inside"
} else {
    pass "[llength $gaps] gaps between macros blocked and empty"
}

# signal layers and terminals
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} {
                lappend high "[$bterm getName] terminal on [[$box getTechLayer] getName]"
            }
        }
    }
}
set max_level [$block getMaxRoutingLayer]
if {$max_level != [$top_signal getRoutingLevel]} {
    fail "signal routing layers end at level $max_level, expected Metal5"
} elseif {[llength $high]} {
    fail "signal shapes above Metal5: [lrange $high 0 4]"
} else {
    pass "signals on Metal1 to Metal5"
}

# overall verdict
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: passed"
