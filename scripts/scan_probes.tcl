# libraries and design
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

# design and constraints
if {![file readable $::env(DB)]} {
    error "no database $::env(DB)"
}
read_db $::env(DB)
read_sdc constraints/func.sdc

# register clock domain
proc domain_of {name} {
    set clocks {}
    set pin [sta::find_pin "$name/CLK"]
    if {$pin ne "NULL" && $pin ne ""} {
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
    }
    switch -- [lsort -unique $clocks] {
        vid_clk { return pixel }
        raster_clk { return raster }
        default { return other }
    }
}

# probe and register tables
set block [ord::get_db_block]
set chains [open $::env(CHAINS)]
set probes [open $::env(PROBES) w]
set flops [open $::env(FLOPS) w]
set clocks {}
puts $probes "task automatic sample_flops();"
set chain -1
set count 0
set counts {pixel 0 raster 0 other 0}
while {[gets $chains line] >= 0} {
    if {[regexp {^chain\s+(\d+)} $line -> chain]} {
        set position 0
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $chain < 0} continue
    set db_name [string map {[ \\[ ] \\]} $name]
    set inst [$block findInst $db_name]
    if {$inst eq "NULL"} {
        error "chain $chain position $position: no instance $name in $::env(DB)"
    }
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm D] eq "NULL"} {
        error "chain $chain position $position: $name ([[$inst getMaster] getName]) is no muxed-D scan flop"
    }

    set domain [domain_of $name]
    dict incr counts $domain

    puts $probes "    functional_d\[$chain\]\[$position\] = dut.\\$name .D;"
    puts $probes "    present_q\[$chain\]\[$position\] = dut.\\$name .Q;"
    lappend clocks "    clock_high\[$chain\]\[$position\] = dut.\\$name .CLK;"
    puts $flops "$chain $position $domain $name"
    incr position
    incr count
}
puts $probes "endtask"

# macro fill via model core
puts $probes "task automatic fill_macros();"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
        lappend macros [string map {\\ {}} [$inst getName]]
    }
}
set macros [lsort $macros]
puts $probes "    for (int address = 0; address < 1024; address++) begin"
foreach macro $macros {
    puts $probes "        dut.\\$macro .u_core.mem_arr\[address\] = macro_word([lsearch -exact $macros $macro], address);"
}
puts $probes "    end"
foreach macro $macros {
    puts $probes "    dut.\\$macro .u_core.dr_b_r = macro_word([lsearch -exact $macros $macro], 1024);"
}
puts $probes "endtask"

# clock probe task
puts $probes "task automatic sample_clocks();"
puts $probes [join $clocks \n]
puts $probes "endtask"
close $chains
close $probes
close $flops
puts "scan_probes: [llength $macros] macros, $count registers, [dict get $counts pixel] pixel, [dict get $counts raster] raster, [dict get $counts other] other"
