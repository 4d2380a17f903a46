# OpenROAD's abstract of a macro carries no gate or metal of the macro's own, so check_antennas
# cannot see a net that crosses a macro edge. Every macro input, and every gate that a macro output
# drives, gets an antenna diode beside its pin, whatever the route. A tied input is left out,
# because tie repair gives it a tie cell of its own beside the pin, and a diode on a tie net
# would get one too.

# pins that need a diode beside them
proc macro_diode_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set driver [$net getFirstOutput]
                if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
                lappend pins $iterm
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
                        lappend pins $load
                    }
                }
            }
        }
    }
    return $pins
}

# diodes on each net, as pin centres
proc macro_diode_positions {} {
    set positions {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
        set iterm [$inst findITerm A]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend positions [$net getName] [list $x $y]
    }
    return $positions
}

# distance from a pin to the nearest diode on its net, or -1 without one
proc macro_diode_distance {iterm positions} {
    set name [[$iterm getNet] getName]
    if {![dict exists $positions $name]} {
        return -1
    }
    lassign [$iterm getAvgXY] found x y
    set nearest -1
    foreach position [dict get $positions $name] {
        lassign $position diode_x diode_y
        set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
        if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# Before global placement each diode takes the free site nearest its pin and stays there. The
# macro pins take theirs first, then the registers that flow/place_line_store.tcl sets at the pin
# edge. A gate that is not yet placed gets its diode at the global route.
proc reserve_macro_diodes {reach} {
    global taken
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set reach_dbu [expr {round($reach * $dbu)}]

    # rows by height, with their taken sites
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        dict lappend rows [$box yMin] [list $row [$box xMin] [$box xMax] $site]
    }
    if {[array exists taken]} {
        foreach row [$block getRows] {
            set key [$row getName]
            if {![info exists taken($key)]} continue
            set left [[$row getBBox] xMin]
            set site [[$row getSite] getWidth]
            foreach span $taken($key) {
                lassign $span start end
                for {set index [expr {($start - $left) / $site}]} {$index * $site + $left < $end} {incr index} {
                    set occupied($key,$index) 1
                }
            }
        }
    } else {
        foreach inst [$block getInsts] {
            if {![$inst isPlaced] || ![[$inst getMaster] isCore]} continue
            set box [$inst getBBox]
            if {![dict exists $rows [$box yMin]]} continue
            foreach entry [dict get $rows [$box yMin]] {
                lassign $entry row left right site
                if {[$box xMax] <= $left || [$box xMin] >= $right} continue
                set key [$row getName]
                for {set index [expr {([$box xMin] - $left) / $site}]} {$index * $site + $left < [$box xMax]} {incr index} {
                    set occupied($key,$index) 1
                }
            }
        }
    }
    set heights [lsort -integer [dict keys $rows]]
    set blockages [lmap blockage [$block getBlockages] {set box [$blockage getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set width [$master getWidth]
    set height [$master getHeight]

    set index 0
    foreach inst [$block getInsts] {
        if {[regexp {^macro_diode_([0-9]+)$} [$inst getName] -> number] && $number >= $index} {
            set index [expr {$number + 1}]
        }
    }
    set positions [macro_diode_positions]
    set added 0
    foreach iterm [macro_diode_pins] {
        set owner [$iterm getInst]
        if {![$owner isPlaced]} continue
        set distance [macro_diode_distance $iterm $positions]
        if {$distance >= 0 && $distance <= $reach_dbu} continue
        lassign [$iterm getAvgXY] found x y
        set best {}
        foreach row_y $heights {
            set distance_y [expr {abs($row_y + $height / 2 - $y)}]
            if {$distance_y > $reach_dbu} continue
            foreach entry [dict get $rows $row_y] {
                lassign $entry row left right site
                set key [$row getName]
                set wanted [expr {round(double($x - $width / 2 - $left) / $site)}]
                set sites [expr {$width / $site}]
                set last [expr {($right - $left) / $site - $sites}]
                for {set offset 0} {$offset * $site + $distance_y <= $reach_dbu} {incr offset} {
                    if {$best ne "" && $offset * $site + $distance_y >= [lindex $best 0]} break
                    foreach start [list [expr {$wanted - $offset}] [expr {$wanted + $offset}]] {
                        if {$start < 0 || $start > $last} continue
                        set free 1
                        for {set step 0} {$step < $sites} {incr step} {
                            if {[info exists occupied($key,[expr {$start + $step}])]} {
                                set free 0
                                break
                            }
                        }
                        if {!$free} continue
                        set origin_x [expr {$left + $start * $site}]
                        foreach box $blockages {
                            lassign $box x1 y1 x2 y2
                            if {$origin_x < $x2 && $origin_x + $width > $x1 && $row_y < $y2 && $row_y + $height > $y1} {
                                set free 0
                                break
                            }
                        }
                        if {!$free} continue
                        set best [list [expr {$offset * $site + $distance_y}] $row $start $origin_x $row_y]
                        break
                    }
                    if {$best ne "" && [lindex $best 1] eq $row} break
                }
            }
        }
        if {$best eq ""} {
            stop "no free site within $reach um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lassign $best cost row start origin_x origin_y
        set key [$row getName]
        for {set step 0} {$step < $width / [[$row getSite] getWidth]} {incr step} {
            set occupied($key,[expr {$start + $step}]) 1
        }
        if {[array exists taken]} {
            lappend taken($key) [list $origin_x [expr {$origin_x + $width}]]
        }
        set inst [odb::dbInst_create $block $master macro_diode_$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $origin_x $origin_y
        $inst setPlacementStatus FIRM
        [$inst findITerm A] connect [$iterm getNet]
        incr index
        incr added
    }
    puts "macro diodes: $added placed beside their pins"
}

# A spare diode may leave its net without a load, where a repair buffer drove it alone. Such a
# buffer goes with it, and so does a buffer chain in front of it; a spare behind any other
# driver stays.
proc diode_spare_free {inst} {
    set net [[$inst findITerm A] getNet]
    set skip $inst
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $skip} {
                return 1
            }
        }
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set skip [$driver getInst]
        set net [[$skip findITerm A] getNet]
    }
    return 0
}

proc diode_release {net} {
    set removed 0
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return $removed
            }
        }
        if {[llength [$net getBTerms]]} {
            return $removed
        }
        set buffer [[$net getFirstOutput] getInst]
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

# after a repair
proc add_macro_diodes {reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set reach_dbu [expr {round($reach * $dbu)}]

    # Each pin claims the nearest diode on its net within reach. A macro diode that no pin claims
    # is a spare, left where a repair moved its pin onto a new net, and the nearest pin without a
    # diode takes it back before a new diode is made. Antenna repair's own diodes stay put.
    set diodes {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set net [[$inst findITerm A] getNet]
        lassign [[$inst findITerm A] getAvgXY] found x y
        dict lappend diodes [expr {$net eq "NULL" ? "" : [$net getName]}] [list $inst $x $y]
    }
    set pins [macro_diode_pins]
    set unserved {}
    foreach iterm $pins {
        set name [[$iterm getNet] getName]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set nearest -1
        set choice ""
        if {[dict exists $diodes $name]} {
            foreach entry [dict get $diodes $name] {
                lassign $entry inst x y
                if {[info exists claimed($inst)]} continue
                set gap [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
                if {$gap <= $reach_dbu && ($nearest < 0 || $gap < $nearest)} {
                    set nearest $gap
                    set choice $inst
                }
            }
        }
        if {$choice ne ""} {
            set claimed($choice) 1
        } else {
            lappend unserved $iterm
        }
    }
    set spares {}
    dict for {name entries} $diodes {
        foreach entry $entries {
            set inst [lindex $entry 0]
            if {![info exists claimed($inst)] && [string match macro_diode_* [$inst getName]] && [diode_spare_free $inst]} {
                lappend spares $entry
            }
        }
    }

    set reused 0
    set removed 0
    foreach iterm $unserved {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set nearest -1
        set choice -1
        for {set spare 0} {$spare < [llength $spares]} {incr spare} {
            lassign [lindex $spares $spare] inst x y
            set gap [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$gap <= $reach_dbu && ($nearest < 0 || $gap < $nearest)} {
                set nearest $gap
                set choice $spare
            }
        }
        if {$choice < 0} continue
        set inst [lindex $spares $choice 0]
        set spares [lreplace $spares $choice $choice]
        set diode_pin [$inst findITerm A]
        set old_net [$diode_pin getNet]
        $diode_pin disconnect
        $diode_pin connect [$iterm getNet]
        incr removed [diode_release $old_net]
        incr reused
    }
    puts "macro diodes: [llength $pins] pins, $reused spares taken back, $removed buffers left without a load removed"
    reserve_macro_diodes $reach
}

# Every pin must have its diode within reach once the cells are legal.
proc check_macro_diodes {reach report} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set positions [macro_diode_positions]
    set pins [macro_diode_pins]
    set missing 0
    set farthest 0
    set table [open $report w]
    foreach iterm $pins {
        set distance [macro_diode_distance $iterm $positions]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$distance < 0} {
            puts $table [format "%-70s none" $pin]
            incr missing
            continue
        }
        set microns [expr {double($distance) / $dbu}]
        puts $table [format "%-70s %8.2f" $pin $microns]
        if {$microns > $reach} {
            incr missing
        }
        set farthest [expr {max($farthest, $microns)}]
    }
    close $table
    puts [format "macro diodes: %d pins, farthest diode %.2f um, %d beyond %.1f um" [llength $pins] $farthest $missing $reach]
    if {$missing} {
        stop "$missing macro pins without a diode within $reach um ($report)"
    }
}
