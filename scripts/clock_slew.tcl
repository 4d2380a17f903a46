source [file join [file dirname [info script]] timing_session.tcl]

# clock tree pins
set pins {}
foreach clock [all_clocks] {
    lappend pins {*}[clock_tree_pins $clock]
}
set pins [lsort -unique $pins]
if {![llength $pins]} {
    puts "clock_slew: FAIL, no clock tree found in mode $mode"
    exit 1
}

# worst slew per clock
set worst {}
set misses 0
foreach pin $pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    foreach clock [get_full_name [get_property $pin clocks]] {
        if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 1]} {
            dict set worst $clock [list [get_full_name $pin] $slew]
        }
        dict incr counts $clock
        if {![dict exists $clock_path_limits $clock]} continue
        set limit [tcl::mathfunc::min {*}[dict get $clock_path_limits $clock]]
        if {$slew > $limit} {
            incr misses
            if {$misses <= 10} {
                puts [format "over  %-60s %s %.3f ns, limit %.3f ns" [get_full_name $pin] $clock $slew $limit]
            }
        }
    }
}

# summary table
puts [format "%-11s %6s %10s %10s  %s" clock pins "worst ns" "limit ns" "worst pin"]
dict for {clock entry} $worst {
    set limit none
    if {[dict exists $clock_path_limits $clock]} {
        set limit [format %.3f [tcl::mathfunc::min {*}[dict get $clock_path_limits $clock]]]
    }
    puts [format "%-11s %6d %10.3f %10s  %s" $clock [dict get $counts $clock] [lindex $entry 1] $limit [lindex $entry 0]]
}

# overall verdict
if {![dict size $clock_path_limits]} {
    puts "clock_slew: N/A, $sdc sets no clock-path slew limit in mode $mode"
    exit 0
}
if {$misses} {
    puts "clock_slew: FAIL, $misses clock pins over the limit in mode $mode at $corner"
    exit 1
}
puts "clock_slew: PASS, [llength $pins] clock pins in mode $mode at $corner"
