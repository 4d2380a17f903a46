proc clock_pin {inst} {
    return [$inst findITerm CLK]
}

# driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# input loads of a net
proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# net on a pad pin
proc pad_net {pad_name pin} {
    set pad [[ord::get_db_block] findInst $pad_name]
    if {$pad eq "NULL"} {
        stop "no pad $pad_name"
    }
    return [[$pad findITerm $pin] getNet]
}

# output chain of a pad
proc output_chain {pad clock_nets} {
    set chain {}
    set pins [list [$pad findITerm c2p]]
    while {[llength $pins] && [llength $chain] < 6} {
        set pins [lassign $pins pin]
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isPad] || $inst in $chain} continue
        set clock [clock_pin $inst]
        if {$clock ne "NULL"} {
            if {[$clock getNet] in $clock_nets} {
                lappend chain $inst
            }
            continue
        }
        if {[llength [signal_loads $net]] > 2} continue
        lappend chain $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend pins $input
            }
        }
    }
    return $chain
}

# input registers of a pad
proc input_registers {pad} {
    set registers {}
    foreach load [signal_loads [[$pad findITerm p2c] getNet]] {
        if {[clock_pin [$load getInst]] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
            lappend registers [$load getInst]
        }
    }
    return $registers
}

# core edge facing the pad
proc pad_target {pad} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$pad getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] >= [$core yMax]} {
        return [list $x [$core yMax]]
    } elseif {[$box yMax] <= [$core yMin]} {
        return [list $x [$core yMin]]
    } elseif {[$box xMax] <= [$core xMin]} {
        return [list [$core xMin] $y]
    }
    return [list [$core xMax] $y]
}

# widest drive of a family
proc family_width {master} {
    set width [$master getWidth]
    if {![regsub {_[0-9]+$} [$master getName] {} family]} {
        return $width
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {[regexp "^${family}_\[0-9\]+\$" [$other getName]]} {
                set width [expr {max($width, [$other getWidth])}]
            }
        }
    }
    return $width
}

# The span kept is as wide as the widest drive of the family, because a later repair may size the
# fixed cell up and the legalizer moves no fixed cell back into its row.
proc place_near {inst x y} {
    global taken
    set width [family_width [$inst getMaster]]
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance_y [expr {abs($row_y - $y)}]
        if {$best ne "" && $distance_y >= [lindex $best 0]} continue
        set site [[$row getSite] getWidth]
        set left [$box xMin]
        set right [expr {[$box xMax] - $width}]
        if {$right < $left} continue
        set start [expr {$left + round(double($x - $width / 2 - $left) / $site) * $site}]
        set start [expr {min(max($start, $left), $right)}]
        set key [$row getName]
        set candidates [list $start]
        foreach span [expr {[info exists taken($key)] ? $taken($key) : {}}] {
            lassign $span span_left span_right
            lappend candidates $span_right [expr {$span_left - $width}]
        }
        foreach candidate $candidates {
            if {$candidate < $left || $candidate > $right} continue
            set free 1
            foreach span [expr {[info exists taken($key)] ? $taken($key) : {}}] {
                lassign $span span_left span_right
                if {$candidate < $span_right && $span_left < $candidate + $width} {
                    set free 0
                }
            }
            if {!$free} continue
            set cost [expr {abs($candidate + $width / 2 - $x) + $distance_y}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $candidate [$box yMin]]
            }
        }
    }
    if {$best eq ""} {
        stop "no free site for [$inst getName]"
    }
    lassign $best cost row origin_x origin_y
    lappend taken([$row getName]) [list $origin_x [expr {$origin_x + $width}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $origin_x $origin_y
    $inst setPlacementStatus FIRM
    return [list [expr {$origin_x + $width / 2}] [expr {$origin_y + [[$inst getMaster] getHeight] / 2}]]
}

# chain toward the core
proc place_chain {pad cells} {
    set point [pad_target $pad]
    foreach inst $cells {
        set point [place_near $inst {*}$point]
    }
}
