set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set folder $::env(IR)
set nets {VDD VSS}

# sign-off takes the virus power, and the target holds at 1.25 times it
set scale 1.25
set share 0.70

# input checks
foreach net $nets {
    if {![file readable $folder/$net.current.csv]} {
        puts "current_density: FAIL, no $folder/$net.current.csv"
        exit 1
    }
}
if {![file readable $::env(DB)]} {
    puts "current_density: FAIL, no database $::env(DB)"
    exit 1
}
read_db $::env(DB)

# LEF DC current limits
set limits {}
set lef [open $platform/lef/sg13g2_tech.lef]
while {[gets $lef line] >= 0} {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {[regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> value]} {
        dict set limits $layer $value
    }
}
close $lef

# database units and tile
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tile [expr {round(20.0 * $dbu)}]

# orientation transform
proc transform {orient origin x y} {
    lassign $origin origin_x origin_y
    switch $orient {
        R0 { set point [list $x $y] }
        R90 { set point [list [expr {-$y}] $x] }
        R180 { set point [list [expr {-$x}] [expr {-$y}]] }
        R270 { set point [list $y [expr {-$x}]] }
        MY { set point [list [expr {-$x}] $y] }
        MYR90 { set point [list [expr {-$y}] [expr {-$x}]] }
        MX { set point [list $x [expr {-$y}]] }
        MXR90 { set point [list $y $x] }
    }
    list [expr {[lindex $point 0] + $origin_x}] [expr {[lindex $point 1] + $origin_y}]
}

# shape index by tile
proc file_shape {net kind layer x1 y1 x2 y2 {cuts 0}} {
    global shapes tile
    set shape [list $x1 $y1 $x2 $y2 $cuts $layer]
    for {set tile_x [expr {$x1 / $tile}]} {$tile_x <= $x2 / $tile} {incr tile_x} {
        for {set tile_y [expr {$y1 / $tile}]} {$tile_y <= $y2 / $tile} {incr tile_y} {
            dict lappend shapes "$net $kind $layer $tile_x $tile_y" $shape
        }
    }
}

# supply shapes of a net
proc file_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no supply net $name in the database"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                file_shape $name wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] center_x center_y
            set cuts 0
            foreach part [$via getBoxes] {
                if {[[$part getTechLayer] getType] eq "CUT"} {
                    incr cuts
                    continue
                }
                file_shape $name via [[$part getTechLayer] getName] \
                    [expr {$center_x + [$part xMin]}] [expr {$center_y + [$part yMin]}] \
                    [expr {$center_x + [$part xMax]}] [expr {$center_y + [$part yMax]}]
            }
            set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
            file_shape $name cut $pair [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isPad]} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                lassign [transform [$inst getOrient] [$inst getOrigin] [$box xMin] [$box yMin]] x1 y1
                lassign [transform [$inst getOrient] [$inst getOrigin] [$box xMax] [$box yMax]] x2 y2
                file_shape $name pin [[$box getTechLayer] getName] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
            }
        }
    }
}

# filed shapes at a point
proc shapes_at {net kind layer x y} {
    global shapes tile
    set key "$net $kind $layer [expr {$x / $tile}] [expr {$y / $tile}]"
    if {![dict exists $shapes $key]} {
        return {}
    }
    set found {}
    foreach shape [dict get $shapes $key] {
        lassign $shape x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            lappend found $shape
        }
    }
    return $found
}

# segment width at one end
proc width_at {net layer x y direction} {
    foreach kind {wire via pin} {
        set widest 0
        foreach shape [shapes_at $net $kind $layer $x $y] {
            lassign $shape x1 y1 x2 y2
            switch $direction {
                horizontal { set across [expr {$y2 - $y1}] }
                vertical { set across [expr {$x2 - $x1}] }
                default { set across [expr {min($x2 - $x1, $y2 - $y1)}] }
            }
            set widest [expr {max($widest, $across)}]
        }
        if {$widest > 0} {
            return $widest
        }
    }
    return 0
}

