include = "signoff/taikodrum.limits.toml"
design = "design.json"

# stage = "3_place" judges a placed database while the later stages are built, and build
# points at another build folder
[vars]
build = "build/flow"
stage = "7_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/7_final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = []
stage = "layout"
reason = "scan flops replace the flops before the power grid, and eight chains are stitched after placement from vid_d[7:0] to the test muxes in front of dac_d[7:0], which the RTL ties low until then, so no port is added"

# budgets of the specification's Timing at the pins that the lock leaves out
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["tdi", "tms"]
input_ns = [20.0, 80.0]

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 70.0]

[[timing.port]]
name = ["dac_clk", "dac_d*", "frame_sync", "status*", "tdo"]
load_ff = 5000

# tester budgets in shift, a quarter of the scan period
[[timing.port]]
name = ["vid_d*", "scan_en"]
modes = ["shift"]
input_ns = [10.0, 10.0]

[[timing.port]]
name = ["dac_d*", "frame_sync", "status*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["dac_clk"]
modes = ["shift"]
output_ns = [0.0, 0.0]

[[timing.offset]]
name = ["u_core.u_raster_gen.frame_sync_q*", "u_core.u_raster_gen.status_q*"]
reason = "clocked from the raster_clk pad net through one buffer beside the pad, well ahead of the tree's mean arrival, because the 5.0 ns output budget leaves no room for tree insertion delay. They are plain sg13g2_dfrbpq_1 flops outside the scan chains, for the shorter clock to output"

[[timing.macro_pin]]
name = ["u_pad_e_dac_clk/pad", "u_pad_e_dac_d_*/pad", "u_pad_n_frame_sync/pad", "u_pad_n_status_*/pad", "u_pad_s_tdo/pad"]
reason = "the board load of 5 pF is above the slow-corner capacitance limit of the output pads' pad pin (2.1 pF)"

# synchronizers into the raster domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vid_rx.write_count_gray"]
reason = "Gray-coded count of completed input lines"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vid_rx.frame_toggle", "u_core.u_vid_rx.rx_alive"]
reason = "frame-start toggle and receiver-alive level from the pixel domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_vid_rx.frame_base"]
reason = "frame base, held from the frame-start toggle until after the raster side has taken it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg_regs.request"]
reason = "configuration commit toggle from the pixel domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_regs.commit*", "u_core.u_cfg_regs.committed_error"]
reason = "commit set, held from the request toggle until the raster side acknowledges"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg_regs.acknowledge"]
reason = "acknowledge toggle back to the pixel domain"

# test access
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_jtag_tap.bist_request"]
reason = "BIST request from the TAP"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.bist_busy", "u_core.u_mbist.bist_done", "u_core.u_mbist.bist_fail"]
reason = "BIST status levels read by the TAP"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core.u_mbist.u_reset_sync.*"]
reason = "the BIST sequencer samples rst_n as data to run its exit window while the chip is in reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "chip reset, released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["vid_d", "rst_n", "test_mode", "scan_en", "u_core.u_raster_gen.frame_sync_q", "u_core.u_raster_gen.status_q", "u_core.u_preemph.*"]
to = ["u_core.u_jtag_tap.*"]
reason = "boundary-scan capture cells sample the pins on tck in SAMPLE and EXTEST, where IEEE 1149.1 asks for no coherent capture of live pins"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "tied on the board, changed only between test sessions"
