create_clock -name scan_clk -period 40.0 [get_ports raster_clk]
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -setup 3.000 [get_clocks tck]

# test_mode high puts raster_clk on the pixel domain, the chains on vid_d[7:0] and dac_d[7:0],
# and rst_n straight onto the domain resets. scan_en stays free, so capture is timed as well.
set_case_analysis 1 [get_ports test_mode]

# The tester holds rst_n high through shift and capture. With test_mode high it reaches every
# register's reset directly through the bypass and would clear the chains in flight.
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] common.sdc]

# tester timing
set_input_delay -clock scan_clk -max 10.0 [get_ports {vid_d* scan_en}]
set_input_delay -clock scan_clk -min 10.0 [get_ports {vid_d* scan_en}]
set_output_delay -clock scan_clk -max 10.0 [get_ports {dac_d* frame_sync status*}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {dac_d* frame_sync status*}]

# dac_clk carries scan_clk to the pin, which the tester does not sample. A zero delay marks the
# port as constrained for check_setup and times nothing.
set_output_delay -clock scan_clk 0.0 [get_ports dac_clk]

# The TAP is not scanned and runs from its own tester clock. Bound its paths to and from the
# scanned registers to one scan period and drop hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tck]
