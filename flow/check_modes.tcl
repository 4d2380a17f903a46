source flow/load.tcl

read_verilog $build/1_synth.v
link_design taikodrum
read_constraints $::env(MODE)
check_endpoints
