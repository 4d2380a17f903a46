module nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic         [4:0] tim,
  input  logic        [31:0] cfg_fcw,
  input  logic        [15:0] cfg_phase,
  output logic signed [10:0] sin0,
  output logic signed [10:0] cos0,
  output logic signed [10:0] sin1,
  output logic signed [10:0] cos1
);

  import taikodrum_tables_pkg::*;

  // phase accumulators
  // the add is split at bit 16 and both upper sums are formed in parallel, so the lower carry only
  // selects one. A single 32-bit carry chain took about 6 ns at the slow corner.
  logic [31:0] theta [2];
  logic [31:0] start [2];
  logic [31:0] step;
  logic [16:0] lower [2];
  logic [15:0] upper [2];
  logic [15:0] upper_carry [2];

  assign start[0] = {cfg_phase, 16'd0};
  assign start[1] = {cfg_phase, 16'd0} + cfg_fcw;
  assign step = {cfg_fcw[30:0], 1'b0};

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      lower[j] = {1'b0, theta[j][15:0]} + {1'b0, step[15:0]};
      upper[j] = theta[j][31:16] + step[31:16];
      upper_carry[j] = theta[j][31:16] + step[31:16] + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta[0] <= '0;
      theta[1] <= '0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (tim[0]) begin
          theta[j] <= start[j];
        end else begin
          theta[j] <= {lower[j][16] ? upper_carry[j] : upper[j], lower[j][15:0]};
        end
      end
    end
  end

  // quarter-wave lookup
  logic [9:0] index [2];
  logic [9:0] rising [2];
  logic [9:0] falling [2];
  logic [9:0] sin_magnitude [2];
  logic [9:0] cos_magnitude [2];
  logic       sin_negative [2];
  logic       cos_negative [2];

  // only SIN[0] to SIN[256] are read, because the table is exactly odd and mirror symmetric.
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      index[j] = theta[j][31:22];
      rising[j] = 10'(SIN[{2'b0, index[j][7:0]}]);
      falling[j] = 10'(SIN[10'd256 - {2'b0, index[j][7:0]}]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 2; j++) begin
        sin_magnitude[j] <= '0;
        cos_magnitude[j] <= '0;
        sin_negative[j] <= 1'b0;
        cos_negative[j] <= 1'b0;
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        sin_magnitude[j] <= index[j][8] ? falling[j] : rising[j];
        cos_magnitude[j] <= index[j][8] ? rising[j] : falling[j];
        sin_negative[j] <= index[j][9];
        cos_negative[j] <= index[j][9] ^ index[j][8];
      end
    end
  end

  // signed outputs
  logic signed [10:0] sine [2];
  logic signed [10:0] cosine [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 2; j++) begin
        sine[j] <= '0;
        cosine[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        sine[j] <= sin_negative[j] ? -signed'({1'b0, sin_magnitude[j]}) : signed'({1'b0, sin_magnitude[j]});
        cosine[j] <= cos_negative[j] ? -signed'({1'b0, cos_magnitude[j]}) : signed'({1'b0, cos_magnitude[j]});
      end
    end
  end

  assign sin0 = sine[0];
  assign cos0 = cosine[0];
  assign sin1 = sine[1];
  assign cos1 = cosine[1];

endmodule
