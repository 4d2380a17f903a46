source [file join [file dirname [info script]] timing_session.tcl]

# skew and insertion limits (ns)
# the pixel clock keeps the raster clock's 0.3 ns rather than 3% of its own period, because every
# pixel register path needs the same hold margin
set limits {
    raster_clk {0.300 2.500}
    vid_clk    {0.300 3.367}
    scan_clk   {1.200 10.000}
    tck        {3.000 25.000}
}

# derates off, so that every arrival is the same nominal edge
unset_timing_derate

set misses 0
set judged 0
puts [format "%-11s %6s %9s %9s %9s %9s %9s  %s" clock sinks "min ns" "max ns" "skew ns" "limit" "insert" "latest sink"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set scale [expr {$period / [sta::Clock_period $clock]}]
    lassign [lmap edge [sta::Clock_waveform $clock] {expr {$edge * $scale}}] rise_edge fall_edge
    set sinks {}
    foreach pin [clock_tree_pins $clock] {
        set instance [sta::sta_to_db_inst [$pin instance]]
        if {![get_property $pin is_register_clock] && ![[$instance getMaster] isBlock]} continue
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] $name] < 0} continue
        lappend sinks $pin
    }
    if {![llength $sinks]} {
        puts [format "%-11s %6d  no register on this clock" $name 0]
        continue
    }

    # a clock pin behind an inverter rises on the source's falling edge, and its falling arrival then comes first
    set earliest inf
    set latest -inf
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {[get_property $pin arrival_max_fall] < $arrival} {
            set latency [expr {$arrival - $fall_edge}]
        } else {
            set latency [expr {$arrival - $rise_edge}]
        }
        if {$latency < $earliest} {
            set earliest $latency
        }
        if {$latency > $latest} {
            set latest $latency
            set latest_pin [get_full_name $pin]
        }
    }
    set skew [expr {$latest - $earliest}]
    if {![dict exists $limits $name]} {
        puts [format "%-11s %6d %9.3f %9.3f %9.3f  no limit for this clock" $name [llength $sinks] $earliest $latest $skew]
        incr misses
        continue
    }
    lassign [dict get $limits $name] skew_limit insertion_limit
    set verdict ""
    if {$skew > $skew_limit} {
        append verdict " SKEW"
        incr misses
    }
    if {$latest > $insertion_limit} {
        append verdict " INSERTION"
        incr misses
    }
    incr judged
    puts [format "%-11s %6d %9.3f %9.3f %9.3f %9.3f %9.3f  %s%s" $name [llength $sinks] $earliest $latest $skew $skew_limit $insertion_limit $latest_pin $verdict]
}

if {!$judged} {
    puts "clock_skew: FAIL, no clock reaches a register in mode $mode"
    exit 1
}
if {$misses} {
    puts "clock_skew: FAIL, $misses misses in mode $mode at $corner"
    exit 1
}
puts "clock_skew: PASS, $judged clocks in mode $mode at $corner"
