source flow/load_corners.tcl
source flow/procs.tcl

# design and constraints
read_db $build/4_scan.odb
read_constraints func
check_endpoints
source flow/rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set displacement {400 450}

# trunk and tile sizes
set trunk_wire [expr {round(600 * $dbu)}]
set trunk_stub [expr {round(20 * $dbu)}]
# Rows 2 and 3 with the blockage between them are 790 um across, so a trunk that crosses them in
# the column gap may run one wire of that length.
set trunk_crossing [expr {round(850 * $dbu)}]
set tile_size [expr {round(600 * $dbu)}]

# The macros are taken off before the tree is built and hung on register leaves afterwards,
# because the tree builder gives them a shallow tree of their own that runs early.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend macro_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "macro clock pins taken off the tree: [llength $macro_pins]"

repair_clock_inverters

# mean pin position
proc pin_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# clock buffer at a point
proc add_clock_buffer {name master input point} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $net
    lassign $point x y
    set box [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$x - $box / 2}] $y
    $buffer setPlacementStatus PLACED
    return $net
}

# loads onto a net
proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# parent net in the tree
proc clock_parent {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return NULL
}

# root buffer beside each clock source
proc source_root {net name {kept {}}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $kept} {
            lappend loads $iterm
        }
    }
    set root [add_clock_buffer $name sg13g2_buf_16 $net [pin_centre [list [$net getFirstOutput]]]]
    move_loads $loads $root
    return $root
}

# The frame_sync and status registers are clocked ahead of the tree, from one buffer beside the
# raster_clk pad that also drives the tree's roots, because the 5.0 ns output delay of their pins
# in one raster cycle leaves no room for the tree's insertion. The pad then drives one input,
# which keeps its slow edge off the registers. The tree, its levelling and the skew checks leave
# these registers out, and sign-off lists them as offset.
set pad_registers {}
foreach pattern {u_core.u_raster_gen.frame_sync_q* u_core.u_raster_gen.status_q*} {
    foreach cell [get_cells $pattern] {
        lappend pad_registers [sta::sta_to_db_inst $cell]
    }
}
if {[llength $pad_registers] != 3} {
    stop "expected the frame_sync and two status registers, found [llength $pad_registers]"
}
set raster_pad_net [pad_net raster_clk p2c]
foreach inst $pad_registers {
    if {[[$inst findITerm CLK] getNet] ne $raster_pad_net} {
        stop "[$inst getName] is not clocked from the raster_clk pad net"
    }
}
set raster_source [source_root $raster_pad_net raster_pad_buffer]
puts "clocked from raster_pad_buffer ahead of the tree: [join [lmap inst $pad_registers {$inst getName}] {, }]"
set raster_root [source_root $raster_source raster_root_buffer $pad_registers]
set tck_root [source_root [pad_net tck p2c] tck_root_buffer]
set video_root [source_root [pad_net vid_clk p2c] video_root_buffer]

# test clock mux
set test_mux [$block findInst u_core.u_pixel_clock_mux.u_mux]
if {$test_mux eq "NULL"} {
    stop "no test clock mux u_core.u_pixel_clock_mux.u_mux"
}

# wire and buffer obstacles
set wire_obstacles {}
set margin [expr {2 * $dbu}]
set block_box {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend wire_obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    if {$block_box eq ""} {
        set block_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $block_box x0 y0 x1 y1
    set block_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    lappend macro_rows [list [$box yMin] [$box yMax]]
    lappend macro_columns [list [$box xMin] [$box xMax]]
}
set obstacles $wire_obstacles
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set blockage_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend obstacles $blockage_box
    lassign $block_box x0 y0 x1 y1
    if {[$box xMin] < $x0 || [$box yMin] < $y0 || [$box xMax] > $x1 || [$box yMax] > $y1} {
        lappend wire_obstacles $blockage_box
    }
}
set core [$block getCoreArea]

# gap centres between macros
proc gap_centres {spans} {
    set centres {}
    set spans [lsort -integer -unique -index 0 $spans]
    foreach lower [lrange $spans 0 end-1] upper [lrange $spans 1 end] {
        if {[lindex $upper 0] > [lindex $lower 1]} {
            lappend centres [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
        }
    }
    return $centres
}
set column_gaps [gap_centres $macro_columns]

# Trunks cross the macro rows only in the column gap or beside the block, because the macro pins
# and the Metal5 straps over a macro leave a vertical wire no track there.
lassign $block_box x0 y0 x1 y1
set corridors [concat $column_gaps [list [expr {$x0 - 30 * $dbu}] [expr {$x1 + 30 * $dbu}]]]

# blocked point test
proc blocked {x y} {
    global obstacles core
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return 1
    }
    foreach box $obstacles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# channels for trunk buffers
lassign $block_box x0 y0 x1 y1
set channels [lmap y [gap_centres $macro_rows] {
    if {[blocked [expr {$x0 + 10 * $dbu}] $y]} continue
    set y
}]
puts "trunk corridors at x [lmap x $corridors {expr {$x / $dbu}}] um, channels at y [lmap y $channels {expr {$y / $dbu}}] um"

# point along a path
proc path_point {path s} {
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        lassign $a ax ay
        lassign $b bx by
        set length [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$s <= $length} {
            if {$length == 0} {
                return $a
            }
            return [list [expr {round($ax + ($bx - $ax) * double($s) / $length)}] [expr {round($ay + ($by - $ay) * double($s) / $length)}]]
        }
        set s [expr {$s - $length}]
    }
    return [lindex $path end]
}

