if {![file readable $::env(DB)]} {
    puts "topmetal2_spacing: FAIL, no database $::env(DB)"
    exit 1
}
# DEF or database input
if {[file extension $::env(DB)] eq ".def"} {
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_def $::env(DB)
} else {
    read_db $::env(DB)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set layer [[ord::get_db_tech] findLayer TopMetal2]

# TM2.bR, recommended by the kit
set wide [expr {round(5.0 * $dbu)}]
set spacing [expr {round(5.0 * $dbu)}]
set run [expr {round(50.0 * $dbu)}]

# TopMetal2 lines and bond pads
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer} {
                lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        # routed wire path by path
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set box [$path_shape cget -shape]
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
}
set lines [llength $shapes]
foreach inst [$block getInsts] {
    if {[string match bondpad* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend shapes [list "pad [$inst getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {!$lines} {
    puts "topmetal2_spacing: FAIL, no TopMetal2 wires in $::env(DB)"
    exit 1
}

# Shapes that touch or overlap are one line. A pair that only meets at the corners has no parallel run.
set misses 0
set wide_count 0
set closest inf
for {set i 0} {$i < [llength $shapes]} {incr i} {
    lassign [lindex $shapes $i] owner x1 y1 x2 y2
    if {min($x2 - $x1, $y2 - $y1) <= $wide} continue
    incr wide_count
    for {set j 0} {$j < [llength $shapes]} {incr j} {
        lassign [lindex $shapes $j] other u1 v1 u2 v2
        if {$j == $i || ($j < $i && min($u2 - $u1, $v2 - $v1) > $wide)} continue
        set gap_x [expr {max($u1 - $x2, $x1 - $u2)}]
        set gap_y [expr {max($v1 - $y2, $y1 - $v2)}]
        if {$gap_x > 0 && $gap_y < 0} {
            set gap $gap_x
            set overlap [expr {-$gap_y}]
        } elseif {$gap_y > 0 && $gap_x < 0} {
            set gap $gap_y
            set overlap [expr {-$gap_x}]
        } else {
            continue
        }
        if {$overlap <= $run} continue
        if {$gap < $closest} {
            set closest $gap
            set closest_pair "$owner and $other"
        }
        if {$gap < $spacing} {
            incr misses
            if {$misses <= 20} {
                puts [format "close %s (%.2f %.2f) and %s: %.2f um apart over %.1f um" $owner [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] $other [expr {$gap / $dbu}] [expr {$overlap / $dbu}]]
            }
        }
    }
}

# summary and verdict
puts "TopMetal2 shapes [llength $shapes], wider than 5 um $wide_count"
if {$closest ne "inf"} {
    puts [format "closest side by side over 50 um: %.2f um, %s" [expr {$closest / $dbu}] $closest_pair]
}
if {$misses} {
    puts "topmetal2_spacing: FAIL, $misses pairs closer than 5 um"
    exit 1
}
puts "topmetal2_spacing: PASS"
