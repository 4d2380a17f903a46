# Power of the clock network's cells under one activity file, by the part of the tree that each
# cell belongs to (DB, SAIF, CORNER, MODE and optional SPEF). The parts follow the names that
# flow/clock_tree.tcl and the levelling give.
source scripts/timing_session.tcl
if {![file readable $::env(SAIF)]} {
    error "no activity $::env(SAIF)"
}
read_saif -scope power_tb/dut $::env(SAIF)
set block [ord::get_db_block]

proc clock_part {name master} {
    if {[regexp {_tap_(delay|level|eco)_[0-9]+$} $name]} {
        return [expr {[string match gated_bank_* $name] ? "delay cells behind gates" : "delay cells in front of plain taps"}]
    }
    if {$master eq "sg13g2_slgcp_1"} {
        return "clock gates"
    }
    if {[string match gate_feed_* $name]} {
        return "gate feeds"
    }
    if {[regexp {^gated_bank_[0-9]+_tap$} $name]} {
        return "gated roots"
    }
    if {[regexp {^clock_tree_[0-9]+$} $name]} {
        return "leaf trees"
    }
    return "trunks, taps, roots and the rest"
}

set cells {}
set parts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set input [$inst findITerm A]
    foreach name {CLK A0} {
        if {$input eq "NULL"} {
            set input [$inst findITerm $name]
        }
    }
    if {$input eq "NULL"} {
        error "no input pin on clock cell [$inst getName] ($master)"
    }
    set cell [[sta::find_pin "[$inst getName]/[[$input getMTerm] getName]"] instance]
    lappend cells $cell
    dict set parts [get_full_name $cell] [clock_part [$inst getName] $master]
}
if {![llength $cells]} {
    error "no clock cell in $::env(DB)"
}

# instance rows of report_power: internal, switching, leakage, total, name
close [file tempfile report_file clock_power.txt]
report_power -instances $cells -digits 6 > $report_file
set handle [open $report_file]
set text [read $handle]
close $handle
file delete $report_file
set totals {}
set counts {}
set read 0
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} continue
    if {![string is double -strict $total]} continue
    set name [string map {\\ {}} $name]
    if {![dict exists $parts $name]} {
        error "report_power names an instance that is no clock cell: $name"
    }
    set part [dict get $parts $name]
    dict incr counts $part
    dict set totals $part [expr {([dict exists $totals $part] ? [dict get $totals $part] : 0.0) + $total}]
    incr read
}
if {$read != [llength $cells]} {
    error "report_power gave $read rows for [llength $cells] clock cells"
}
set sum 0.0
puts [format "%-36s %6s %9s" part cells mW]
foreach part [lsort [dict keys $totals]] {
    puts [format "%-36s %6d %9.3f" $part [dict get $counts $part] [expr {1e3 * [dict get $totals $part]}]]
    set sum [expr {$sum + [dict get $totals $part]}]
}
puts [format "clock_power: %d clock cells, %.3f mW" [llength $cells] [expr {1e3 * $sum}]]
