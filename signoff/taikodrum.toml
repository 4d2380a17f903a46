include = "signoff/taikodrum.limits.toml"
design = "design.json"

# Every tool's time-out three times over, for runs beside other jobs. The mutant check's
# equivalence proof runs under a CPU limit fixed in its own command line, which this does not
# raise (runs/mutants.rst).
patience = 3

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

# the kit's behavioural core behind a wrapper that shows one stuck cell on port B during BIST when
# the bench asks for it in taikodrum_tb_pkg, so that the mbist run can see each macro's fail bit set
[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/sram_fault_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The kit's extra-rule decks run on one thread each and had not ended after 2.5 hours on this die;
# a release run of over 10,000 cells leaves them out as well. The main, metal and density decks run.
[decks]
extra_rules = false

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
reason = "the frame_sync and status registers are clocked from one buffer beside the raster_clk pad, ahead of the tree, because the 5.0 ns output delay of their pins in one raster cycle leaves no room for the tree's insertion delay"

[[timing.macro_pin]]
name = ["u_pad_e_dac_clk/pad", "u_pad_e_dac_d_*/pad", "u_pad_n_frame_sync/pad", "u_pad_n_status_*/pad", "u_pad_s_tdo/pad"]
reason = "the board load of 5 pF is above the slow-corner capacitance limit of the output pads' pad pin (2.1 pF)"

# synchronizers into the raster domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_vid_rx.write_count_gray", "u_core.u_vid_rx.write_count[3]"]
reason = "Gray-coded count of completed input lines; synthesis merges the Gray count's top bit with the binary count's, which is the same value"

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
from = ["u_core.u_cfg_regs.commit*", "u_core.u_cfg_regs.committed_error", "u_core.u_cfg_regs.g_committed[*].value"]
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
from = ["u_core.u_mbist.bist_busy", "u_core.u_mbist.bist_done", "u_core.u_mbist.g_collar[*].u_collar.fail"]
reason = "BIST status levels read by the TAP: busy, done and one fail flag for each macro, each with its own synchroniser"

# before the reset entry, so that the boundary-scan cell on rst_n is taken here
[[crossing]]
scheme = "other"
from = ["vid_d", "rst_n", "u_core.u_raster_gen.frame_sync_q", "u_core.u_raster_gen.status_q", "u_core.u_preemph.*"]
to = ["u_core.u_jtag_tap.*"]
reason = "boundary-scan capture cells sample the pins on tck in SAMPLE and EXTEST, where IEEE 1149.1 asks for no coherent capture of live pins"

[[crossing]]
scheme = "other"
from = ["u_core.*"]
to = ["u_core.u_jtag_tap.bsr_shift"]
modes = ["shift"]
reason = "in shift the test muxes put the last register of each scan chain on dac_d[7:0], and the boundary-scan capture cells of those pins sample it on tck in SAMPLE and EXTEST, where IEEE 1149.1 asks for no coherent capture of live pins. Which register ends a chain follows the placement (flow/scan.tcl), so no register name is listed"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "chip reset, released through reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset of the TAP, asserted and released asynchronously; the board holds tms high through its pull-up, under which the controller stays in Test-Logic-Reset on every tck edge, so a release close to a tck edge changes no state"

[[crossing]]
scheme = "other"
from = ["u_core.u_jtag_tap.bsr_update", "u_core.u_jtag_tap.extest_select"]
to = ["dac_d", "frame_sync", "status"]
reason = "in EXTEST the output pins follow the boundary-scan update registers on tck, and the tester strobes them on tck; the functional clocks do not sample them. Bounded to half a tck period in the constraints"

[[crossing]]
scheme = "other"
from = ["u_core.u_mbist.bist_quiet"]
to = ["u_core.u_line_store.g_bank[*].u_sram.u_macro.A_MEN", "u_core.u_line_store.g_bank[*].u_sram.u_macro.A_WEN"]
reason = "the BIST quiet window closes the pixel-side write port while the BIST engine owns the macros. It changes only at the start and end of a BIST run requested from the TAP; a write cut at either edge can corrupt one word of a line store, which the next input line rewrites, and the picture is not in use during the run"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "tied on the board, changed only between test sessions"

# Clock gating of the held registers (doc/plan.rst, Clock gating): 10% below the 93.84 mW of
# release 1.2 under the power virus.
[[goal]]
figure = "power_mw"
max = 84
