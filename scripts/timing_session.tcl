set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set mode $::env(MODE)

# corner libraries
set libraries {
    slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C}
    typ_1p20V_25C   {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C}
    fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
    error "unknown corner $corner"
}
lassign [dict get $libraries $corner] cells pads sram
read_liberty $platform/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
read_liberty $kit/sg13g2_sram/lib/$sram.lib

# design database
if {![file readable $::env(DB)]} {
    error "no database $::env(DB)"
}
read_db $::env(DB)

# mode constraints or stand-in
set sdc constraints/$mode.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc $::env(SDC)
}
# the timer keeps no readable clock-path slew limit, so the SDC's calls are recorded on the way in
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_path_limits
    set values [lsearch -all -inline -not -glob $args -*]
    if {"-clock_path" in $args} {
        foreach clock [get_clocks [lindex $values 1]] {
            dict lappend clock_path_limits [get_name $clock] [lindex $values 0]
        }
    }
    sdc_set_max_transition {*}$args
}
read_sdc $sdc

# sign-off parasitics or estimate
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} {
        error "no parasitics $::env(SPEF)"
    }
    set spef_head [open $::env(SPEF)]
    set divider /
    while {[gets $spef_head line] >= 0 && ![string match *D_NET* $line]} {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $spef_head
    sta::set_path_divider $divider
    read_spef $::env(SPEF)
    sta::set_path_divider /
    set parasitics $::env(SPEF)
} else {
    # clocks propagated first, or the estimate leaves the ideal clock nets without wires
    set_propagated_clock [all_clocks]
    source flow/rc.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
puts "design $::env(DB), mode $mode ($sdc), corner $corner, parasitics $parasitics"

# clock tree pins
proc clock_tree_pins {clock} {
    set pins {}
    foreach net [sta::find_clk_nets $clock] {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isPad] || [$master getType] eq "COVER"} continue
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "NULL" && $pin ne ""} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}
