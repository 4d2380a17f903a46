create_clock -name raster_clk -period 10.0 [get_ports raster_clk]
create_clock -name vid_clk -period 13.468 [get_ports vid_clk]
create_clock -name tck -period 100.0 [get_ports tck]
create_generated_clock -name dac_clk -source [get_ports raster_clk] -divide_by 1 [get_ports dac_clk]
set_clock_uncertainty -setup 0.300 [get_clocks {raster_clk dac_clk}]
set_clock_uncertainty -setup 0.404 [get_clocks vid_clk]
set_clock_uncertainty -setup 3.000 [get_clocks tck]

# test_mode low puts vid_clk on the pixel domain and the function on dac_d[7:0]
set_case_analysis 0 [get_ports test_mode]

# scan_en acts only in test mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# video input
set_input_delay -clock vid_clk -max 6.0 [get_ports vid_d*]
set_input_delay -clock vid_clk -min 1.0 [get_ports vid_d*]

# dac output
set_output_delay -clock dac_clk -max 4.5 [get_ports dac_d*]
set_output_delay -clock dac_clk -min -1.0 [get_ports dac_d*]

# dac_clk is the DAC's clock and is judged through the dac_d output delays. OpenSTA still counts
# the port as an endpoint, so a zero delay against its master marks it without timing anything.
set_output_delay -clock raster_clk 0.0 [get_ports dac_clk]

# frame sync and status
set_output_delay -clock raster_clk -max 5.0 [get_ports {frame_sync status*}]
set_output_delay -clock raster_clk -min 0.0 [get_ports {frame_sync status*}]

# The three input clocks are asynchronous, so every crossing goes through a synchronizer or a held
# word that one qualifies. Bound each crossing to the shorter period of the pair and drop hold.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks vid_clk] -to [get_clocks raster_clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks raster_clk] -to [get_clocks vid_clk]
set_false_path -hold -from [get_clocks vid_clk] -to [get_clocks raster_clk]
set_false_path -hold -from [get_clocks raster_clk] -to [get_clocks vid_clk]

# The TAP requests BIST and reads status through synchronizers, and boundary-scan cells capture
# the core outputs and drive the pins in EXTEST. Bound these paths to one raster period and drop hold.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {raster_clk dac_clk}]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks raster_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {raster_clk dac_clk}]
set_false_path -hold -from [get_clocks raster_clk] -to [get_clocks tck]

# In EXTEST the output pins follow the update registers, and the tester strobes them on tck,
# not on dac_clk or raster_clk. Bound these paths to half a tck period instead of one raster period.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks tck] -to [get_ports {dac_d* frame_sync status*}]

# Boundary-scan cells capture the video pins on tck. Bound these to one pixel period and drop hold.
set_max_delay 13.468 -ignore_clock_latency -from [get_clocks vid_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks vid_clk] -to [get_clocks tck]
