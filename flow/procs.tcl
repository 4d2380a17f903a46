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
# so the smaller cells take the last step and overshoot stays small.
proc add_dac_delay_cells {margin rounds prefix} {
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
        estimate_parasitics -placement
    }
    puts "DAC hold: $delay_cells delay cells"
}