# path length
proc path_length {path} {
    set total 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $total
}

# length over wire obstacles
proc blocked_length {path} {
    global wire_obstacles
    set total 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        lassign $a ax ay
        lassign $b bx by
        foreach box $wire_obstacles {
            lassign $box x0 y0 x1 y1
            if {$ax == $bx && $ax > $x0 && $ax < $x1} {
                incr total [expr {max(0, min(max($ay, $by), $y1) - max(min($ay, $by), $y0))}]
            } elseif {$ay == $by && $ay > $y0 && $ay < $y1} {
                incr total [expr {max(0, min(max($ax, $bx), $x1) - max(min($ax, $bx), $x0))}]
            }
        }
    }
    return $total
}

# longest run without buffer sites
proc longest_blocked_run {path} {
    global dbu
    set step [expr {10 * $dbu}]
    set longest 0
    set run 0
    for {set s 0} {$s <= [path_length $path]} {incr s $step} {
        if {[blocked {*}[path_point $path $s]]} {
            incr run $step
            set longest [expr {max($longest, $run)}]
        } else {
            set run 0
        }
    }
    return $longest
}

# A trunk takes the cheapest route of up to five segments along corridors and channels, where a
# micrometre over a macro costs 20. Its first buffer stands beside the driver, so that a hub
# feeding several trunks drives short stubs only.
proc clock_trunk {input from to name} {
    global trunk_wire trunk_stub trunk_crossing dbu
    global channels corridors
    lassign $from fx fy
    lassign $to tx ty
    set candidates {}
    foreach x [concat [list $fx $tx] $corridors] {
        foreach y1 [concat [list $fy $ty] $channels] {
            foreach y2 [concat [list $fy $ty] $channels] {
                set route [list $from [list $fx $y1] [list $x $y1] [list $x $y2] [list $tx $y2] $to]
                lappend candidates [list [expr {[path_length $route] + 20 * [blocked_length $route]}] $route]
            }
        }
    }
    set candidates [lsort -integer -index 0 $candidates]
    set path [lindex $candidates 0 1]
    foreach candidate $candidates {
        if {[longest_blocked_run [lindex $candidate 1]] <= $trunk_crossing} {
            set path [lindex $candidate 1]
            break
        }
    }
    set length [path_length $path]
    set step [expr {5 * $dbu}]
    set s 0
    set net $input
    set index 0
    if {$length > $trunk_stub} {
        set s $trunk_stub
        set net [add_clock_buffer ${name}_$index sg13g2_buf_16 $net [path_point $path $s]]
        incr index
    }
    while {$length - $s > $trunk_wire} {
        set next [expr {$s + $trunk_wire}]
        while {$next > $s + $step && [blocked {*}[path_point $path $next]]} {
            incr next -$step
        }
        if {$next <= $s + $step} {
            set next [expr {$s + $trunk_wire}]
            while {$next < $length && [blocked {*}[path_point $path $next]]} {
                incr next $step
            }
            if {$next >= $length} break
        }
        set net [add_clock_buffer ${name}_$index sg13g2_buf_16 $net [path_point $path $next]]
        incr index
        set s $next
    }
    puts [format "trunk %-28s %6.0f um, %d buffers, through %s" $name [expr {$length / $dbu}] $index \
        [join [lmap point [lrange $path 1 end] {format "(%.0f %.0f)" {*}[lmap value $point {expr {$value / $dbu}}]}]]]
    return [add_clock_buffer ${name}_tap sg13g2_buf_16 $net $to]
}

# floorplan region of a point
proc region_of {x y} {
    global block_box macro_rows
    lassign $block_box x0 y0 x1 y1
    if {$x < $x0} {
        return west
    }
    if {$x > $x1} {
        return east
    }
    if {$y >= $y1} {
        return north
    }
    if {$y <= $y0} {
        return south
    }
    set below 0
    foreach row $macro_rows {
        if {[lindex $row 1] <= $y} {
            incr below
        }
    }
    return block_$below
}

# groups by position
proc item_extent {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [list [expr {max($width, $height)}] [expr {$width >= $height ? 0 : 1}]]
}
proc position_groups {items size {diameter 0}} {
    lassign [item_extent $items] across axis
    if {[llength $items] == 1 || ([llength $items] <= $size && ($diameter == 0 || $across <= $diameter))} {
        return [list $items]
    }
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {max(2, ([llength $items] + $size - 1) / $size)}]
    set first [expr {round(double([llength $items]) * ($groups / 2) / $groups)}]
    return [concat [position_groups [lrange $sorted 0 [expr {$first - 1}]] $size $diameter] \
        [position_groups [lrange $sorted $first end] $size $diameter]]
}

