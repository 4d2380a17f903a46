source scripts/timing_session.tcl

set candidates $::env(CANDIDATES)
set activity $::env(ACTIVITY)

# Power falls back to default activity on pins that the SAIF misses, so a candidate must annotate
# nearly every cell pin to be compared at all.
set least_annotated 0.95

set results {}
foreach candidate $candidates {
    set saif $activity/$candidate.saif
    if {![file readable $saif]} {
        puts "virus_compare: FAIL, no activity $saif"
        exit 1
    }
    read_saif -scope power_tb/dut $saif

    sta::with_output_to_variable annotation_text { report_activity_annotation }
    set pins 0
    set missing -1
    foreach {- source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation_text] {
        incr pins $count
        if {$source eq "unannotated"} {
            set missing $count
        }
    }
    if {$pins == 0 || $missing < 0} {
        puts $annotation_text
        puts "virus_compare: FAIL, unreadable annotation report for $candidate"
        exit 1
    }
    set share [expr {double($pins - $missing) / $pins}]
    if {$share < $least_annotated} {
        puts $annotation_text
        puts [format "virus_compare: FAIL, %s annotates %d of %d pins" $candidate [expr {$pins - $missing}] $pins]
        exit 1
    }

    set power [sta::design_power [sta::cmd_scene]]
    lassign $power internal switching leakage total
    set core [expr {$total - [lindex $power 23]}]
    report_power > $activity/$candidate.power.rpt
    dict set results $candidate [list $total $internal $switching $leakage $core $share]
}

# table, highest first, with the core column leaving out the pads
set order [lsort -real -decreasing -index 1 [lmap {name row} $results {list $name [lindex $row 0]}]]
set reference [lindex [dict get $results [lindex $candidates 0]] 0]
puts [format "%-20s %9s %9s %9s %9s %9s %7s %9s" candidate total_mW intern_mW switch_mW leak_uW core_mW ratio annotated]
foreach entry $order {
    set name [lindex $entry 0]
    lassign [dict get $results $name] total internal switching leakage core share
    puts [format "%-20s %9.2f %9.2f %9.2f %9.2f %9.2f %7.3f %8.1f%%" $name [expr {1e3 * $total}] [expr {1e3 * $internal}] \
        [expr {1e3 * $switching}] [expr {1e6 * $leakage}] [expr {1e3 * $core}] [expr {$total / $reference}] \
        [expr {100.0 * $share}]]
}
puts "virus_compare: [lindex $order 0 0] is highest, ratios are to [lindex $candidates 0]"
