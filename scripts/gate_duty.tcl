# Bank clock gates of a final database: how many flip-flops stand behind them and the mean duty
# of their enables under one activity file (DB, SAIF, CORNER, MODE and optional SPEF).
source scripts/timing_session.tcl
if {![file readable $::env(SAIF)]} {
    error "no activity $::env(SAIF)"
}
read_saif -scope power_tb/dut $::env(SAIF)
set block [ord::get_db_block]

# clock pins below a gated net, through the buffers of its branch
proc clock_pins_below {net} {
    set count 0
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr count
            }
        }
    }
    return $count
}

set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match sg13g2_slgcp_* [$master getName]]} {
        incr flops
    }
}
set gates 0
set gated 0
set duty_sum 0.0
set weighted_sum 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match *u_mbist.* [$inst getName]]} continue
    set pin [sta::find_pin "[$inst getName]/GATE"]
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "saif"} {
        error "[$inst getName]/GATE has no activity from the SAIF ($origin)"
    }
    set registers [clock_pins_below [[$inst findITerm GCLK] getNet]]
    if {$registers == 0} {
        error "[$inst getName] gates no register"
    }
    incr gates
    incr gated $registers
    set duty_sum [expr {$duty_sum + $duty}]
    set weighted_sum [expr {$weighted_sum + $duty * $registers}]
}
if {$gates == 0 || $flops == 0} {
    error "no bank clock gate or no flip-flop in $::env(DB)"
}
puts [format "gate_duty: %d bank gates, %d of %d flip-flops behind them (%.1f%%), mean enable duty %.4f, %.4f weighted by flip-flops" \
    $gates $gated $flops [expr {100.0 * $gated / $flops}] [expr {$duty_sum / $gates}] [expr {$weighted_sum / $gated}]]
