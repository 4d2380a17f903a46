module taikodrum (
  input  wire         vid_clk,
  input  wire  [15:0] vid_d,
  input  wire         raster_clk,
  output wire         frame_sync,
  output wire  [1:0]  status,
  output wire         dac_clk,
  output wire  [19:0] dac_d,
  input  wire         rst_n,
  input  wire         tck,
  input  wire         tms,
  input  wire         tdi,
  output wire         tdo,
  input  wire         trst_n,
  input  wire         test_mode,
  input  wire         scan_en
);

  logic        vid_clk_in;
  logic [15:0] vid_d_in;
  logic        raster_clk_in;
  logic        rst_n_in;
  logic        tck_in;
  logic        tms_in;
  logic        tdi_in;
  logic        trst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic        frame_sync_out;
  logic [1:0]  status_out;
  logic        dac_clk_out;
  logic [19:0] dac_d_out;
  logic        tdo_out;
  logic        tdo_en_out;

  taikodrum_core u_core (
    .raster_clk(raster_clk_in),
    .vid_clk   (vid_clk_in),
    .tck       (tck_in),
    .rst_n     (rst_n_in),
    .trst_n    (trst_n_in),
    .test_mode (test_mode_in),
    .scan_en   (scan_en_in),
    .tms       (tms_in),
    .tdi       (tdi_in),
    .vid_d     (vid_d_in),
    .dac_d     (dac_d_out),
    .dac_clk   (dac_clk_out),
    .frame_sync(frame_sync_out),
    .status    (status_out),
    .tdo       (tdo_out),
    .tdo_en    (tdo_en_out)
  );

  // west side
  sg13g2_IOPadIn u_pad_w_vid_clk (.pad(vid_clk), .p2c(vid_clk_in));
  sg13g2_IOPadIn u_pad_w_vid_d_0 (.pad(vid_d[0]), .p2c(vid_d_in[0]));
  sg13g2_IOPadIn u_pad_w_vid_d_1 (.pad(vid_d[1]), .p2c(vid_d_in[1]));
  sg13g2_IOPadIn u_pad_w_vid_d_2 (.pad(vid_d[2]), .p2c(vid_d_in[2]));
  sg13g2_IOPadIn u_pad_w_vid_d_3 (.pad(vid_d[3]), .p2c(vid_d_in[3]));
  sg13g2_IOPadIn u_pad_w_vid_d_4 (.pad(vid_d[4]), .p2c(vid_d_in[4]));
  sg13g2_IOPadIn u_pad_w_vid_d_5 (.pad(vid_d[5]), .p2c(vid_d_in[5]));
  sg13g2_IOPadIn u_pad_w_vid_d_6 (.pad(vid_d[6]), .p2c(vid_d_in[6]));
  sg13g2_IOPadIn u_pad_w_vid_d_7 (.pad(vid_d[7]), .p2c(vid_d_in[7]));
  sg13g2_IOPadIn u_pad_w_vid_d_8 (.pad(vid_d[8]), .p2c(vid_d_in[8]));
  sg13g2_IOPadIn u_pad_w_vid_d_9 (.pad(vid_d[9]), .p2c(vid_d_in[9]));
  sg13g2_IOPadIn u_pad_w_vid_d_10 (.pad(vid_d[10]), .p2c(vid_d_in[10]));
  sg13g2_IOPadIn u_pad_w_vid_d_11 (.pad(vid_d[11]), .p2c(vid_d_in[11]));
  sg13g2_IOPadIn u_pad_w_vid_d_12 (.pad(vid_d[12]), .p2c(vid_d_in[12]));
  sg13g2_IOPadIn u_pad_w_vid_d_13 (.pad(vid_d[13]), .p2c(vid_d_in[13]));
  sg13g2_IOPadIn u_pad_w_vid_d_14 (.pad(vid_d[14]), .p2c(vid_d_in[14]));
  sg13g2_IOPadIn u_pad_w_vid_d_15 (.pad(vid_d[15]), .p2c(vid_d_in[15]));
  (* keep *) sg13g2_IOPadVdd u_pad_w_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_w_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_w_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_w_vss_1 ();

  // east side
  sg13g2_IOPadOut16mA u_pad_e_dac_clk (.pad(dac_clk), .c2p(dac_clk_out));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_0 (.pad(dac_d[0]), .c2p(dac_d_out[0]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_1 (.pad(dac_d[1]), .c2p(dac_d_out[1]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_2 (.pad(dac_d[2]), .c2p(dac_d_out[2]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_3 (.pad(dac_d[3]), .c2p(dac_d_out[3]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_4 (.pad(dac_d[4]), .c2p(dac_d_out[4]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_5 (.pad(dac_d[5]), .c2p(dac_d_out[5]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_6 (.pad(dac_d[6]), .c2p(dac_d_out[6]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_7 (.pad(dac_d[7]), .c2p(dac_d_out[7]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_8 (.pad(dac_d[8]), .c2p(dac_d_out[8]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_9 (.pad(dac_d[9]), .c2p(dac_d_out[9]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_10 (.pad(dac_d[10]), .c2p(dac_d_out[10]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_11 (.pad(dac_d[11]), .c2p(dac_d_out[11]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_12 (.pad(dac_d[12]), .c2p(dac_d_out[12]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_13 (.pad(dac_d[13]), .c2p(dac_d_out[13]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_14 (.pad(dac_d[14]), .c2p(dac_d_out[14]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_15 (.pad(dac_d[15]), .c2p(dac_d_out[15]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_16 (.pad(dac_d[16]), .c2p(dac_d_out[16]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_17 (.pad(dac_d[17]), .c2p(dac_d_out[17]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_18 (.pad(dac_d[18]), .c2p(dac_d_out[18]));
  sg13g2_IOPadOut16mA u_pad_e_dac_d_19 (.pad(dac_d[19]), .c2p(dac_d_out[19]));
  (* keep *) sg13g2_IOPadVdd u_pad_e_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_e_vdd_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_e_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_e_vss_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_e_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_e_iovss_0 ();

  // north side
  sg13g2_IOPadIn u_pad_n_raster_clk (.pad(raster_clk), .p2c(raster_clk_in));
  sg13g2_IOPadOut16mA u_pad_n_frame_sync (.pad(frame_sync), .c2p(frame_sync_out));
  sg13g2_IOPadOut16mA u_pad_n_status_0 (.pad(status[0]), .c2p(status_out[0]));
  sg13g2_IOPadOut16mA u_pad_n_status_1 (.pad(status[1]), .c2p(status_out[1]));
  (* keep *) sg13g2_IOPadVdd u_pad_n_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_n_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_n_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n_iovss_0 ();

  // south side
  sg13g2_IOPadIn u_pad_s_rst_n (.pad(rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn u_pad_s_tck (.pad(tck), .p2c(tck_in));
  sg13g2_IOPadIn u_pad_s_tms (.pad(tms), .p2c(tms_in));
  sg13g2_IOPadIn u_pad_s_tdi (.pad(tdi), .p2c(tdi_in));
  sg13g2_IOPadTriOut16mA u_pad_s_tdo (.pad(tdo), .c2p(tdo_out), .c2p_en(tdo_en_out));
  sg13g2_IOPadIn u_pad_s_trst_n (.pad(trst_n), .p2c(trst_n_in));
  sg13g2_IOPadIn u_pad_s_test_mode (.pad(test_mode), .p2c(test_mode_in));
  sg13g2_IOPadIn u_pad_s_scan_en (.pad(scan_en), .p2c(scan_en_in));
  (* keep *) sg13g2_IOPadVdd u_pad_s_vdd_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_s_vss_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_s_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_s_iovss_0 ();

endmodule
