source flow/load.tcl
source flow/procs.tcl

# design and constraints
read_db $build/3_place.odb
read_constraints func
source flow/rc.tcl
set block [ord::get_db_block]

# pin reconnect
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# swap to a plain master
proc make_plain {cell plain} {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "NULL" && [llength $net]} {
            dict set nets [get_property $pin lib_pin_name] $net
        }
    }
    delete_instance $cell
    set cell [make_instance $name $plain]
    dict for {pin net} $nets {
        set new_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin"]
        if {[llength $new_pin]} {
            connect_pin $net $new_pin
        }
    }
    set inst [sta::sta_to_db_inst $cell]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    return $name
}

# plain flops for the TAP
set tap_flops {}
foreach cell [all_registers -clock tck -cells] {
    set master [get_property $cell ref_name]
    if {![regsub {^sg13g2_sdf} $master {sg13g2_df} plain]} continue
    lappend tap_flops [make_plain $cell $plain]
}
puts "TAP flops made plain: [llength $tap_flops]"

# raster and pixel scan flops
set flops {}
foreach cell [all_registers -clock {raster_clk vid_clk} -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        stop "[$inst getName] is no scan flop"
    }
    lappend flops $inst
}
# no falling-edge registers
set falling [all_registers -fall_clock {raster_clk vid_clk} -cells]
if {[llength $falling]} {
    stop "falling-edge registers would need a lockup latch: [get_full_name [lindex $falling 0]]"
}
# stray scan flops
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [lsearch -exact $flops $inst] < 0} {
        stop "scan flop [$inst getName] is on no scanned clock"
    }
}

# chains by band and column
set chain_count 8
set column_width [expr {50 * [$block getDbUnitsPerMicron]}]
set by_height [lsort -integer -index 1 [lmap inst $flops {
    list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
}]]
set total [llength $by_height]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set band [lrange $by_height $start [expr {$start + $length - 1}]]
    incr start $length
    set keyed {}
    foreach entry $band {
        lassign $entry inst y x
        set column [expr {$x / $column_width}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $inst $column $along]
    }
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    # A synchronizer's first stage must feed nothing but its second, so it never ends a chain. Nor
    # does a fixed register, because the chain end drives a long wire to its scan-out mux.
    set last [expr {[llength $ordered] - 1}]
    set position $last
    while {$position > 0 && ([string match *.stage1* [[lindex $ordered $position] getName]]
            || [[lindex $ordered $position] getPlacementStatus] eq "FIRM")} {
        incr position -1
    }
    if {$position != $last} {
        set end [lindex $ordered $position]
        set ordered [linsert [lreplace $ordered $position $position] end $end]
    }
    lappend chains $ordered
}

# cell function at given inputs
proc evaluate {function values} {
    set expression [string map {* & + |} $function]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $values &]} expression
    return [expr [subst $expression]]
}

# output pin and function
proc output_function {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set port [get_lib_pins [[$inst getMaster] getName]/[[$iterm getMTerm] getName]]
            return [list $iterm [$port function]]
        }
    }
    stop "[$inst getName] has no output"
}