# The solver joins a via to the nearest node of each layer, which can lie a few um outside the via.
proc nearest_via {net layer0 layer1 x y} {
    global shapes tile
    set best ""
    set best_distance [expr {10 * $tile}]
    for {set tile_x [expr {$x / $tile - 1}]} {$tile_x <= $x / $tile + 1} {incr tile_x} {
        for {set tile_y [expr {$y / $tile - 1}]} {$tile_y <= $y / $tile + 1} {incr tile_y} {
            foreach pair [list $layer0-$layer1 $layer1-$layer0] {
                set key "$net cut $pair $tile_x $tile_y"
                if {![dict exists $shapes $key]} continue
                foreach shape [dict get $shapes $key] {
                    lassign $shape x1 y1 x2 y2
                    set distance [expr {max($x1 - $x, $x - $x2, 0) + max($y1 - $y, $y - $y2, 0)}]
                    if {$distance < $best_distance} {
                        set best $shape
                        set best_distance $distance
                    }
                }
            }
        }
    }
    if {$best_distance > $tile / 2} {
        return ""
    }
    return $best
}

# file both nets
set shapes {}
foreach net $nets {
    file_net $net
}

# segments and vias
set worst {}
set misses 0
set segments 0
set in_cells 0
set in_cells_current 0.0
foreach net $nets {
    set csv [open $folder/$net.current.csv]
    gets $csv header
    if {$header ne "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"} {
        puts "current_density: FAIL, $folder/$net.current.csv has the header '$header'"
        exit 1
    }
    set vias {}
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
        if {![string is double -strict $current]} {
            puts "current_density: FAIL, unreadable row '$line' in $net.current.csv"
            exit 1
        }
        incr segments
        set current [expr {abs($current) * 1000.0 * $scale}]
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]

        # via current summed over cuts
        if {$layer0 ne $layer1} {
            set shape [nearest_via $net $layer0 $layer1 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
            if {$shape eq ""} {
                puts "current_density: FAIL, no via of $net between $layer0 and $layer1 at [expr {$x0 / $dbu}] [expr {$y0 / $dbu}]"
                exit 1
            }
            if {![dict exists $vias $shape]} {
                dict set vias $shape 0.0
            }
            dict set vias $shape [expr {[dict get $vias $shape] + $current}]
            continue
        }

        if {$x0 == $x1} {
            set direction vertical
        } elseif {$y0 == $y1} {
            set direction horizontal
        } else {
            set direction oblique
        }
        set width [expr {min([width_at $net $layer0 $x0 $y0 $direction], [width_at $net $layer0 $x1 $y1 $direction])}]
        if {$width == 0} {
            # The solver ties each cell's own supply pin to the rail, and such a segment ends on no drawn supply shape.
            incr in_cells
            set in_cells_current [expr {max($in_cells_current, $current)}]
            continue
        }
        set density [expr {$current / ($width / $dbu)}]
        set limit [expr {$share * [dict get $limits $layer0]}]
        if {$density > $limit} {
            incr misses
        }
        if {![dict exists $worst $layer0] || $density / $limit > [lindex [dict get $worst $layer0] 0]} {
            dict set worst $layer0 [list [expr {$density / $limit}] $density $limit "$net at [expr {$x0 / $dbu}] [expr {$y0 / $dbu}], [expr {$width / $dbu}] um wide"]
        }
    }
    close $csv

    # vias against the limit
    dict for {shape current} $vias {
        lassign $shape x1 y1 x2 y2 cuts pair
        set cut [[[$tech findLayer [lindex [split $pair -] 0]] getUpperLayer] getName]
        set density [expr {$current / $cuts}]
        set limit [expr {$share * [dict get $limits $cut]}]
        if {$density > $limit} {
            incr misses
        }
        if {![dict exists $worst $cut] || $density / $limit > [lindex [dict get $worst $cut] 0]} {
            dict set worst $cut [list [expr {$density / $limit}] $density $limit "$net at [expr {($x1 + $x2) / 2 / $dbu}] [expr {($y1 + $y2) / 2 / $dbu}], $cuts cuts"]
        }
    }
}
if {!$segments} {
    puts "current_density: FAIL, the current files hold no segment"
    exit 1
}

# worst per layer
puts [format "%-10s %10s %10s %7s  %s" layer worst limit used "where (mA per um or per cut, at $scale times the sign-off power)"]
foreach layer [lsort [dict keys $worst]] {
    lassign [dict get $worst $layer] ratio density limit where
    puts [format "%-10s %10.4f %10.4f %6.1f%%  %s" $layer $density $limit [expr {100.0 * $ratio}] $where]
}
puts [format "%d segments read, %d into cell pins left out (largest %.3f mA)" $segments $in_cells $in_cells_current]
if {$misses} {
    puts "current_density: FAIL, $misses segments and vias over 70% of the DC limit"
    exit 1
}
puts "current_density: PASS"
