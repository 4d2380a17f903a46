source flow/load_corners.tcl
source flow/procs.tcl

# design and constraints
read_db $::env(IR_ECO_INPUT)
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source flow/rc.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
file mkdir $reports

# fill cells out
set fillers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "removed $fillers fill cells"

# hot spot list
set squares {}
set hot_cells {}
set handle [open $::env(HOT_SPOTS)]
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        square { lappend squares [lrange $line 1 end] }
        cell { lappend hot_cells [lrange $line 1 end] }
        default { stop "unreadable line '$line' in $::env(HOT_SPOTS)" }
    }
}
close $handle
puts "[llength $squares] hot squares, [llength $hot_cells] hot cell rails"

proc um {value} {
    expr {round($value * $::dbu)}
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# supply grid of each net
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set grid($net_name,rails) {}
    set grid($net_name,TopMetal1) {}
    set grid($net_name,TopMetal2) {}
    set grid($net_name,stacks) {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                set bottom [[$via getBottomLayer] getName]
                # The copies are taken from the stacks and vias of the 4 um straps, never from the
                # wider ones under the rings and pads.
                set narrow [expr {[$box xMax] - [$box xMin] <= [um 4.0]}]
                if {$bottom eq "Metal1"} {
                    lappend grid($net_name,stacks) [$box getViaXY]
                    if {$narrow && ![info exists grid($net_name,template)]} {
                        set grid($net_name,template) [$box getViaXY]
                    }
                } elseif {$bottom eq "TopMetal1" && $narrow && [$box yMax] - [$box yMin] <= [um 4.0]
                          && ![info exists grid($net_name,top_via)]} {
                    set grid($net_name,top_via) $via
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "Metal1" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend grid($net_name,rails) $box
            } elseif {$layer in {TopMetal1 TopMetal2} && [$box getWireShapeType] eq "STRIPE"} {
                lappend grid($net_name,$layer) $box
            }
        }
    }
}

# stack template from pdngen
proc stack_template {net_name} {
    global block grid
    lassign $grid($net_name,template) center_x center_y
    set template {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL" || [[$via getTopLayer] getName] eq "TopMetal2"} continue
                lassign [$box getViaXY] x y
                if {$x == $center_x && $y == $center_y} {
                    lappend template [list via $via 0 0 [$box getWireShapeType]]
                }
            } elseif {[$box getWireShapeType] eq "DRCFILL"
                      && ([$box xMin] + [$box xMax]) / 2 == $center_x
                      && abs(([$box yMin] + [$box yMax]) / 2 - $center_y) <= 1} {
                lappend template [list wire [$box getTechLayer] [expr {[$box xMin] - $center_x}] [expr {[$box yMin] - $center_y}] \
                    [expr {[$box xMax] - $center_x}] [expr {[$box yMax] - $center_y}] [$box getWireShapeType]]
            }
        }
    }
    return $template
}

# stack templates
foreach net_name {VDD VSS} {
    dict set templates $net_name [stack_template $net_name]
    set vias [llength [lsearch -all -index 0 [dict get $templates $net_name] via]]
    if {$vias != 5} {
        stop "the via stack template of $net_name has $vias vias, not 5"
    }
}

# new supply wires
set swires {}
proc eco_swire {net_name} {
    global block swires
    if {![dict exists $swires $net_name]} {
        dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    }
    dict get $swires $net_name
}

# add a stack
proc add_stack {net_name x y} {
    global templates grid
    set swire [eco_swire $net_name]
    foreach part [dict get $templates $net_name] {
        if {[lindex $part 0] eq "via"} {
            lassign $part - via dx dy type
            odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] $type
        } else {
            lassign $part - layer x1 y1 x2 y2 type
            odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $type
        }
    }
    lappend grid($net_name,stacks) [list $x $y]
    foreach shape [stack_shapes $net_name $x $y] {
        file_shape $net_name {*}$shape
    }
}

# stack in a box
proc has_stack {net_name x1 y1 x2 y2} {
    global grid
    foreach center $grid($net_name,stacks) {
        lassign $center x y
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 1
        }
    }
    return 0
}

# blocked areas
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction getInstance] eq "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# tile filing
set tile [um 20]
proc file_shape {net_name layer x1 y1 x2 y2} {
    global filed tile
    for {set tile_x [expr {$x1 / $tile}]} {$tile_x <= $x2 / $tile} {incr tile_x} {
        for {set tile_y [expr {$y1 / $tile}]} {$tile_y <= $y2 / $tile} {incr tile_y} {
            lappend filed($net_name,$layer,$tile_x,$tile_y) [list $x1 $y1 $x2 $y2]
        }
    }
}

