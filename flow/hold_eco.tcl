source flow/load_corners.tcl
source flow/procs.tcl
source flow/diodes.tcl

# step and mode
set step $::env(ECO_STEP)
set mode [expr {$step eq "dac" ? "func" : $step}]
read_db $build/$::env(ECO_INPUT).odb
set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]
source flow/rc.tcl
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set name $::env(ECO_OUTPUT)

# extracted parasitics per corner
foreach corner $corners {
    extract_corner_spef $corner $build/${name}_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $build/${name}_$corner.spef
}
write_slack_table $reports/${name}_before.txt

# Repair runs inside an incremental global route, so that only new and changed nets get new guides
# and every other net keeps its own for the reroute.
global_route_layers
global_route -start_incremental
# fast-corner DAC session
if {$step eq "dac"} {
    report_checks -path_delay min -to [get_ports dac_d*] -group_path_count 20 -format end > $reports/${name}_dac_before.rpt
    # up to four delay rounds
    add_dac_delay_cells 0.1 4 dac_eco 0
    # fast-corner hold repair
    set_dont_touch [get_cells {dac_hold_* dac_eco_*}]
    repair_timing -hold -hold_margin 0.05
    unset_dont_touch [get_cells {dac_hold_* dac_eco_*}]
} else {
    if {$mode eq "func"} {
        # Data-net slew is held to 0.75 ns, well under the library limit, because the delay of weak
        # gates at slow edges follows every change of their wires in the reroute.
        set_max_transition 0.75 [current_design]
        repair_design -slew_margin 10 -cap_margin 10
        # Setup repair leaves out dac_d, whose two-corner reading mixes the pad delays of both corners.
        set_false_path -setup -to [get_ports dac_d*]
        # the 0.15 ns margin covers the change when every signal wire is routed again
        set_dont_touch [get_cells {dac_hold_* dac_eco_*}]
        repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_passes 20
        # the database keeps the flag, and the DAC session adds cells in front of these
        unset_dont_touch [get_cells {dac_hold_* dac_eco_*}]
        set_false_path -hold -to [get_ports dac_d*]
    }
    repair_timing -hold -hold_margin 0.05
}
# legalize and save
add_macro_diodes 24
detailed_placement -max_displacement {400 450}
check_macro_diodes 25 $reports/${name}_macro_diodes.txt
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt
global_connect
check_supplies
write_slack_table $reports/${name}_after.txt
write_db $build/$name.odb
