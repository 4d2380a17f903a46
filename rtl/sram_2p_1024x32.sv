module sram_2p_1024x32 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_clk,
  input  logic        bist_enable,
  input  logic        bist_wr_en,
  input  logic        bist_rd_en,
  input  logic [9:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK      (wr_clk),
    .A_MEN      (wr_en),
    .A_WEN      (wr_en),
    .A_REN      (1'b0),
    .A_ADDR     (wr_addr),
    .A_DIN      (wr_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (bist_clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_wr_en),
    .A_BIST_WEN (bist_wr_en),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_wdata),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (rd_clk),
    .B_MEN      (rd_en),
    .B_WEN      (1'b0),
    .B_REN      (rd_en),
    .B_ADDR     (rd_addr),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (rd_data),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (bist_clk),
    .B_BIST_EN  (bist_enable),
    .B_BIST_MEN (bist_rd_en),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (bist_rd_en),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  ({32{1'b1}})
  );

  // the macro muxes its clocks on BIST_EN, so no port may be enabled next to an edge of it
  logic access;
  assign access = wr_en | rd_en | bist_wr_en | bist_rd_en;

  bist_switch_quiet : assert property (
    @(posedge bist_clk) bist_enable == $past(bist_enable) || (!access && !$past(access))
  );

  bist_switch_quiet_after : assert property (
    @(posedge bist_clk) $past(bist_enable) == $past(bist_enable, 2) || !access
  );

endmodule
