# hold uncertainty and derate
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# electrical limits
set_max_fanout 8 [current_design]

# Clock-path slew is built to at the slow corner, which keeps the register and macro clock pins
# under 0.15 ns at the typical corner and admits trunk wires of up to 800 um across the macro rows.
set_max_transition -clock_path 0.200 [all_clocks]

# board load and drive
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# JTAG port timing
set_input_delay -clock tck -max 80.0 [get_ports {tdi tms}]
set_input_delay -clock tck -min 20.0 [get_ports {tdi tms}]
set_output_delay -clock tck -clock_fall -max 70.0 [get_ports tdo]
set_output_delay -clock tck -clock_fall -min 0.0 [get_ports tdo]

# trst_n clears the TAP asynchronously, and the board releases it without regard to tck.
# Bound it to one raster period from the pin and drop hold.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# rst_n asserts asynchronously and is released through a synchronizer in each domain.
# Bound it to one raster period from the pin and drop hold, as for trst_n.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
