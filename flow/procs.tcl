# pad-side net of a port
proc pad_net {port pin} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] isPad]} {
            return [[[$iterm getInst] findITerm $pin] getNet]
        }
    }
    stop "no pad on $port"
}

# slack table per clock
proc write_slack_table {path} {
    set table [open $path w]
    puts $table [format "%-12s %-6s %10s %12s %8s %10s %12s %8s" clock corner setup_wns setup_tns failing hold_wns hold_tns failing]
    foreach corner $::corners {
        foreach clock [lsort [lmap clock [get_clocks *] {get_name $clock}]] {
            # a generated clock takes its latency from the wrong corner when both are loaded
            if {[llength $::corners] > 1 && [get_property [get_clocks $clock] is_generated]} continue
            set row [list $clock $corner]
            foreach delay {max min} {
                set worst ""
                set total 0.0
                set failing 0
                foreach timing_path [find_timing_paths -corner $corner -path_delay $delay -to [get_clocks $clock] -group_path_count 100000 -endpoint_path_count 1] {
                    set slack [get_property $timing_path slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr failing
                    }
                }
                if {$worst eq ""} {
                    lappend row - - -
                } else {
                    lappend row [format %.3f $worst] [format %.3f $total] $failing
                }
            }
            puts $table [format "%-12s %-6s %10s %12s %8s %10s %12s %8s" {*}$row]
        }
    }
    close $table
    puts [read [open $path]]
}

# A diode that antenna repair cannot legalize within the default reach (DPL-0036) is legalized
# again with the flow's wider reach.
proc repair_antennas_legal {iterations} {
    if {[catch {repair_antennas sg13g2_antennanp -iterations $iterations -ratio_margin 30} message]} {
        if {![string match *DPL-0036* $message]} {
            error $message
        }
        puts "antenna repair stopped at legalization: $message"
        detailed_placement -max_displacement {400 450}
    }
    check_placement -verbose
}

# DAC hold delay cells
proc add_dac_delay_cells {margin rounds prefix {estimate 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set delay_cells 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set short 0
        foreach port [get_ports dac_d*] {
            set timing_path [find_timing_paths -path_delay min -to $port]
            if {[get_property $timing_path slack] >= $margin} continue
            incr short
            set register [sta::sta_to_db_inst [get_cells -of_objects [get_property $timing_path startpoint]]]
            set output [[$register findITerm Q] getNet]
            set loads {}
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal] && ![string match *_split [[$iterm getInst] getName]]} {
                    lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                }
            }
            set needed [expr {$margin - [get_property $timing_path slack]}]
            if {$needed > 0.25} {
                set delay_cell sg13g2_dlygate4sd3_1
            } elseif {$needed > 0.15} {
                set delay_cell sg13g2_dlygate4sd2_1
            } else {
                set delay_cell sg13g2_dlygate4sd1_1
            }
            regexp {\[([0-9]+)\]} [get_full_name $port] -> index
            insert_buffer -buffer_cell $delay_cell -load_pins $loads \
                -location [lmap value [$register getLocation] {expr {double($value) / $dbu}}] \
                -buffer_name ${prefix}_${index}_$round -net_name ${prefix}_${index}_${round}_out
            incr delay_cells
        }
        if {!$short || $round == $rounds} break
        if {$estimate} {
            estimate_parasitics -placement
        }
    }
    puts "DAC hold: $delay_cells delay cells"
}

# Extra hold uncertainty at the macro clock pins is used before routing only, because the routed
# macro clocks arrive later than the estimates show and a post-route repair cannot route
# (DRT-1010). Sign-off keeps the specified uncertainty.
proc macro_hold_uncertainty {uncertainty} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    if {[llength $pins] != 32} {
        stop "expected 32 connected macro clock pins, found [llength $pins]"
    }
    set_clock_uncertainty -hold $uncertainty $pins
    puts "hold uncertainty $uncertainty ns at [llength $pins] macro clock pins"
}

# Metal2 carries most pin access, so it is reserved the most
proc global_route_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# One access point is asked for each pin, because the default adds points a few nm off the track,
# and a route that jogs onto one leaves a Metal2 notch below the M2.b spacing.
proc detailed_route_rounds {reports prefix} {
    set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
    set route_options [list -output_drc $reports/${prefix}route_drc.rpt -droute_end_iter 64 -min_access_points 1 -verbose 1]
    detailed_route {*}$route_options
    for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/${prefix}antenna_$round.rpt]} {incr round} {
        repair_antennas_legal 1
        detailed_route {*}$route_options
    }
    check_antennas -report_file $reports/${prefix}antenna.rpt
    check_placement -verbose
}

