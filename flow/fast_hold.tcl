source flow/load_corners.tcl
source flow/procs.tcl

read_db $build/5_1_cts.odb
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use [get_lib_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}]
estimate_parasitics -placement
set reports $build/reports

# hold at the fast corner alone, where dac_clk takes its own pad delay
report_checks -path_delay min -to [get_ports dac_d*] -group_path_count 20 -format end > $reports/dac_hold_before.rpt

# DAC hold by delay cells
# Data and dac_clk leave through like pads, so the data changes about 0.25 ns before the clock at the
# fast corner, where the DAC needs 1.0 ns after it. repair_timing does not touch these paths. Delay
# cells go between each DAC register and its boundary-scan mux, one round at a time, until every
# pin has the margin. They cost about 2.5 times their delay here in setup at the slow corner, so the
# smaller cells take the last step and overshoot stays small.
set dac_margin 0.1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_cells 0
for {set round 1} {$round <= 10} {incr round} {
    set short 0
    foreach port [get_ports dac_d*] {
        set timing_path [find_timing_paths -path_delay min -to $port]
        if {[get_property $timing_path slack] >= $dac_margin} continue
        incr short
        set register [sta::sta_to_db_inst [get_cells -of_objects [get_property $timing_path startpoint]]]
        set output [[$register findITerm Q] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && ![string match *_split [[$iterm getInst] getName]]} {
                lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        set needed [expr {$dac_margin - [get_property $timing_path slack]}]
        if {$needed > 0.25} {
            set delay_cell sg13g2_dlygate4sd3_1
        } elseif {$needed > 0.15} {
            set delay_cell sg13g2_dlygate4sd2_1
        } else {
            set delay_cell sg13g2_dlygate4sd1_1
        }
        regexp {\[([0-9]+)\]} [get_full_name $port] -> index
        insert_buffer -buffer_cell $delay_cell -load_pins $loads \
            -location [lmap value [$register getLocation] {expr {double($value) / $dbu}}] \
            -buffer_name dac_hold_${index}_$round -net_name dac_hold_${index}_${round}_out
        incr delay_cells
    }
    if {!$short} break
    estimate_parasitics -placement
}
puts "DAC hold: $delay_cells delay cells"
detailed_placement -max_displacement {400 450}
estimate_parasitics -placement

repair_timing -hold -hold_margin 0.1
detailed_placement -max_displacement {400 450}
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay min -to [get_ports dac_d*] -group_path_count 20 -format end > $reports/dac_hold_after.rpt
puts [read [open $reports/dac_hold_after.rpt]]

global_connect
check_supplies
check_endpoints
write_db $build/5_cts.odb
