# set_driving_cell is skipped, since the model would count each input's board driver into its arcs
proc set_driving_cell {args} {}

source scripts/timing_session.tcl

# dac_clk's generated clock is deleted, because the model would relate its port's arcs to the port
# itself, which Liberty readers drop (STA-1212)
delete_generated_clock [get_clocks dac_clk]

# timing model
set output $::env(VIEWS)/taikodrum_$corner.lib
write_timing_model -library_name taikodrum_$corner -cell_name taikodrum $output
if {![file exists $output] || [file size $output] == 0} {
    error "no timing model written to $output"
}

# supply pins removed
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
set handle [open $output]
set lines [split [read $handle] "\n"]
close $handle
set kept {}
set depth 0
foreach line $lines {
    if {$depth == 0 && [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && $name in $supplies} {
        set depth 1
        continue
    }
    if {$depth > 0} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    lappend kept $line
}
set handle [open $output w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "removed supply pins [lsort $supplies] from $output"