# SPEF of one corner
proc extract_corner_spef {corner path} {
    source flow/rc.tcl
    if {![info exists ::rcx_corner_defined]} {
        define_process_corner -ext_model_index 0 X
        set ::rcx_corner_defined 1
    }
    extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
    set factor [dict get {slow 1.12 fast 0.88} $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $path
    puts "parasitics of the $corner corner in $path, capacitance times $factor"
}

# clock pins grouped by tap
proc clock_taps {} {
    set taps {}
    foreach clock {raster_clk vid_clk} {
        foreach net [sta::find_clk_nets [get_clocks $clock]] {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq ""} continue
                if {![get_property $pin is_register_clock] && ![[$inst getMaster] isBlock]} continue
                if {$clock ni [get_full_name [get_property $pin clocks]]} continue
                set driver_net $net
                set tap ""
                while {$driver_net ne "NULL"} {
                    set driver [$driver_net getFirstOutput]
                    if {$driver eq "NULL"} break
                    set name [[$driver getInst] getName]
                    if {[regexp {^dac_clock_tap$|^(raster|pixel|gated)_.*_tap$} $name]} {
                        set tap $name
                        break
                    }
                    set input [[$driver getInst] findITerm A]
                    set driver_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
                }
                if {$tap ne ""} {
                    dict set taps $tap clock $clock
                    dict set taps $tap pins [concat [expr {[dict exists $taps $tap pins] ? [dict get $taps $tap pins] : {}}] [list $pin]]
                }
            }
        }
    }
    return $taps
}

# arrival spread below each tap
proc clock_tap_arrivals {taps} {
    set means {}
    dict for {tap entry} $taps {
        set arrivals [lmap pin [dict get $entry pins] {get_property $pin arrival_max_rise}]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        dict set means $tap [list [expr {($earliest + $latest) / 2}] $earliest $latest]
    }
    return $means
}

# sg13g2_buf_4 (about 0.11 ns at the slow corner) is the finest step, since a smaller buffer into
# the tap input is slower. The cells are placed on the tap and left to the next legalization.
proc level_clock_taps {taps tolerance prefix estimate_command} {
    set block [ord::get_db_block]
    set targets {}
    dict for {tap mean} [clock_tap_arrivals $taps] {
        set clock [dict get $taps $tap clock]
        set value [lindex $mean 0]
        if {![dict exists $targets $clock] || $value > [dict get $targets $clock]} {
            dict set targets $clock $value
        }
    }
    set added 0
    for {set round 1} {$round <= 12} {incr round} {
        set round_added 0
        dict for {tap mean} [clock_tap_arrivals $taps] {
            set gap [expr {[dict get $targets [dict get $taps $tap clock]] - [lindex $mean 0]}]
            if {$gap < $tolerance} continue
            set tap_buffer [$block findInst $tap]
            set input [$tap_buffer findITerm A]
            set name ${tap}_${prefix}_$round
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
            set net [odb::dbNet_create $block ${name}_out]
            $net setSigType CLOCK
            [$delay findITerm A] connect [$input getNet]
            $input disconnect
            $input connect $net
            [$delay findITerm X] connect $net
            $delay setLocation {*}[$tap_buffer getLocation]
            $delay setPlacementStatus PLACED
            incr round_added
        }
        if {!$round_added} break
        incr added $round_added
        {*}$estimate_command
    }
    dict for {clock target} $targets {
        puts [format "%s: taps levelled to %.3f ns within %.2f ns" $clock $target $tolerance]
    }
    puts "delay cells added: $added in [expr {$round - 1}] rounds"
}

# tap report
proc report_clock_taps {taps path} {
    set report [open $path w]
    puts $report [format "%-44s %-10s %6s %8s %8s %8s" tap clock sinks earliest middle latest]
    dict for {tap mean} [clock_tap_arrivals $taps] {
        lassign $mean middle earliest latest
        puts $report [format "%-44s %-10s %6d %8.3f %8.3f %8.3f" $tap [dict get $taps $tap clock] [llength [dict get $taps $tap pins]] $earliest $middle $latest]
    }
    close $report
}

# Taps levelled on placement estimates, or before an ECO route, can end up late. While every tap
# near the latest of its clock has a delay cell, the last cell of each comes out.
proc trim_clock_taps {taps estimate_command} {
    set block [ord::get_db_block]
    set removed 0
    for {set round 1} {$round <= 30} {incr round} {
        set arrivals [clock_tap_arrivals $taps]
        set latest {}
        dict for {tap mean} $arrivals {
            set clock [dict get $taps $tap clock]
            if {![dict exists $latest $clock] || [lindex $mean 0] > [dict get $latest $clock]} {
                dict set latest $clock [lindex $mean 0]
            }
        }
        set delays {}
        set blocked_clocks {}
        dict for {tap mean} $arrivals {
            set clock [dict get $taps $tap clock]
            if {[lindex $mean 0] < [dict get $latest $clock] - 0.05} continue
            set driver [[[[$block findInst $tap] findITerm A] getNet] getFirstOutput]
            if {$driver ne "NULL" && [regexp {_(delay|level|eco|eco2)_[0-9]+$} [[$driver getInst] getName]]} {
                dict lappend delays $clock [$driver getInst]
            } else {
                lappend blocked_clocks $clock
                puts [format "trim round %d: %s tap %s at %.3f ns has no delay cell" $round $clock $tap [lindex $mean 0]]
            }
        }
        set round_removed 0
        dict for {clock cells} $delays {
            if {$clock in $blocked_clocks} continue
            foreach cell $cells {
                set output [[$cell findITerm X] getNet]
                set input [[$cell findITerm A] getNet]
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $input
                    }
                }
                odb::dbInst_destroy $cell
                odb::dbNet_destroy $output
                incr round_removed
            }
        }
        if {!$round_removed} break
        incr removed $round_removed
        {*}$estimate_command
    }
    puts "taps trimmed: $removed delay cells removed in [expr {$round - 1}] rounds"
}
