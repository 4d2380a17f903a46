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

# The frame_sync and status registers are clocked from the raster_clk pad net ahead of the tree,
# because their pins' output delay leaves no room for the tree's insertion. They are left out of
# the skew and insertion figures, and each must hang on the pad net or on one buffer below it,
# with no register of the tree on its clock net.
set pad_registers {}
foreach pattern {u_core.u_raster_gen.frame_sync_q* u_core.u_raster_gen.status_q*} {
    lappend pad_registers {*}[get_cells -quiet $pattern]
}
set pad_names [lmap cell $pad_registers {get_full_name $cell}]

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
        if {[get_full_name [$pin instance]] in $pad_names} continue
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

# Arrivals are read first in the tree loop above: with the parasitics loaded, the first
# timing update crashed OpenSTA when it came after the walk of the pad registers' nets.
set clock_pad ""
foreach iterm [[[[ord::get_db_block] findBTerm raster_clk] getNet] getITerms] {
    if {[[$iterm getInst] isPad]} {
        set clock_pad [$iterm getInst]
    }
}
set pad_misses 0
if {[llength $pad_registers] != 3} {
    puts "frame_sync and status registers: found [llength $pad_registers] of 3"
    incr pad_misses
}
puts [format "%-50s %8s %9s %7s  %s" "pad register" buffers "clock ns" shared verdict]
foreach cell $pad_registers {
    set inst [sta::sta_to_db_inst $cell]
    set clock_net [[$inst findITerm CLK] getNet]
    set net $clock_net
    set buffers 0
    set source NULL
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {[[$driver getMaster] isPad]} {
            set source $driver
            break
        }
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        incr buffers
        set net [[$driver findITerm A] getNet]
    }
    set shared 0
    foreach iterm [$clock_net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && [get_property $pin is_register_clock] && [get_full_name [$pin instance]] ni $pad_names} {
            incr shared
        }
    }
    set verdict ok
    if {$source ne $clock_pad || $buffers > 1} {
        set verdict "NOT ON THE PAD NET OR ONE BUFFER BELOW IT"
        incr pad_misses
    } elseif {$shared} {
        set verdict "SHARES ITS CLOCK NET WITH THE TREE"
        incr pad_misses
    }
    set arrival [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise]
    puts [format "%-50s %8d %9.3f %7d  %s" [get_full_name $cell] $buffers $arrival $shared $verdict]
}

if {!$judged} {
    puts "clock_skew: FAIL, no clock reaches a register in mode $mode"
    exit 1
}
if {$misses || $pad_misses} {
    puts "clock_skew: FAIL, $misses misses in the trees and $pad_misses at the frame_sync and status registers in mode $mode at $corner"
    exit 1
}
puts "clock_skew: PASS, $judged clocks in mode $mode at $corner"
