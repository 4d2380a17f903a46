proc pad_net {port pin} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] isPad]} {
            return [[[$iterm getInst] findITerm $pin] getNet]
        }
    }
    stop "no pad on $port"
}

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

# Diodes from antenna repair are legalized within the placer's default reach, and one beside the
# blocked macro gaps found no site there (DPL-0036). Such a diode is legalized again with the
# flow's wider reach, and every cell must then be legal.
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

# Delay cells go between each DAC register and its boundary-scan mux, one round at a time, until
# every dac_d pin has the margin. They cost about 2.5 times their delay in setup at the slow corner,
# so the smaller cells take the last step and overshoot stays small. On extracted wires the rounds
# keep the extraction, and the new short nets go without parasitics.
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

# Extra hold uncertainty at the macros' clock pins, for the hold repairs before routing only.
# On the routed second route the macros' clock pins arrived up to 0.75 ns after the registers that
# write them, against about 0.3 ns on the estimates, and 19 write-data paths missed hold by up to
# 0.39 ns at the slow corner. A post-route repair does not route (DRT-1010), so the margin is taken
# here. The sign-off constraints keep the specification's uncertainty.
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

# Global routing on Metal2 to Metal5. Metal2 carries most pin access, so it is reserved the most.
proc global_route_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

# Detailed routing with Metal1 open for pin access (the guides stay on Metal2 to Metal5), then up
# to three rounds of diodes and rerouting for the antennas left. Reports take the prefix.
# One access point is asked for each pin. With the default of three, a pin that covers a single
# on-track point, such as sg13g2_nand2_1/A, also gets points at its centre 5 nm off the track, and a
# route that jogged onto one left a Metal2 notch of 0.205 um (M2.b, 0.21 um).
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

# Parasitics of the wires as they stand for one corner, written to a SPEF: the LEF's cut
# resistances, which flow/rc.tcl writes into the database, and the rules' capacitance scaled as
# sign-off scales it for its max and min RC (1.12 at the slow corner, 0.88 at the fast one).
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