# via shapes at a point
proc via_shapes {via x y} {
    set shapes {}
    foreach part [$via getBoxes] {
        lappend shapes [list [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
    }
    return $shapes
}

# supply shapes by tile
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                foreach shape [via_shapes $via {*}[$box getViaXY]] {
                    file_shape $net_name {*}$shape
                }
            } else {
                file_shape $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# spacing and keep-out check
proc shapes_free {net_name shapes} {
    global blocked filed tile tech
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$layer ne "TopMetal1" && $layer ne "TopMetal2"} {
            foreach box $blocked {
                lassign $box left bottom right top
                if {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top} {
                    return 0
                }
            }
        }
        set space [[$tech findLayer $layer] getSpacing]
        set x1 [expr {$x1 - $space}]
        set y1 [expr {$y1 - $space}]
        set x2 [expr {$x2 + $space}]
        set y2 [expr {$y2 + $space}]
        for {set tile_x [expr {$x1 / $tile}]} {$tile_x <= $x2 / $tile} {incr tile_x} {
            for {set tile_y [expr {$y1 / $tile}]} {$tile_y <= $y2 / $tile} {incr tile_y} {
                if {![info exists filed($other,$layer,$tile_x,$tile_y)]} continue
                foreach box $filed($other,$layer,$tile_x,$tile_y) {
                    lassign $box left bottom right top
                    if {$x2 > $left && $x1 < $right && $y2 > $bottom && $y1 < $top} {
                        return 0
                    }
                }
            }
        }
    }
    return 1
}

# stack shapes at a point
proc stack_shapes {net_name x y} {
    global templates
    set shapes {}
    foreach part [dict get $templates $net_name] {
        if {[lindex $part 0] eq "via"} {
            lassign $part - via dx dy
            lappend shapes {*}[via_shapes $via [expr {$x + $dx}] [expr {$y + $dy}]]
        } else {
            lassign $part - layer x1 y1 x2 y2
            lappend shapes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $shapes
}

proc stack_free {net_name x y} {
    shapes_free $net_name [stack_shapes $net_name $x $y]
}

# Each hot square is fed first by the stacks that pdngen left out where a strap of its net crosses
# its rails within 60 um (beside the macro halos). A square that none of these reaches gets a new
# TopMetal1 strap from the nearest TopMetal2 strap of its net, with a stack onto each of its rails.
set stacks_added 0
set straps_added 0
set repairs {}
array set added_stacks {VDD {} VSS {}}
foreach square $squares {
    lassign $square net_name square_x square_y drop
    set x1 [um $square_x]
    set y1 [um $square_y]
    set x2 [um [expr {$square_x + 10.0}]]
    set y2 [um [expr {$square_y + 10.0}]]
    foreach rail $grid($net_name,rails) {
        if {![overlaps $rail [expr {$x1 - [um 60]}] $y1 [expr {$x2 + [um 60]}] $y2]} continue
        set rail_y [expr {([$rail yMin] + [$rail yMax]) / 2}]
        foreach strap $grid($net_name,TopMetal1) {
            set strap_x [expr {([$strap xMin] + [$strap xMax]) / 2}]
            if {$strap_x < $x1 - [um 60] || $strap_x > $x2 + [um 60]} continue
            if {$strap_x < [$rail xMin] || $strap_x > [$rail xMax]} continue
            if {$rail_y < [$strap yMin] || $rail_y > [$strap yMax]} continue
            if {[has_stack $net_name [$strap xMin] [expr {$rail_y - 10}] [$strap xMax] [expr {$rail_y + 10}]]} continue
            if {![stack_free $net_name $strap_x $rail_y]} continue
            add_stack $net_name $strap_x $rail_y
            lappend added_stacks($net_name) [list $strap_x $rail_y]
            incr stacks_added
            lappend repairs [format "%-4s %8.1f %8.1f %7.2f  stack under the strap at x %.1f on the rail at y %.2f" $net_name $square_x $square_y $drop \
                [expr {double($strap_x) / $dbu}] [expr {double($rail_y) / $dbu}]]
        }
    }
}

# new straps for unfed squares
foreach square $squares {
    lassign $square net_name square_x square_y drop
    set x1 [um $square_x]
    set y1 [um $square_y]
    set x2 [um [expr {$square_x + 10.0}]]
    set y2 [um [expr {$square_y + 10.0}]]
    set fed 0
    foreach center $added_stacks($net_name) {
        lassign $center x y
        if {$x >= $x1 - [um 60] && $x <= $x2 + [um 60] && $y >= $y1 && $y <= $y2} {
            set fed 1
        }
    }
    if {$fed} {
        lappend repairs [format "%-4s %8.1f %8.1f %7.2f  fed by the stacks added within 60 um" $net_name $square_x $square_y $drop]
        continue
    }
    set rails {}
    foreach rail $grid($net_name,rails) {
        if {[overlaps $rail $x1 $y1 $x2 $y2]} {
            lappend rails $rail
        }
    }

    # strap shifted until clear
    set half [um 2.0]
    set center_y [expr {($y1 + $y2) / 2}]
    set placed 0
    foreach shift {0 4 -4 8 -8 12 -12 16 -16 20 -20} {
        set strap_x [expr {($x1 + $x2) / 2 + [um $shift]}]
        set nearest ""
        foreach strap $grid($net_name,TopMetal2) {
            if {[$strap xMin] > $strap_x - $half || [$strap xMax] < $strap_x + $half} continue
            set strap_y [expr {([$strap yMin] + [$strap yMax]) / 2}]
            if {$nearest eq "" || abs($strap_y - $center_y) < abs($nearest - $center_y)} {
                set nearest $strap_y
            }
        }
        if {$nearest eq ""} continue
        set low [expr {min($nearest - $half, $y1 - [um 5])}]
        set high [expr {max($nearest + $half, $y2 + [um 5])}]
        set strap_shapes [concat [list [list TopMetal1 [expr {$strap_x - $half}] $low [expr {$strap_x + $half}] $high]] \
            [via_shapes $grid($net_name,top_via) $strap_x $nearest]]
        if {![shapes_free $net_name $strap_shapes]} continue
        set feeds {}
        foreach rail $rails {
            set rail_y [expr {([$rail yMin] + [$rail yMax]) / 2}]
            if {$strap_x < [$rail xMin] || $strap_x > [$rail xMax]} continue
            if {[stack_free $net_name $strap_x $rail_y]} {
                lappend feeds $rail_y
            }
        }
        if {![llength $feeds]} continue
        set swire [eco_swire $net_name]
        odb::dbSBox_create $swire [$tech findLayer TopMetal1] [expr {$strap_x - $half}] $low [expr {$strap_x + $half}] $high STRIPE
        odb::dbSBox_create $swire $grid($net_name,top_via) $strap_x $nearest STRIPE
        foreach shape $strap_shapes {
            file_shape $net_name {*}$shape
        }
        foreach rail_y $feeds {
            add_stack $net_name $strap_x $rail_y
            lappend added_stacks($net_name) [list $strap_x $rail_y]
            incr stacks_added
        }
        incr straps_added
        lappend repairs [format "%-4s %8.1f %8.1f %7.2f  strap at x %.1f from y %.1f to %.1f, %d stacks" $net_name $square_x $square_y $drop \
            [expr {double($strap_x) / $dbu}] [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [llength $feeds]]
        set placed 1
        break
    }
    if {!$placed} {
        lappend repairs [format "%-4s %8.1f %8.1f %7.2f  remains: no room for a strap or stack within 20 um" $net_name $square_x $square_y $drop]
    }
}

# clock tree drivers
set clock_cells {}
foreach clock [all_clocks] {
    foreach net [sta::find_clk_nets $clock] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} continue
            dict set clock_cells [$inst getName] 1
        }
    }
}

