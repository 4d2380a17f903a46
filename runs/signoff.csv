name,figure,value
taikodrum,bench_active_cycles,2560
taikodrum,bench_line_cycles,3520
taikodrum,bench_virus_end_ns,1.9988e+06
taikodrum,bench_virus_start_ns,1.6468e+06
taikodrum,bench_virus_swing_codes,1023
taikodrum,cell_area_um2,747255
taikodrum,core_area_um2,5.37428e+06
taikodrum,die_area_um2,9.1809e+06
taikodrum,excepted_endpoints,4358
taikodrum,exceptions,24
taikodrum,hold_slack_ns,0.101603
taikodrum,max_delays_ns,113.468
taikodrum,period_ns,10
taikodrum,power_mw,81.9425
taikodrum,setup_slack_ns,-0.203195
taikodrum,synth_cells,34913
taikodrum,timed_endpoints,40604
taikodrum,wire_length_um,2.80878e+06
taikodrum_ir_eco,bench_active_cycles,2560
taikodrum_ir_eco,bench_line_cycles,3520
taikodrum_ir_eco,bench_virus_end_ns,1.9988e+06
taikodrum_ir_eco,bench_virus_start_ns,1.6468e+06
taikodrum_ir_eco,bench_virus_swing_codes,1023
taikodrum_ir_eco,cell_area_um2,747255
taikodrum_ir_eco,core_area_um2,5.37428e+06
taikodrum_ir_eco,die_area_um2,9.1809e+06
taikodrum_ir_eco,excepted_endpoints,4358
taikodrum_ir_eco,exceptions,24
taikodrum_ir_eco,hold_slack_ns,0.101603
taikodrum_ir_eco,max_delays_ns,113.468
taikodrum_ir_eco,period_ns,10
taikodrum_ir_eco,power_mw,81.9425
taikodrum_ir_eco,setup_slack_ns,-0.203195
taikodrum_ir_eco,synth_cells,34913
taikodrum_ir_eco,timed_endpoints,40604
taikodrum_ir_eco,wire_length_um,2.80878e+06
