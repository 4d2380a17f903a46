name,figure,value
taikodrum,bench_active_cycles,2560
taikodrum,bench_line_cycles,3520
taikodrum,bench_virus_end_ns,1.9988e+06
taikodrum,bench_virus_start_ns,1.6468e+06
taikodrum,bench_virus_swing_codes,1023
taikodrum,cell_area_um2,733489
taikodrum,core_area_um2,5.37428e+06
taikodrum,die_area_um2,9.1809e+06
taikodrum,excepted_endpoints,4446
taikodrum,exceptions,24
taikodrum,hold_slack_ns,0.034314
taikodrum,max_delays_ns,113.468
taikodrum,period_ns,10
taikodrum,power_mw,89.3813
taikodrum,setup_slack_ns,-0.164106
taikodrum,synth_cells,35815
taikodrum,timed_endpoints,40047
taikodrum,wire_length_um,2.77704e+06
