module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [9:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [9:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  wire [31:0] core_b_dout;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(10)
  ) u_core (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (A_DOUT),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM),
    .B_CLK      (B_CLK),
    .B_MEN      (B_MEN),
    .B_WEN      (B_WEN),
    .B_REN      (B_REN),
    .B_ADDR     (B_ADDR),
    .B_DLY      (B_DLY),
    .B_DIN      (B_DIN),
    .B_DOUT     (core_b_dout),
    .B_BM       (B_BM),
    .B_BIST_CLK (B_BIST_CLK),
    .B_BIST_EN  (B_BIST_EN),
    .B_BIST_MEN (B_BIST_MEN),
    .B_BIST_WEN (B_BIST_WEN),
    .B_BIST_REN (B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN (B_BIST_DIN),
    .B_BIST_BM  (B_BIST_BM)
  );

  // bank from the instance name, which reads g_bank[3] in the RTL and g_bank\[3\] in a netlist
  function automatic int bank_of(input string name);
    int start;
    int value;
    start = -1;
    value = -1;
    for (int index = 0; index + 6 <= name.len(); index++)
      if (name.substr(index, index + 5) == "g_bank")
        start = index + 6;
    if (start < 0)
      return -1;
    for (int index = start; index < name.len(); index++) begin
      if (name[index] >= "0" && name[index] <= "9")
        value = (value < 0 ? 0 : 10 * value) + int'(name[index] - "0");
      else if (value >= 0)
        break;
    end
    return value;
  endfunction

  int bank = -1;

  initial bank = bank_of($sformatf("%m"));

  // the port B output register, with the stuck bit taken at the read that addresses the cell
  wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_read = B_BIST_EN ? B_BIST_MEN && B_BIST_REN : B_MEN && B_REN;
  logic [31:0] stuck_mask = '0;
  logic [31:0] stuck_value = '0;

  always @(posedge b_clock) begin
    if (b_read) begin
      if (B_BIST_EN && bank >= 0 && bank == taikodrum_tb_pkg::fault_bank && B_BIST_ADDR == 10'(taikodrum_tb_pkg::fault_address)) begin
        stuck_mask <= 32'd1 << taikodrum_tb_pkg::fault_bit;
        stuck_value <= {32{taikodrum_tb_pkg::fault_value}};
      end else begin
        stuck_mask <= '0;
      end
    end
  end

  assign B_DOUT = (core_b_dout & ~stuck_mask) | (stuck_value & stuck_mask);

endmodule