# tiles up to 448 sinks
proc tiles {iterms limit} {
    global tile_size
    set items [lmap iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        list $x $y $iterm
    }]
    set groups [position_groups $items 448 $tile_size]
    if {[llength $groups] > $limit} {
        set groups [position_groups $items [expr {([llength $items] + $limit - 1) / $limit}]]
    }
    return [lmap group $groups {lmap item $group {lindex $item 2}}]
}

# A hub stands at the point of its tiles' spread nearest the root, so that no path turns back.
# While the root has fanout to spare, the farthest regions skip the hub to save two buffers.
set tap_nets {}
set tap_clock {}
set hub_inputs {}
proc region_trunks {root name clock trunks} {
    global tap_nets tap_clock hub_inputs
    set driver {}
    set groups {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        lassign [$iterm getAvgXY] found x y
        dict lappend groups [region_of $x $y] $iterm
    }
    set from [pin_centre [list $driver]]
    set region_tiles {}
    set distances {}
    dict for {region iterms} $groups {
        dict set region_tiles $region [tiles $iterms [expr {min(8, $trunks)}]]
        lassign [pin_centre $iterms] x y
        lappend distances [list [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}] $region]
    }
    set used [dict size $groups]
    set direct {}
    foreach entry [lsort -integer -decreasing -index 0 $distances] {
        set region [lindex $entry 1]
        set count [llength [dict get $region_tiles $region]]
        if {$count > 1 && $used - 1 + $count <= $trunks} {
            lappend direct $region
            set used [expr {$used - 1 + $count}]
        }
    }
    dict for {region parts} $region_tiles {
        set iterms [dict get $groups $region]
        if {[llength $parts] == 1} {
            set taps [list [clock_trunk $root $from [pin_centre $iterms] ${name}_$region]]
            dict set hub_inputs $name $region [[[[ord::get_db_block] findInst ${name}_${region}_tap] findITerm A] getNet]
        } else {
            if {$region in $direct} {
                set source $root
                set source_point $from
                dict set hub_inputs $name $region $root
            } else {
                set centres [lmap part $parts {pin_centre $part}]
                set xs [lmap centre $centres {lindex $centre 0}]
                set ys [lmap centre $centres {lindex $centre 1}]
                set source_point [list \
                    [expr {min(max([lindex $from 0], [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
                    [expr {min(max([lindex $from 1], [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]
                set source [clock_trunk $root $from $source_point ${name}_$region]
                dict set hub_inputs $name $region [[[[ord::get_db_block] findInst ${name}_${region}_tap] findITerm A] getNet]
            }
            set taps {}
            foreach part $parts index [lsearch -all $parts *] {
                lappend taps [clock_trunk $source $source_point [pin_centre $part] ${name}_${region}_tile_$index]
            }
        }
        foreach part $parts tap $taps {
            move_loads $part $tap
            lappend tap_nets $tap
            dict set tap_clock $tap $clock
        }
        puts [format "%-8s %-8s %5d sinks, %d tiles%s" $name $region [llength $iterms] [llength $parts] [expr {$region in $direct ? ", direct" : ""}]]
    }
}

# The test clock mux is placed in a channel at the point nearest the farthest pixel sink. Left
# beside the pixel pad, it sent scan_clk across the block and back, past its skew limit in shift.
set pixel_net [[$test_mux findITerm X] getNet]
set pixel_loads [lsearch -all -inline -not -exact [$pixel_net getITerms] [$test_mux findITerm X]]
set pixel_points [lmap iterm $pixel_loads {lrange [$iterm getAvgXY] 1 2}]
foreach entry $macro_pins {
    lassign $entry iterm net
    if {$net eq $pixel_net} {
        set box [$iterm getBBox]
        lappend pixel_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
lassign [[$block findInst raster_root_buffer] getLocation] root_x root_y
set mux_point {}
foreach y $channels {
    for {set x [$core xMin]} {$x <= [$core xMax]} {incr x [expr {10 * $dbu}]} {
        if {[blocked $x $y]} continue
        set farthest 0
        foreach point $pixel_points {
            set farthest [expr {max($farthest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
        }
        set from_root [expr {abs($x - $root_x) + abs($y - $root_y)}]
        if {$mux_point eq "" || $farthest < [lindex $mux_point 0] || ($farthest == [lindex $mux_point 0] && $from_root < [lindex $mux_point 1])} {
            set mux_point [list $farthest $from_root $x $y]
        }
    }
}
if {$mux_point eq ""} {
    stop "no free point in a channel for the test clock mux"
}
lassign $mux_point farthest from_root mux_x mux_y
$test_mux setLocation [expr {$mux_x - [[$test_mux getMaster] getWidth] / 2}] $mux_y
$test_mux setPlacementStatus PLACED
puts [format "test clock mux at (%.0f %.0f) um, farthest pixel sink %.0f um away" [expr {$mux_x / $dbu}] [expr {$mux_y / $dbu}] [expr {$farthest / $dbu}]]
set pixel_root [add_clock_buffer pixel_root_buffer sg13g2_buf_16 $pixel_net [pin_centre [list [$test_mux findITerm X]]]]
move_loads $pixel_loads $pixel_root
[$test_mux findITerm A0] disconnect
[$test_mux findITerm A0] connect [clock_trunk $video_root [pin_centre [list [[$block findInst video_root_buffer] findITerm X]]] [pin_centre [list [$test_mux findITerm A0]]] video_test_mux]

# The engine gate is moved beside the raster root, because at its enable logic it stretches one
# raster branch and every other tap is levelled to it. The enable has most of a cycle to spare.
set gates [lmap gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *] {sta::sta_to_db_inst $gate}]
set engine_gates [lmap gate $gates {expr {[string match *u_mbist.* [$gate getName]] ? $gate : [continue]}}]
set bank_gates [lmap gate $gates {expr {[string match *u_mbist.* [$gate getName]] ? [continue] : $gate}}]
lassign [[$block findInst raster_root_buffer] getLocation] root_x root_y
foreach gate $engine_gates {
    $gate setLocation [expr {$root_x + round(10 * $dbu)}] $root_y
    $gate setPlacementStatus PLACED
}
[$test_mux findITerm A1] disconnect
foreach gate $engine_gates {
    [$gate findITerm CLK] disconnect
}

# Each gate of a held bank stands at the centre of its registers.
set bank_gate_clock {}
foreach gate $bank_gates {
    set clock_net [[$gate findITerm CLK] getNet]
    if {$clock_net eq $raster_root} {
        dict set bank_gate_clock $gate raster_clk
    } elseif {$clock_net eq $pixel_root} {
        dict set bank_gate_clock $gate vid_clk
    } else {
        stop "[$gate getName] is clocked by [$clock_net getName], neither raster nor pixel root"
    }
    set registers [lsearch -all -inline -not -exact [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
    lassign [pin_centre $registers] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
    $gate setPlacementStatus PLACED
}
puts "bank clock gates: [llength $bank_gates], raster [llength [lsearch -all [dict values $bank_gate_clock] raster_clk]], pixel [llength [lsearch -all [dict values $bank_gate_clock] vid_clk]]"

# The bank gates of a clock are fed from a root of their own beside the clock's root, by one
# trunk for each group of up to eight gates. No register tap drives a gate, so the levelling
# puts a gated tap's delay cells behind its gate, where they stop with the gated clock, and
# never moves a gate with a plain tap. The feeds skip the hubs to arrive early.
set gate_feed_nets {}
proc gate_trunks {root_net name gates} {
    global gate_feed_nets
    set driver [[$root_net getFirstOutput] getInst]
    set gate_root [add_clock_buffer ${name}_root_buffer sg13g2_buf_16 [[$driver findITerm A] getNet] \
        [pin_centre [list [$driver findITerm A]]]]
    set from [pin_centre [list [$gate_root getFirstOutput]]]
    set items [lmap gate $gates {
        set iterm [$gate findITerm CLK]
        list {*}[lrange [$iterm getAvgXY] 1 2] $iterm
    }]
    # the widest group is kept as narrow as the root's fanout allows
    foreach diameter {400 500 600 800 1000 0} {
        set groups [position_groups $items 8 [expr {round($diameter * $::dbu)}]]
        if {[llength $groups] <= 8} break
    }
    if {[llength $groups] > 8} {
        stop "$name: [llength $gates] gates need [llength $groups] trunks, more than the fanout limit of 8"
    }
    puts "$name: [llength $groups] groups within $diameter um"
    # Groups whose centres lie within 800 um of each other share one trunk to a hub buffer,
    # which drives their taps directly, since parallel trunks of gates that are mostly shut
    # would switch their wires on every edge for nothing.
    set centres [lmap group $groups {list {*}[pin_centre [lmap item $group {lindex $item 2}]] $group}]
    set clusters {}
    foreach cluster [position_groups $centres 8 [expr {800 * $::dbu}]] {
        # a group that the hub would send back more than 300 um gets a trunk of its own
        set xs [lmap centre $cluster {lindex $centre 0}]
        set ys [lmap centre $cluster {lindex $centre 1}]
        set hub_x [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set hub_y [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set kept {}
        foreach centre $cluster {
            lassign $centre x y
            set direct [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
            set via [expr {abs($hub_x - [lindex $from 0]) + abs($hub_y - [lindex $from 1]) + abs($x - $hub_x) + abs($y - $hub_y)}]
            if {[llength $cluster] > 1 && $via - $direct > 300 * $::dbu} {
                lappend clusters [list $centre]
            } else {
                lappend kept $centre
            }
        }
        if {[llength $kept]} {
            lappend clusters $kept
        }
    }
    if {[llength $clusters] > 8} {
        stop "$name: [llength $clusters] trunks, more than the fanout limit of 8"
    }
    foreach cluster $clusters index [lsearch -all $clusters *] {
        if {[llength $cluster] == 1} {
            set source $gate_root
            set source_point $from
        } else {
            set xs [lmap centre $cluster {lindex $centre 0}]
            set ys [lmap centre $cluster {lindex $centre 1}]
            set source_point [list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
                [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]]
            set source [clock_trunk $gate_root $from $source_point ${name}_hub_$index]
        }
        foreach centre $cluster part [lsearch -all $cluster *] {
            set iterms [lmap item [lindex $centre 2] {lindex $item 2}]
            if {[llength $cluster] == 1} {
                set feed [clock_trunk $source $source_point [pin_centre $iterms] ${name}_$index]
            } else {
                set feed [add_clock_buffer ${name}_${index}_${part}_tap sg13g2_buf_16 $source [pin_centre $iterms]]
            }
            move_loads $iterms $feed
            lappend gate_feed_nets $feed
            puts [format "%-18s trunk %d, group %d: %d gates" $name $index $part [llength $iterms]]
        }
    }
    return $gate_root
}
set gate_roots {}
foreach clock {raster_clk vid_clk} root_net [list $raster_root $pixel_root] name {gate_feed_raster gate_feed_pixel} {
    set gates [lmap gate $bank_gates {expr {[dict get $bank_gate_clock $gate] eq $clock ? $gate : [continue]}}]
    if {[llength $gates]} {
        lappend gate_roots [gate_trunks $root_net $name $gates]
    }
}

# Below each bank gate a buffer roots the gated branch, which is a tap of its own: a
# sg13g2_buf_16 where the registers spread wider than a branch, else a sg13g2_buf_8.
set bank_index 0
foreach gate $bank_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set registers [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
    set spread [lindex [item_extent [lmap iterm $registers {lrange [$iterm getAvgXY] 1 2}]] 0]
    set master [expr {$spread > 400 * $dbu ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
    set root [add_clock_buffer gated_bank_${bank_index}_tap $master $gated_net [pin_centre [list [$gate findITerm GCLK]]]]
    move_loads $registers $root
    lappend tap_nets $root
    dict set tap_clock $root [dict get $bank_gate_clock $gate]
    puts [format "gate %-50s %-9s %4d registers over %4.0f um" [$gate getName] [dict get $bank_gate_clock $gate] \
        [llength $registers] [expr {$spread / $dbu}]]
    incr bank_index
}

# east root buffers
proc east_root {root name} {
    set first [[$root getFirstOutput] getInst]
    set east [add_clock_buffer $name sg13g2_buf_16 [[$first findITerm A] getNet] [pin_centre [list [$first findITerm A]]]]
    set sinks {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [region_of {*}[lrange [$iterm getAvgXY] 1 2]] eq "east"} {
            lappend sinks $iterm
        }
    }
    move_loads $sinks $east
    return $east
}
set raster_east_root [east_root $raster_root raster_east_root_buffer]
region_trunks $raster_east_root raster raster_clk 7
set pixel_east_root [east_root $pixel_root pixel_east_root_buffer]
region_trunks $pixel_east_root pixel vid_clk 8

# remaining regions
region_trunks $raster_root raster raster_clk 6
region_trunks $pixel_root pixel vid_clk 8
region_trunks $tck_root tck tck 8

# test mux and gate clocks
set raster_from [pin_centre [list [[$block findInst raster_root_buffer] findITerm X]]]
[$test_mux findITerm A1] connect [clock_trunk $raster_root $raster_from [pin_centre [list [$test_mux findITerm A1]]] raster_test_mux]
foreach gate $engine_gates {
    [$gate findITerm CLK] connect $raster_root
}

# one buffer below each gate
set index 0
foreach gate $engine_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated_loads [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
    set gated_root [add_clock_buffer gated_root_$index sg13g2_buf_8 $gated_net [pin_centre [list [$gate findITerm GCLK]]]]
    move_loads $gated_loads $gated_root
    region_trunks $gated_root gated_$index raster_clk 8
    incr index
}
# root fanout check
foreach root [concat [list $raster_root $raster_east_root $pixel_root $pixel_east_root $tck_root] $gate_roots] {
    if {[llength [$root getITerms]] > 9} {
        stop "[$root getName] drives [expr {[llength [$root getITerms]] - 1}] trunks, more than the fanout limit of 8"
    }
}

# Leaf trees are built here rather than by the tree builder, so that every sink of a tap is the
# same number of buffers down. A leaf takes at most 7 sinks to leave room for a macro clock pin.
set leaf_diameter [expr {250 * $dbu}]
set branch_diameter [expr {400 * $dbu}]
set tree_buffers 0
proc leaf_tree {tap} {
    global tree_buffers leaf_diameter branch_diameter
    set items {}
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend items [list $x $y $iterm]
    }
    set size 7
    set diameter $leaf_diameter
    set level 0
    # Leaves are sg13g2_buf_8, since seven clock pins need no more drive and a buf_16 leaf's own
    # switching is most of the tree's power.
    set master sg13g2_buf_8
    while {[llength $items] > $size || ($level == 0 && [lindex [item_extent $items] 0] > $branch_diameter)} {
        set next {}
        foreach group [position_groups $items $size $diameter] {
            set point [pin_centre [lmap item $group {lindex $item 2}]]
            set net [add_clock_buffer clock_tree_[incr tree_buffers] $master $tap $point]
            move_loads [lmap item $group {lindex $item 2}] $net
            set input [[[$net getFirstOutput] getInst] findITerm A]
            lappend next [list {*}$point $input]
        }
        set items $next
        set size 8
        set diameter $branch_diameter
        set master sg13g2_buf_16
        incr level
    }
    return $level
}
foreach tap $tap_nets {
    set sinks [expr {[llength [$tap getITerms]] - 1}]
    puts [format "tree %-32s %4d sinks, %d levels" [$tap getName] $sinks [leaf_tree $tap]]
}
puts "leaf tree buffers: $tree_buffers"

# clock nets over fanout
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[$iterm getInst] isPad]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= 8} continue
    set groups [expr {([llength $loads] + 7) / 8}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
    set loads [lsort -integer -index 0 $loads]
    set index 0
    for {set start 0} {$start < [llength $loads]} {incr start $per_column} {
        set column [lsort -integer -index 1 [lrange $loads $start [expr {$start + $per_column - 1}]]]
        for {set first 0} {$first < [llength $column]} {incr first 8} {
            set group [lrange $column $first [expr {$first + 7}]]
            set x 0
            set y 0
            foreach load $group {
                incr x [lindex $load 0]
                incr y [lindex $load 1]
            }
            set name [$net getName]_split_$index
            set buffer [insert_buffer -buffer_cell sg13g2_buf_16 \
                -load_pins [lmap load $group {sta::find_pin "[[[lindex $load 2] getInst] getName]/[[[lindex $load 2] getMTerm] getName]"}] \
                -location [list [expr {double($x) / [llength $group] / $dbu}] [expr {double($y) / [llength $group] / $dbu}]] \
                -buffer_name $name -net_name ${name}_out]
            [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
            incr index
        }
    }
    incr split_nets
    puts "[$net getName]: [llength $loads] loads split behind $index buffers"
}

# Distance from a macro clock pin to a leaf buffer, the one measure of the far-pin test and the
# relay test below.
proc leaf_distance {iterm inst} {
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$inst getLocation] leaf_x leaf_y
    return [expr {abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)}]
}

# macro pins on register leaves
set far_macro_pins {}
set original_nets [unique_by_name [lmap entry $macro_pins {lindex $entry 1}]]
set leaves {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    set load_pins [lmap iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        [$iterm getMTerm] getName
    }]
    if {"CLK" ni $load_pins || [llength [lsearch -all -inline -not -exact $load_pins CLK]]} continue
    # a gate feed drives clock gates, not registers
    if {[$output getName] in [lmap net $gate_feed_nets {$net getName}]} continue
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL" && $net ni $original_nets} {
        set net [clock_parent $net]
    }
    if {$net ne "NULL"} {
        lappend leaves [list $inst $net]
    }
}
foreach entry $macro_pins {
    lassign $entry iterm original
    set best {}
    foreach leaf $leaves {
        lassign $leaf inst root
        set output [[$inst findITerm X] getNet]
        if {$root ne $original || [llength [$output getITerms]] > 8} continue
        set distance [leaf_distance $iterm $inst]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $output]
        }
    }
    if {$best eq ""} {
        stop "no register leaf of [$original getName] left for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    if {[lindex $best 0] > 700 * $dbu} {
        dict lappend far_macro_pins $original $iterm
        continue
    }
    $iterm connect [lindex $best 1]
}
puts "macro clock pins hung on register leaves: [expr {[llength $macro_pins] - [llength [concat {*}[dict values $far_macro_pins]]]}]"

# Macro pins with no register leaf of their clock within 700 um get taps of their own from
# the clock's root, levelled like any other. Hung on a leaf that far through a relay, they
# arrived up to 0.5 ns after the rest of that leaf's tap. Where the root has no output to spare, the
# taps hang from the east root beside it, which the pad net drives in parallel. Pins within
# one leaf's spread share a tap. Pins of macros far apart get a tap each, fed by a buffered
# trunk from a hub at the centre of all of them: one tap there for all of them left a single
# buffer driving wires across the macro columns, whose slew and spread broke the limits. A hub
# at the centre keeps the taps near the other taps' arrival, so they need few delay cells.
dict for {original iterms} $far_macro_pins {
    if {$original eq $raster_pad_net} {
        lassign [list $raster_root $raster_east_root raster raster_clk] root east prefix clock
    } elseif {$original eq $pixel_net} {
        lassign [list $pixel_root $pixel_east_root pixel vid_clk] root east prefix clock
    } else {
        stop "far macro clock pins on [$original getName], which is neither clock's root net"
    }
    if {[llength [$root getITerms]] > 8} {
        set root $east
    }
    set from [pin_centre [list [$root getFirstOutput]]]
    set items [lmap iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        list $x $y $iterm
    }]
    set parts [lmap group [position_groups $items 7 $leaf_diameter] {lmap item $group {lindex $item 2}}]
    if {[llength $parts] == 1} {
        set taps [list [clock_trunk $root $from [pin_centre $iterms] ${prefix}_macros]]
    } else {
        set hub_point [pin_centre $iterms]
        set hub [clock_trunk $root $from $hub_point ${prefix}_macros]
        set taps [lmap part $parts index [lsearch -all $parts *] {
            clock_trunk $hub $hub_point [pin_centre $part] ${prefix}_macros_group_$index
        }]
    }
    foreach part $parts tap $taps {
        foreach iterm $part {
            $iterm connect $tap
        }
        lappend tap_nets $tap
        dict set tap_clock $tap $clock
        puts [format "tree %-32s %4d macro pins, %d levels" [$tap getName] [llength $part] [leaf_tree $tap]]
    }
    if {[llength [$root getITerms]] > 9} {
        stop "[$root getName] drives [expr {[llength [$root getITerms]] - 1}] trunks, more than the fanout limit of 8"
    }
}

# A macro pin 300 to 700 um from its leaf gets a relay buffer half way, which keeps the slew of
# the two wires within the limit and puts the pin about 0.15 ns after the leaf's registers. A
# tap of its own would sit inside the macro columns: its trunks and the delay cells that its
# early arrival needs crowded the channel between the macro rows, and the trunks of the
# engine-gated branch there arrived 0.3 ns late on the global route.
set relayed 0
foreach entry $macro_pins {
    set iterm [lindex $entry 0]
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    if {[leaf_distance $iterm $leaf] <= 300 * $dbu} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$leaf getLocation] leaf_x leaf_y
    incr relayed
    set name macro_clock_relay_$relayed
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 \
        -load_pins [list [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]] \
        -location [list [expr {($pin_x + $leaf_x) / 2.0 / $dbu}] [expr {($pin_y + $leaf_y) / 2.0 / $dbu}]] \
        -buffer_name $name -net_name ${name}_out]
    [[[$block findInst [get_full_name $buffer]] findITerm X] getNet] setSigType CLOCK
}
puts "macro clock pins relayed: $relayed"

# The DAC registers and the dac_clk forwarding buffer share one trunk, levelled as one tap,
# because the derates of separate branches cost dac_d both setup and hold.
foreach iterm [[pad_net dac_clk c2p] getITerms] {
    if {[$iterm isOutputSignal]} {
        set forward_buffer [$iterm getInst]
    }
}
set dac_registers {}
foreach timing_path [find_timing_paths -from [get_clocks raster_clk] -to [get_ports dac_d*] -group_path_count 100 -endpoint_path_count 10] {
    lappend dac_registers [sta::sta_to_db_inst [get_cells -of_objects [get_property $timing_path startpoint]]]
}
set dac_registers [unique_by_name $dac_registers]
if {[llength $dac_registers] != 20} {
    stop "expected 20 DAC registers, found [llength $dac_registers]"
}

# DAC branch anchor
set forward_point [pin_centre [list [$forward_buffer findITerm A]]]
set anchor [dict get $hub_inputs raster [region_of {*}$forward_point]]

# DAC sinks by height
set sinks [lmap inst $dac_registers {$inst findITerm CLK}]
lappend sinks [$forward_buffer findITerm A]
set sinks [lmap entry [lsort -integer -index 0 [lmap iterm $sinks {
    list [lindex [[$iterm getInst] getLocation] 1] $iterm
}]] {lindex $entry 1}]
foreach iterm $sinks {
    lappend emptied [$iterm getNet]
}

# trunks to groups of five
set trunk_point [pin_centre $sinks]
set trunk [clock_trunk $anchor [pin_centre [list [$anchor getFirstOutput]]] $trunk_point dac_clock]
set groups [expr {([llength $sinks] + 4) / 5}]
for {set index 0} {$index < $groups} {incr index} {
    set group [lrange $sinks [expr {$index * [llength $sinks] / $groups}] [expr {($index + 1) * [llength $sinks] / $groups - 1}]]
    foreach iterm $group {
        $iterm disconnect
    }
    move_loads $group [clock_trunk $trunk $trunk_point [pin_centre $group] dac_clock_leaf_$index]
}
dict set tap_clock $trunk raster_clk
puts "DAC branch from [$anchor getName]: 20 registers and the dac_clk buffer in $groups groups"

# Clock buffers are sized by their load before the levelling. From the roots down, each buffer
# takes the next smaller size where every pin it drives keeps a slew within 0.12 ns at the slow
# corner on placement estimates, against the 0.20 ns limit on the routed chip. The clock cells'
# own switching is about a seventh of the chip's power, and most leaves, branches and taps
# carry far less than a sg13g2_buf_16 or sg13g2_buf_8 can drive. Branches behind a clock gate
# and the gate feeds keep their sizes: the gated branches barely switch, so a smaller buffer
# saves nothing there, and they set the levelling target. The DAC branch keeps its sizes too,
# since its registers and the forwarded clock are timed against each other at the pads.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sizing_slew 0.12
# with several corners loaded each name matches one cell of every library
proc clock_depth {inst} {
    set depth 0
    set gated 0
    while {$depth < 100} {
        set input NULL
        foreach name {A CLK A0} {
            if {[$inst findITerm $name] ne "NULL"} {
                set input [$inst findITerm $name]
                break
            }
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf_|slgcp_|mux2_)} $master]} break
        if {[string match sg13g2_slgcp_* $master]} {
            set gated 1
        }
        incr depth
    }
    return [list $depth $gated]
}
proc worst_load_slew {inst} {
    set worst 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] isPad]} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}
set sizing {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_16 sg13g2_buf_8}} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {[string match dac_clock* [$inst getName]] || [string match gate_feed_* [$inst getName]]} continue
    if {[$inst getName] eq "raster_pad_buffer"} continue
    lassign [clock_depth $inst] depth gated
    if {$gated} continue
    lappend sizing [list $depth $inst]
}
set sized {}
foreach entry [lsort -integer -index 0 $sizing] {
    set inst [lindex $entry 1]
    set master [[$inst getMaster] getName]
    set smaller [dict get {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4} $master]
    set cell [sta::find_instance [$inst getName]]
    replace_cell $cell [lindex [get_lib_cells $smaller] 0]
    if {[worst_load_slew $inst] > $sizing_slew} {
        replace_cell $cell [lindex [get_lib_cells $master] 0]
    } else {
        dict incr sized "$master to $smaller"
    }
}
dict for {change count} $sized {
    puts "clock buffers sized down, $change: $count"
}
puts "clock buffers kept at their size: [expr {[llength $sizing] - [::tcl::mathop::+ 0 {*}[dict values $sized]]}] of [llength $sizing]"
estimate_parasitics -placement

