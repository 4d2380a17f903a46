set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(BUILD)
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist

# cell abstracts
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# corner libraries
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $libraries $corner] cells pads macro
    read_liberty -corner $corner $platform/lib/$cells.lib
    read_liberty -corner $corner $kit/sg13g2_io/lib/$pads.lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_$macro.lib
}

source [file join [file dirname [info script]] checks.tcl]
