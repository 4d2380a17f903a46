module preemph (
  input  logic        clk,
  input  logic        rst_n,
  input  logic  [9:0] mod_v0,
  input  logic  [9:0] mod_v1,
  input  logic  [4:0] mod_tim,
  input  logic  [5:0] cfg_pe_gain,
  output logic [19:0] dac_data,
  output logic  [4:0] dac_tim,
  output logic        gain_frame
);

  localparam int LATENCY = 4;

  logic [4:0] tim_pipe [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LATENCY; s++) begin
        tim_pipe[s] <= '0;
      end
    end else begin
      tim_pipe[0] <= mod_tim;
      for (int s = 1; s < LATENCY; s++) begin
        tim_pipe[s] <= tim_pipe[s-1];
      end
    end
  end

  assign dac_tim = tim_pipe[LATENCY-1];
  assign gain_frame = tim_pipe[0][4];

  // second difference
  logic        [9:0] early1;
  logic        [9:0] late1;
  logic        [9:0] late_previous;
  logic signed [11:0] difference [2];

  // the later sample needs the next cycle's earlier sample, so it is taken from the input port.
  assign difference[0] = signed'({1'b0, early1, 1'b0}) - signed'({2'b0, late_previous}) - signed'({2'b0, late1});
  assign difference[1] = signed'({1'b0, late1, 1'b0}) - signed'({2'b0, early1}) - signed'({2'b0, mod_v0});

  logic        [9:0] value2 [2];
  logic signed [11:0] difference2 [2];
  logic        [9:0] value3 [2];
  logic signed [18:0] boost3 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early1 <= '0;
      late1 <= '0;
      late_previous <= '0;
      for (int j = 0; j < 2; j++) begin
        value2[j] <= '0;
        difference2[j] <= '0;
        value3[j] <= '0;
        boost3[j] <= '0;
      end
    end else begin
      early1 <= mod_v0;
      late1 <= mod_v1;
      late_previous <= late1;
      value2[0] <= early1;
      value2[1] <= late1;
      for (int j = 0; j < 2; j++) begin
        difference2[j] <= difference[j];
        value3[j] <= value2[j];
        boost3[j] <= signed'({1'b0, cfg_pe_gain}) * difference2[j] + 19'sd32;
      end
    end
  end

  // saturation
  logic signed [13:0] emphasised [2];
  logic         [9:0] limited [2];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      emphasised[j] = signed'({4'b0, value3[j]}) + (boost3[j] >>> 6);
      if (emphasised[j] < 14'sd0) begin
        limited[j] = '0;
      end else if (emphasised[j] > 14'sd1023) begin
        limited[j] = 10'd1023;
      end else begin
        limited[j] = emphasised[j][9:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= '0;
    end else begin
      dac_data <= {limited[1], limited[0]};
    end
  end

endmodule
