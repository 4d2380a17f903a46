proc stop {message} {
    utl::error FLW 1 $message
}

# unique objects sorted by name, because handles sort by address and addresses differ between runs
proc unique_by_name {objects} {
    set named [dict create]
    foreach object $objects {
        dict set named [$object getName] $object
    }
    return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# fails on any warning while reading, which is how OpenSTA reports a name that matches nothing
proc read_constraints {mode} {
    utl::teeStringBegin
    read_sdc constraints/$mode.sdc
    set text [utl::teeStringEnd]
    if {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
        stop "constraints/$mode.sdc: $line"
    }
}

# scan inputs stay unconnected until the chains are stitched, so those pins are no endpoints yet
proc check_endpoints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
    set text [utl::teeStringEnd]
    set found 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Warning:*" $name]} continue
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && [$pin net] eq "NULL"} continue
        puts "unconstrained: $name"
        incr found
    }
    if {$found} {
        stop "timing setup is not clean"
    }
}

# macro placement rules
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stop "$name is not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            stop "$name has orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stop "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            stop "$name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                stop "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    return [llength $macros]
}

# before legalization only the grid and the fixed instances can be traced
proc check_supplies {{legal_cells 1}} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                stop "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
    set scope [expr {$legal_cells ? {} : {-floorplanning}}]
    foreach net {VDD VSS IOVDD IOVSS} {
        check_power_grid -net $net {*}$scope
    }
}
