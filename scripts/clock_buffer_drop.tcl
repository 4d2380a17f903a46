# input checks
foreach net {VDD VSS} {
    if {![file readable $::env(IR)/$net.voltage.csv]} {
        puts "clock_buffer_drop: FAIL, no $::env(IR)/$net.voltage.csv"
        exit 1
    }
}
source [file join [file dirname [info script]] timing_session.tcl]

# sign-off solves at the typical supply and virus power, and the target holds at 1.25 times it
set supply 1.20
set scale 1.25
set limit_pct 1.5

# clock tree drivers
set buffers {}
foreach clock [all_clocks] {
    foreach net [sta::find_clk_nets $clock] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} continue
            # names as the voltage map gives them, without the escapes of a bus index
            dict set buffers [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
        }
    }
}
if {![dict size $buffers]} {
    puts "clock_buffer_drop: FAIL, no clock buffer found in $::env(DB)"
    exit 1
}

# worst drop per rail
set misses 0
set missing {}
set histogram {}
set bins {0.25 0.5 0.75 1.0 1.25 1.5 2.0 3.0}
foreach net {VDD VSS} {
    set csv [open $::env(IR)/$net.voltage.csv]
    gets $csv header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        puts "clock_buffer_drop: FAIL, $net.voltage.csv has the header '$header'"
        exit 1
    }
    set found {}
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] name terminal layer x y voltage
        set name [string map {\\ {}} $name]
        if {![dict exists $buffers $name]} continue
        if {![string is double -strict $voltage]} {
            puts "clock_buffer_drop: FAIL, unreadable row '$line' in $net.voltage.csv"
            exit 1
        }
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        set pct [expr {100.0 * $scale * $drop / $supply}]
        if {![dict exists $found $name] || $pct > [lindex [dict get $found $name] 0]} {
            dict set found $name [list $pct $x $y]
        }
    }
    close $csv

    foreach name [dict keys $buffers] {
        if {![dict exists $found $name]} {
            lappend missing "$net $name"
        }
    }

    set worst {0 0 0}
    dict for {name entry} $found {
        set pct [lindex $entry 0]
        set bin [llength $bins]
        for {set index 0} {$index < [llength $bins]} {incr index} {
            if {$pct <= [lindex $bins $index]} {
                set bin $index
                break
            }
        }
        dict incr histogram "$net $bin"
        if {$pct > $limit_pct} {
            incr misses
            if {$misses <= 10} {
                puts [format "over  %s %s at %s %s: %.2f%%" $net $name [lindex $entry 1] [lindex $entry 2] $pct]
            }
        }
        if {$pct > [lindex $worst 0]} {
            set worst [list $pct $name [lrange $entry 1 2]]
        }
    }
    puts [format "%s worst %.3f%% (%.1f mV) at %s %s, %d of %d clock buffers" $net [lindex $worst 0] [expr {10.0 * $supply * [lindex $worst 0]}] [lindex $worst 1] [lindex $worst 2] [dict size $found] [dict size $buffers]]
}

# drop histogram
set table [list [format "%-14s %6s %6s" "drop %" VDD VSS]]
set lower 0
for {set index 0} {$index <= [llength $bins]} {incr index} {
    if {$index < [llength $bins]} {
        set label [format "%.2f to %.2f" $lower [lindex $bins $index]]
        set lower [lindex $bins $index]
    } else {
        set label [format "over %.2f" $lower]
    }
    set counts {}
    foreach net {VDD VSS} {
        lappend counts [expr {[dict exists $histogram "$net $index"] ? [dict get $histogram "$net $index"] : 0}]
    }
    lappend table [format "%-14s %6d %6d" $label {*}$counts]
}
puts [join $table \n]
if {[info exists ::env(HISTOGRAM)]} {
    set out [open $::env(HISTOGRAM) w]
    puts $out [join $table \n]
    close $out
}

# overall verdict
if {$misses || [llength $missing]} {
    puts "clock_buffer_drop: FAIL, $misses clock buffer rails over $limit_pct%, [llength $missing] with no voltage"
    exit 1
}
puts "clock_buffer_drop: PASS"
