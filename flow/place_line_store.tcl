set block [ord::get_db_block]

proc is_register {inst} {
    expr {[clock_pin $inst] ne "NULL" && ![[$inst getMaster] isBlock]}
}

# capture registers of a net
proc capture_registers {net} {
    set registers {}
    foreach load [signal_loads $net] {
        set inst [$load getInst]
        if {[is_register $inst]} {
            if {[[$load getMTerm] getName] eq "D"} {
                lappend registers $inst
            }
            continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach next [signal_loads [$output getNet]] {
                if {[is_register [$next getInst]] && [[$next getMTerm] getName] eq "D"} {
                    lappend registers [$next getInst]
                }
            }
        }
    }
    return [unique_by_name $registers]
}

# launch register of a net
proc launch_register {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return NULL
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
        return $inst
    }
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set source [net_driver [$input getNet]]
        if {$source eq "NULL" || ![is_register [$source getInst]]} continue
        # a register that feeds other macros too (the BIST quiet flag) does not count
        if {[llength [signal_loads [$input getNet]]] <= 3} {
            return [$source getInst]
        }
    }
    return NULL
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Read data is registered within a few microns of B_DOUT, because the macro's clock to output
# leaves little time for wire. The address and enable registers sit at their pins too, so that
# the long read-side wires are register outputs in the channel, where repair can buffer them.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend macros $inst
    }
}
set port_registers [dict create]
set line_store_registers {}
set read_data_registers {}
foreach macro $macros {
    set box [$macro getBBox]
    lassign [pin_centre [$macro findITerm {B_DOUT[0]}]] pin_x pin_y
    if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
        set edge [$box yMax]
    } else {
        set edge [$box yMin]
    }
    set placed 0
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match B_DOUT* $pin]} {
            set registers [capture_registers $net]
            lappend read_data_registers {*}$registers
        } elseif {[string match B_ADDR* $pin] || $pin eq "B_MEN"} {
            set registers [launch_register $net]
            if {$pin eq "B_MEN"} {
                lappend registers {*}[capture_registers $net]
            }
        } else {
            continue
        }
        if {![llength $registers] || "NULL" in $registers} {
            stop "no register beside [$macro getName]/$pin"
        }
        lassign [pin_centre $iterm] pin_x pin_y
        foreach register $registers {
            if {[dict exists $port_registers $register]} {
                stop "[$register getName] serves [dict get $port_registers $register] and [$macro getName]"
            }
            dict set port_registers $register $macro
            lappend line_store_registers $register
            place_near $register $pin_x $edge
            incr placed
        }
    }
    puts "[$macro getName]: $placed port registers at y [expr {double($edge) / [$block getDbUnitsPerMicron]}]"
}

# Channel registers stand at the east mouth of their channel, so that their outputs reach the
# bank select over rows that can hold repair buffers and never cross the macro block.
set east 0
foreach macro $macros {
    set east [expr {max($east, [[$macro getBBox] xMax])}]
}
set channel_registers [dict create]
foreach register [unique_by_name $read_data_registers] {
    set output [[$register findITerm Q] getNet]
    if {$output eq "NULL"} continue
    foreach next [capture_registers $output] {
        if {$next eq $register || [dict exists $port_registers $next]} continue
        dict lappend channel_registers $next [dict get $port_registers $register]
    }
}
set mouth_x [expr {$east + round(10 * [$block getDbUnitsPerMicron])}]
dict for {register sources} $channel_registers {
    set sources [unique_by_name $sources]
    if {[llength $sources] != 4} {
        stop "[$register getName] takes read data from [llength $sources] macros, not the four of a channel"
    }
    set total 0
    foreach macro $sources {
        lassign [pin_centre [$macro findITerm {B_DOUT[0]}]] pin_x pin_y
        incr total $pin_y
    }
    lappend line_store_registers $register
    place_near $register $mouth_x [expr {$total / 4}]
}
if {[dict size $channel_registers] != 64} {
    stop "expected 64 channel registers, found [dict size $channel_registers]"
}
puts "line store: [dict size $port_registers] port registers beside the macros, [dict size $channel_registers] channel registers at the channel mouths"
