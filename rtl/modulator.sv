module modulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [10:0] int_y0,
  input  logic signed [10:0] int_y1,
  input  logic signed [10:0] int_u0,
  input  logic signed [10:0] int_u1,
  input  logic signed [10:0] int_v0,
  input  logic signed [10:0] int_v1,
  input  logic         [4:0] int_tim,
  input  logic        [31:0] cfg_fcw,
  input  logic        [15:0] cfg_phase,
  input  logic         [8:0] cfg_burst_amp,
  input  logic         [9:0] cfg_blank,
  input  logic         [9:0] cfg_sync,
  output logic         [9:0] mod_v0,
  output logic         [9:0] mod_v1,
  output logic         [4:0] mod_tim,
  output logic               sync_frame
);

  localparam int LATENCY = 5;

  logic [4:0] tim_pipe [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LATENCY; s++) begin
        tim_pipe[s] <= '0;
      end
    end else begin
      tim_pipe[0] <= int_tim;
      for (int s = 1; s < LATENCY; s++) begin
        tim_pipe[s] <= tim_pipe[s-1];
      end
    end
  end

  assign mod_tim = tim_pipe[LATENCY-1];
  assign sync_frame = tim_pipe[LATENCY-3][4];

  // subcarrier
  logic signed [10:0] sine [2];
  logic signed [10:0] cosine [2];

  nco subcarrier (
    .clk       (clk),
    .rst_n     (rst_n),
    .tim       (int_tim),
    .cfg_fcw   (cfg_fcw),
    .cfg_phase (cfg_phase),
    .sin0      (sine[0]),
    .cos0      (cosine[0]),
    .sin1      (sine[1]),
    .cos1      (cosine[1])
  );

  // operand select
  logic signed [10:0] luma [2];
  logic signed [10:0] blue [2];
  logic signed [10:0] red [2];

  assign luma[0] = int_y0;
  assign luma[1] = int_y1;
  assign blue[0] = int_u0;
  assign blue[1] = int_u1;
  assign red[0] = int_v0;
  assign red[1] = int_v1;

  // the burst reuses the sine product with the amplitude negated, because SIN[i + 512] is -SIN[i].
  // the interpolator holds luma at 0 outside the active window, where the level is then blanking.
  // the window flags are registered in copies and the operand is chosen a stage later, so that the
  // interpolator's tim register does not drive every operand bit.
  logic signed [11:0] level [3][2];
  logic signed [10:0] sine_operand [3][2];
  logic signed [10:0] cosine_operand [3][2];
  logic               sine_active [2];
  logic               cosine_active [2];
  logic               burst [2];

  for (genvar j = 0; j < 2; j++) begin : window_copy
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sine_active[j] <= 1'b0;
        cosine_active[j] <= 1'b0;
        burst[j] <= 1'b0;
      end else begin
        sine_active[j] <= int_tim[3];
        cosine_active[j] <= int_tim[3];
        burst[j] <= int_tim[2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        for (int j = 0; j < 2; j++) begin
          level[s][j] <= '0;
          sine_operand[s][j] <= '0;
          cosine_operand[s][j] <= '0;
        end
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        level[0][j] <= signed'({2'b0, cfg_blank}) + luma[j];
        sine_operand[0][j] <= blue[j];
        cosine_operand[0][j] <= red[j];
        if (sine_active[j]) begin
          sine_operand[1][j] <= sine_operand[0][j];
        end else if (burst[j]) begin
          sine_operand[1][j] <= -signed'({2'b0, cfg_burst_amp});
        end else begin
          sine_operand[1][j] <= '0;
        end
        cosine_operand[1][j] <= cosine_active[j] ? cosine_operand[0][j] : '0;
      end
      level[1] <= level[0];
      level[2] <= level[1];
      sine_operand[2] <= sine_operand[1];
      cosine_operand[2] <= cosine_operand[1];
    end
  end

  // quadrature products
  // the sine and cosine are Booth coded in radix 4 and every row keeps its sign bit inverted, with
  // the bias taken back in the constant row. The level joins the sum at 2^10.
  localparam int DIGITS = 6;
  localparam int ROWS = 2 * DIGITS + 4;

  function automatic logic [23:0] bias();
    int constant;
    constant = 512 - (1 << 21);
    for (int i = 0; i < DIGITS; i++) begin
      constant = constant - 2 * (1 << (11 + 2 * i));
    end
    return 24'(constant);
  endfunction

  logic [23:0] partial_sum [2];
  logic [23:0] partial_carry [2];

  for (genvar j = 0; j < 2; j++) begin : sample_lane
    logic [23:0] rows [ROWS];

    always_comb begin
      logic signed [10:0] multiplicand;
      logic        [12:0] extended;
      logic               single;
      logic               double;
      logic               negative;
      logic        [11:0] multiple;

      rows[2*DIGITS] = '0;
      rows[2*DIGITS+1] = '0;
      for (int k = 0; k < 2; k++) begin
        multiplicand = (k == 0) ? sine_operand[2][j] : cosine_operand[2][j];
        extended = (k == 0) ? {sine[j][10], sine[j], 1'b0} : {cosine[j][10], cosine[j], 1'b0};
        for (int i = 0; i < DIGITS; i++) begin
          single = extended[2*i+1] ^ extended[2*i];
          double = (extended[2*i+2] & ~extended[2*i+1] & ~extended[2*i]) | (~extended[2*i+2] & extended[2*i+1] & extended[2*i]);
          negative = extended[2*i+2] & ~(extended[2*i+1] & extended[2*i]);
          multiple = single ? 12'(multiplicand) : (double ? {multiplicand, 1'b0} : 12'd0);
          multiple = multiple ^ {12{negative}};
          rows[DIGITS*k+i] = 24'({~multiple[11], multiple[10:0]}) << (2 * i);
          rows[2*DIGITS+k][2*i] = negative;
        end
      end
      rows[2*DIGITS+2] = 24'({~level[2][j][11], level[2][j][10:0]}) << 10;
      rows[2*DIGITS+3] = bias();
    end

    carry_save #(
      .ROWS  (ROWS),
      .WIDTH (24)
    ) reduction (
      .rows  (rows),
      .sum   (partial_sum[j]),
      .carry (partial_carry[j])
    );
  end

  logic [23:0] partial_sum4 [2];
  logic [23:0] partial_carry4 [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 2; j++) begin
        partial_sum4[j] <= '0;
        partial_carry4[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 2; j++) begin
        partial_sum4[j] <= partial_sum[j];
        partial_carry4[j] <= partial_carry[j];
      end
    end
  end

  // sum, sync and clip
  logic signed [23:0] total [2];
  logic signed [13:0] sample [2];
  logic         [9:0] clipped [2];
  logic               sync [2];

  for (genvar j = 0; j < 2; j++) begin : sync_copy
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync[j] <= 1'b0;
      end else begin
        sync[j] <= tim_pipe[LATENCY-3][1];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      total[j] = partial_sum4[j] + partial_carry4[j];
      sample[j] = 14'(total[j] >>> 10);
      if (sync[j]) begin
        clipped[j] = cfg_sync;
      end else if (sample[j] < 14'sd0) begin
        clipped[j] = '0;
      end else if (sample[j] > 14'sd1023) begin
        clipped[j] = 10'd1023;
      end else begin
        clipped[j] = sample[j][9:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_v0 <= '0;
      mod_v1 <= '0;
    end else begin
      mod_v0 <= clipped[0];
      mod_v1 <= clipped[1];
    end
  end

endmodule