# test_mode and its buffered copies
set test_mode_nets [list [pad_net test_mode p2c]]
for {set index 0} {$index < [llength $test_mode_nets]} {incr index} {
    foreach iterm [[lindex $test_mode_nets $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [output_function [$iterm getInst]] output function
        if {$function eq [[$iterm getMTerm] getName] && [$output getNet] ne "NULL"} {
            lappend test_mode_nets [$output getNet]
        }
    }
}

# The RTL ties scan_out low, so synthesis folded each test mux into a gate of test_mode and the
# DAC register. A mux of register and chain end, inverted where needed, takes its place.
set test_muxes {}
foreach index {0 1 2 3 4 5 6 7} {
    set register_net [$block findNet "u_core.dac_data\\\[$index\\\]"]
    if {$register_net eq "NULL"} {
        stop "no net u_core.dac_data\[$index\]"
    }
    set found {}
    foreach iterm [$register_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set gate [$iterm getInst]
        foreach other [$gate getITerms] {
            if {[$other isInputSignal] && [lsearch -exact $test_mode_nets [$other getNet]] >= 0} {
                lappend found [list $gate [[$iterm getMTerm] getName] [[$other getMTerm] getName] [$other getNet]]
            }
        }
    }
    if {[llength $found] != 1} {
        stop "expected one test mux gate on dac_data\[$index\], found [llength $found]"
    }
    lappend test_muxes [concat $register_net [lindex $found 0]]
}

# chain heads and scan enable
set scan_enable [pad_net scan_en p2c]
set listing [open $build/scan_chains.txt w]
foreach chain $chains index {0 1 2 3 4 5 6 7} {
    set previous [pad_net "vid_d\[$index\]" p2c]
    foreach inst $chain {
        reconnect $inst SCE $scan_enable
        reconnect $inst SCD $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_q"]
            [$inst findITerm Q] connect $previous
        }
    }

    # test mux gate truth check
    lassign [lindex $test_muxes $index] register_net gate data_pin mode_pin mode_net
    lassign [output_function $gate] output function
    set values {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
            dict set values [[$iterm getMTerm] getName] 0
        }
    }
    set low [evaluate $function $values]
    dict set values $data_pin 1
    set high [evaluate $function $values]
    dict set values $mode_pin 1
    if {[evaluate $function $values] != [evaluate $function [dict set values $data_pin 0]]} {
        stop "[$gate getName] follows the register in test mode"
    }
    if {$low == $high} {
        stop "[$gate getName] does not pass the register with test_mode low"
    }
    set output_net [$output getNet]
    set location [$gate getLocation]
    odb::dbInst_destroy $gate

    # scan-out mux
    set mux [sta::sta_to_db_inst [make_instance "scan_out_mux_$index" sg13g2_mux2_1]]
    $mux setLocation {*}$location
    $mux setPlacementStatus PLACED
    [$mux findITerm A0] connect $register_net
    [$mux findITerm A1] connect $previous
    [$mux findITerm S] connect $mode_net
    if {$high} {
        [$mux findITerm X] connect $output_net
    } else {
        set inverted [odb::dbNet_create $block "scan_out_inverted_$index"]
        [$mux findITerm X] connect $inverted
        set inverter [sta::sta_to_db_inst [make_instance "scan_out_inv_$index" sg13g2_inv_1]]
        $inverter setLocation {*}$location
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $inverted
        [$inverter findITerm Y] connect $output_net
    }

    # chain listing
    puts $listing "chain $index vid_d\[$index\] dac_d\[$index\] [llength $chain]"
    foreach inst $chain {
        puts $listing [string map {\\ {}} [$inst getName]]
    }
    puts "chain $index: [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
close $listing

# A buffer beside the pad's nearest load drives the branch to the chain head, so that the pad net
# stays short and no hold delay cell of the input register drives the long wire.
set dbu [$block getDbUnitsPerMicron]
foreach chain $chains index {0 1 2 3 4 5 6 7} {
    set net [pad_net "vid_d\[$index\]" p2c]
    set head [lindex $chain 0]
    set pad ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isPad]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        stop "no pad on the net of vid_d\[$index\]"
    }
    set box [$pad getBBox]
    set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $pad || $inst eq $head || ![$iterm isInputSignal]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $x $y]
        }
    }
    if {$nearest eq ""} {
        stop "vid_d\[$index\] feeds nothing but its chain head"
    }
    lassign $nearest distance x y
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [sta::find_pin "[$head getName]/SCD"]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_in_${index}_ -net_name scan_in_${index}_head_]
    set buffer [get_full_name $buffer]
    set driver ""
    foreach iterm [[[$head findITerm SCD] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {$driver ne $buffer} {
        stop "chain $index head [$head getName] is driven by '$driver', not by its scan-in buffer"
    }
    lassign [$head getLocation] head_x head_y
    puts [format "chain %d: scan-in buffer %s at (%.1f, %.1f) um, head %.0f um away" $index $buffer \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double(abs($head_x - $x) + abs($head_y - $y)) / $dbu}]]
}

# repair_design skips a net held by case analysis, so scan_en and test_mode are freed to get their
# buffer trees. The trees start at sg13g2_buf_2 with a wide slew margin, since sign-off judges
# scan_en's slew in shift.
unset_case_analysis [get_ports {scan_en test_mode}]
set_dont_use [get_lib_cells sg13g2_buf_1]
global_connect
estimate_parasitics -placement
repair_design -slew_margin 40 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
detailed_placement -max_displacement {400 450}
check_placement -verbose
check_macros
check_supplies
check_endpoints
write_db $build/4_scan.odb
