kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 32,000 cells
cells = 64000

[limits]
# 2% per rail at 1.25 times the virus power, which sign-off takes at 1x
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[timing.clock]]
name = "raster_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "dac_clk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "vid_clk"
modes = ["func", "mbist"]
period_ns = 13.468
uncertainty_ns = [0.05, 0.404]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist", "shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["vid_d*"]
modes = ["func", "mbist"]
input_ns = [1.0, 6.0]

[[timing.port]]
name = ["dac_d*"]
modes = ["func", "mbist"]
output_ns = [-1.0, 4.5]

[[timing.port]]
name = ["frame_sync", "status*"]
modes = ["func", "mbist"]
output_ns = [0.0, 5.0]

# 1080p25 line at the DAC pins, sync edge to sync edge
[[goal]]
figure = "bench_line_cycles"
min = 3520
max = 3520

# outline at RTL freeze: 53% utilization of the core less the reserved corner, with the
# standard-cell and macro areas then measured, in the square die of the planned pad ring
[[goal]]
figure = "die_area_um2"
max = 9260000