# tap levelling
set tap_pins {}
# tck is left as built, since its skew allowance is 3 ns
foreach clock {raster_clk vid_clk} {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach entry $macro_pins {
        set iterm [lindex $entry 0]
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$clock in [get_full_name [get_property $pin clocks]]} {
            lappend pins $pin
        }
    }
    foreach pin $pins {
        if {[sta::sta_to_db_inst [$pin instance]] in $pad_registers} continue
        set net [[[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]] getNet]
        while {$net ne "NULL" && ![dict exists $tap_clock $net]} {
            set net [clock_parent $net]
        }
        if {$net ne "NULL" && [dict get $tap_clock $net] eq $clock} {
            dict lappend tap_pins $net $pin
        }
    }
}
# the target stays the latest tap as built, so that a tap pushed past it does not raise it
proc tap_means {tap_pins} {
    set means {}
    dict for {tap pins} $tap_pins {
        set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
        dict set means $tap [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
    }
    return $means
}
# targets per clock
set targets {}
dict for {tap mean} [tap_means $tap_pins] {
    set clock [dict get $tap_clock $tap]
    puts [format "tap %-40s %-10s %.3f ns" [$tap getName] $clock $mean]
    if {![dict exists $targets $clock] || $mean > [dict get $targets $clock]} {
        dict set targets $clock $mean
    }
}
# delay rounds
for {set round 1} {$round <= 24} {incr round} {
    set added 0
    dict for {tap mean} [tap_means $tap_pins] {
        if {[dict get $targets [dict get $tap_clock $tap]] - $mean < 0.07} continue
        foreach iterm [$tap getITerms] {
            if {[$iterm isOutputSignal]} {
                set tap_buffer [$iterm getInst]
            }
        }
        set name [$tap_buffer getName]_delay_$round
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta::find_pin "[$tap_buffer getName]/A"]] \
            -location [lmap value [$tap_buffer getLocation] {expr {double($value) / $dbu}}] \
            -buffer_name $name -net_name ${name}_out
        [[$tap_buffer findITerm A] getNet] setSigType CLOCK
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}
dict for {clock target} $targets {
    puts [format "%s: taps levelled to %.3f ns, %d rounds" $clock $target [expr {$round - 1}]]
}

# leaf buffers left without sinks
foreach net [unique_by_name $emptied] {
    if {[llength [$net getITerms]] > 1} continue
    set driver [[lindex [$net getITerms] 0] getInst]
    puts "removing [$driver getName], which drives nothing"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}

# legalize the tree
detailed_placement -max_displacement $displacement

# constraints with the tree
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_clock_skew > $reports/cts_skew.rpt
write_slack_table $reports/cts_before_repair.txt

# buffer long nets
repair_design -slew_margin 20 -cap_margin 20

# setup and hold repair
repair_timing -setup -repair_tns 20 -max_passes 20
# dac_d hold is left to a fast-corner session, because with both corners loaded dac_clk
# takes the slow pad delay
set_false_path -hold -to [get_ports dac_d*]
macro_hold_uncertainty 0.5
repair_timing -hold -hold_margin 0.05
detailed_placement -max_displacement $displacement
check_placement -verbose
estimate_parasitics -placement

# check and save
check_macros
global_connect
check_supplies
check_endpoints
write_db $build/5_1_cts.odb

# tree reports
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/cts_hold.rpt
report_clock_skew > $reports/cts_skew_after.rpt
write_slack_table $reports/cts_slack.txt
