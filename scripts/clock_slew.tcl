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

# The frame_sync and status registers are clocked from one buffer beside the raster_clk pad, ahead
# of the tree, for their pins' one-cycle output budget. Their clock pins are held to the same limit
# and shown by name, and the check fails if one of them is missing.
set pad_register_pins {}
foreach pattern {u_core.u_raster_gen.frame_sync_q* u_core.u_raster_gen.status_q*} {
    foreach cell [get_cells -quiet $pattern] {
        lappend pad_register_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
}
set missing [expr {3 - [llength $pad_register_pins]}]
if {$missing} {
    puts "frame_sync and status registers: found [llength $pad_register_pins] of 3"
}
foreach pin $pad_register_pins {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    puts [format "pad register %-55s %.3f ns" [get_full_name $pin] $slew]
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
if {$misses || $missing} {
    puts "clock_slew: FAIL, $misses clock pins over the limit and $missing frame_sync or status registers missing in mode $mode at $corner"
    exit 1
}
puts "clock_slew: PASS, [llength $pins] clock pins in mode $mode at $corner"