# Hot clock buffers go to the quietest square within 40 um. Every other cell is locked while the
# moved ones are legalized, so that only they move, and the incremental global route gives their
# nets new guides.
global_route_layers
global_route -start_incremental
set moved {}
foreach entry $hot_cells {
    lassign $entry net_name name x y drop target_x target_y target_drop
    if {![dict exists $clock_cells $name] || [dict exists $moved $name]} continue
    set inst [$block findInst $name]
    if {$target_drop >= $drop} {
        lappend repairs [format "%-4s %s %7.2f  remains: no quieter square within 40 um" $net_name $name $drop]
        continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {[um $target_x] - [$master getWidth] / 2}] [expr {[um $target_y] - [$master getHeight] / 2}]
    dict set moved $name [list $net_name $x $y $drop $target_drop]
}
# legalize moved buffers
if {[dict size $moved]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement {40 40}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
dict for {name entry} $moved {
    lassign $entry net_name x y drop target_drop
    lassign [[$block findInst $name] getLocation] new_x new_y
    lappend repairs [format "%-4s %s %7.2f  moved from %.1f %.1f to %.1f %.1f, square below %.2f mV" $net_name $name $drop $x $y \
        [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}] $target_drop]
}
global_route -end_incremental -congestion_report_file $reports/ir_repair_congestion.rpt

# summary and save
global_connect
check_supplies
set changes [expr {$stacks_added + $straps_added + [dict size $moved]}]
set table [open $reports/ir_repair.txt w]
puts $table [join $repairs \n]
puts $table "stacks added $stacks_added, straps added $straps_added, clock buffers moved [dict size $moved]"
close $table
puts [join $repairs \n]
puts "ir_repair: stacks added $stacks_added, straps added $straps_added, clock buffers moved [dict size $moved]"
puts "ir_repair: changes $changes"
write_db $::env(IR_ECO_OUTPUT)
