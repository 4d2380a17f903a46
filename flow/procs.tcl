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
