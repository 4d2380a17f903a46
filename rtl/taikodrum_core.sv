module taikodrum_core #(
  parameter int TAPS = 6
) (
  input  logic        raster_clk,
  input  logic        vid_clk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        tms,
  input  logic        tdi,
  input  logic [15:0] vid_d,
  output logic [19:0] dac_d,
  output logic        dac_clk,
  output logic        frame_sync,
  output logic [1:0]  status,
  output logic        tdo,
  output logic        tdo_en
);

  localparam int LATENCY = (TAPS >= 5) ? 27 : 26;

  logic pixel_clk;
  logic pixel_rst_n;
  logic raster_rst_n;

  logic [7:0]  scan_out;
  logic [19:0] core_dac_d;

  logic [7:0]  wr_enable;
  logic [9:0]  wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  write_count_gray;
  logic [3:0]  frame_base;
  logic        frame_toggle;
  logic        rx_alive;
  logic [7:0]  rx_byte;
  logic        rx_byte_valid;
  logic        rx_commit;

  logic [2:0]   cfg_raster;
  logic [125:0] cfg_matrix;
  logic [32:0]  cfg_offset;
  logic [7:0]   cfg_window;
  logic [31:0]  cfg_fcw;
  logic [8:0]   cfg_burst_amp;
  logic [5:0]   cfg_pe_gain;
  logic [9:0]   cfg_blank;
  logic [9:0]   cfg_sync;
  logic [15:0]  cfg_phase;
  logic         cfg_error;

  logic [4:0] tim;
  logic       frame_apply;
  logic       ls_frame_ahead;
  logic       matrix_frame;
  logic       int_frame_ahead;
  logic       sync_frame;
  logic       gain_frame;
  logic       ahead_line_start;
  logic       ahead_line_end;
  logic       ahead_line_active;
  logic       ahead_active_start;
  logic       ahead_decision_line;
  logic       ahead_decision;
  logic       ahead_before_first;
  logic       servo_hold;
  logic       servo_skip;
  logic       servo_window;
  logic       frame_sync_q;
  logic [1:0] status_q;

  logic [31:0] ls_word;
  logic [4:0]  ls_tim;
  logic        ls_first_read;

  logic               pix_slot;
  logic signed [10:0] pix_y;
  logic signed [10:0] pix_u;
  logic signed [10:0] pix_v;
  logic [4:0]         pix_tim;

  logic signed [10:0] int_y0;
  logic signed [10:0] int_y1;
  logic signed [10:0] int_u0;
  logic signed [10:0] int_u1;
  logic signed [10:0] int_v0;
  logic signed [10:0] int_v1;
  logic [4:0]         int_tim;

  logic [9:0]  mod_v0;
  logic [9:0]  mod_v1;
  logic [4:0]  mod_tim;
  logic [19:0] dac_data;
  logic [4:0]  dac_tim;

  logic         bist_request;
  logic         bist_enable;
  logic         bist_quiet;
  logic         bist_wr_en;
  logic         bist_rd_en;
  logic [9:0]   bist_addr;
  logic [31:0]  bist_wdata;
  logic [255:0] mem_rd_data;
  logic         bist_busy;
  logic         bist_done;
  logic [7:0]   bist_fail;

  // clocks and resets
  clock_mux u_pixel_clock_mux (
    .clk0   (vid_clk),
    .clk1   (raster_clk),
    .select (test_mode),
    .clk_out(pixel_clk)
  );

  reset_sync u_pixel_reset (
    .clk      (pixel_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(pixel_rst_n)
  );

  reset_sync u_raster_reset (
    .clk      (raster_clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(raster_rst_n)
  );

  clock_fwd u_dac_clock (
    .clk    (raster_clk),
    .clk_out(dac_clk)
  );

  // pixel side
  vid_rx u_vid_rx (
    .vid_clk         (pixel_clk),
    .rst_n           (pixel_rst_n),
    .vid_d           (vid_d),
    .wr_enable       (wr_enable),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .write_count_gray(write_count_gray),
    .frame_base      (frame_base),
    .frame_toggle    (frame_toggle),
    .rx_alive        (rx_alive),
    .rx_byte         (rx_byte),
    .rx_byte_valid   (rx_byte_valid),
    .rx_commit       (rx_commit)
  );

  cfg_regs u_cfg_regs (
    .vid_clk      (pixel_clk),
    .vid_rst_n    (pixel_rst_n),
    .rx_byte      (rx_byte),
    .rx_byte_valid(rx_byte_valid),
    .rx_commit    (rx_commit),
    .scan_en      (scan_en),
    .clk          (raster_clk),
    .rst_n        (raster_rst_n),
    .frame_apply  (frame_apply),
    .matrix_frame (matrix_frame),
    .level_frame  (int_frame_ahead),
    .burst_frame  (int_tim[4]),
    .sync_frame   (sync_frame),
    .gain_frame   (gain_frame),
    .cfg_raster   (cfg_raster),
    .cfg_matrix   (cfg_matrix),
    .cfg_offset   (cfg_offset),
    .cfg_window   (cfg_window),
    .cfg_fcw      (cfg_fcw),
    .cfg_burst_amp(cfg_burst_amp),
    .cfg_pe_gain  (cfg_pe_gain),
    .cfg_blank    (cfg_blank),
    .cfg_sync     (cfg_sync),
    .cfg_phase    (cfg_phase),
    .cfg_error    (cfg_error)
  );

  // line store and raster timing
  line_store u_line_store (
    .clk                (raster_clk),
    .rst_n              (raster_rst_n),
    .scan_en            (scan_en),
    .vid_clk            (pixel_clk),
    .wr_enable          (wr_enable),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .write_count_gray   (write_count_gray),
    .frame_base         (frame_base),
    .frame_toggle       (frame_toggle),
    .rx_alive           (rx_alive),
    .tim                (tim),
    .ahead_line_start   (ahead_line_start),
    .ahead_line_end     (ahead_line_end),
    .ahead_line_active  (ahead_line_active),
    .ahead_active_start (ahead_active_start),
    .ahead_decision_line(ahead_decision_line),
    .ahead_decision     (ahead_decision),
    .ahead_before_first (ahead_before_first),
    .cfg_raster         (cfg_raster),
    .cfg_window         (cfg_window),
    .servo_hold         (servo_hold),
    .servo_skip         (servo_skip),
    .servo_window       (servo_window),
    .ls_word            (ls_word),
    .ls_tim             (ls_tim),
    .ls_first_read      (ls_first_read),
    .ls_frame_ahead     (ls_frame_ahead),
    .bist_enable        (bist_enable),
    .bist_quiet         (bist_quiet),
    .bist_wr_en         (bist_wr_en),
    .bist_rd_en         (bist_rd_en),
    .bist_addr          (bist_addr),
    .bist_wdata         (bist_wdata),
    .mem_rd_data        (mem_rd_data)
  );

  raster_gen #(
    .TAPS(TAPS)
  ) u_raster_gen (
    .clk                (raster_clk),
    .rst_n              (raster_rst_n),
    .cfg_raster         (cfg_raster),
    .cfg_error          (cfg_error),
    .servo_hold         (servo_hold),
    .servo_skip         (servo_skip),
    .servo_window       (servo_window),
    .tim                (tim),
    .frame_apply        (frame_apply),
    .ahead_line_start   (ahead_line_start),
    .ahead_line_end     (ahead_line_end),
    .ahead_line_active  (ahead_line_active),
    .ahead_active_start (ahead_active_start),
    .ahead_decision_line(ahead_decision_line),
    .ahead_decision     (ahead_decision),
    .ahead_before_first (ahead_before_first),
    .frame_sync_q       (frame_sync_q),
    .status_q           (status_q)
  );

  // raster datapath
  csc u_csc (
    .clk       (raster_clk),
    .rst_n     (raster_rst_n),
    .ls_word   (ls_word),
    .ls_tim    (ls_tim),
    .cfg_matrix(cfg_matrix),
    .cfg_offset(cfg_offset),
    .cfg_raster(cfg_raster),
    .frame_ahead(ls_frame_ahead),
    .matrix_frame(matrix_frame),
    .pix_slot  (pix_slot),
    .pix_y     (pix_y),
    .pix_u     (pix_u),
    .pix_v     (pix_v),
    .pix_tim   (pix_tim)
  );

  interp #(
    .TAPS(TAPS)
  ) u_interp (
    .clk     (raster_clk),
    .rst_n   (raster_rst_n),
    .pix_slot(pix_slot),
    .pix_y   (pix_y),
    .pix_u   (pix_u),
    .pix_v   (pix_v),
    .pix_tim (pix_tim),
    .int_y0  (int_y0),
    .int_y1  (int_y1),
    .int_u0  (int_u0),
    .int_u1  (int_u1),
    .int_v0  (int_v0),
    .int_v1  (int_v1),
    .int_tim (int_tim),
    .int_frame_ahead(int_frame_ahead)
  );

  modulator u_modulator (
    .clk          (raster_clk),
    .rst_n        (raster_rst_n),
    .int_y0       (int_y0),
    .int_y1       (int_y1),
    .int_u0       (int_u0),
    .int_u1       (int_u1),
    .int_v0       (int_v0),
    .int_v1       (int_v1),
    .int_tim      (int_tim),
    .cfg_fcw      (cfg_fcw),
    .cfg_phase    (cfg_phase),
    .cfg_burst_amp(cfg_burst_amp),
    .cfg_blank    (cfg_blank),
    .cfg_sync     (cfg_sync),
    .mod_v0       (mod_v0),
    .mod_v1       (mod_v1),
    .mod_tim      (mod_tim),
    .sync_frame   (sync_frame)
  );

  preemph u_preemph (
    .clk        (raster_clk),
    .rst_n      (raster_rst_n),
    .mod_v0     (mod_v0),
    .mod_v1     (mod_v1),
    .mod_tim    (mod_tim),
    .cfg_pe_gain(cfg_pe_gain),
    .dac_data   (dac_data),
    .dac_tim    (dac_tim),
    .gain_frame (gain_frame)
  );

  // check the latency exactly rather than against the limit of 28, so that an added stage fails it
  first_sample_latency : assert property (
    @(posedge raster_clk) disable iff (!raster_rst_n)
    $past(ls_first_read, LATENCY) |-> $rose(dac_tim[3])
  );

  // memory bist
  mbist u_mbist (
    .clk         (raster_clk),
    .rst_n       (raster_rst_n),
    .scan_en     (scan_en),
    .bist_request(bist_request),
    .mem_rd_data (mem_rd_data),
    .bist_enable (bist_enable),
    .bist_quiet  (bist_quiet),
    .bist_wr_en  (bist_wr_en),
    .bist_rd_en  (bist_rd_en),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // scan test muxes
  // chains enter on vid_d[7:0] and are stitched after synthesis, which replaces the tie on scan_out
  assign scan_out   = 8'd0;
  assign core_dac_d = {dac_data[19:8], test_mode ? scan_out : dac_data[7:0]};

  // test access port and boundary scan
  jtag_tap u_jtag_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .pin_vid_d      (vid_d),
    .pin_rst_n      (rst_n),
    .pin_test_mode  (test_mode),
    .pin_scan_en    (scan_en),
    .core_dac_d     (core_dac_d),
    .core_frame_sync(frame_sync_q),
    .core_status    (status_q),
    .pin_dac_d      (dac_d),
    .pin_frame_sync (frame_sync),
    .pin_status     (status),
    .bist_request   (bist_request),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

endmodule
