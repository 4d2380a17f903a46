module csc (
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [31:0] ls_word,
  input  logic         [4:0] ls_tim,
  input  logic       [125:0] cfg_matrix,
  input  logic        [32:0] cfg_offset,
  input  logic         [2:0] cfg_raster,
  input  logic               frame_ahead,
  output logic               matrix_frame,
  output logic               pix_slot,
  output logic signed [10:0] pix_y,
  output logic signed [10:0] pix_u,
  output logic signed [10:0] pix_v,
  output logic         [4:0] pix_tim
);

  localparam int LATENCY = 7;

  // pixel sequencer
  logic        active_q;
  logic  [1:0] step_q;
  logic [10:0] next_pixel_q;
  logic        line_begin;
  logic  [1:0] step;
  logic [10:0] pixel;
  logic [10:0] line_pixels;
  logic  [2:0] raster_q;

  // raster copy
  // the working set changes when the frame start leaves the raster counter, some cycles before
  // it reaches this stage, so the copy is taken with the frame start here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raster_q <= '0;
    end else if (frame_ahead) begin
      raster_q <= cfg_raster;
    end
  end

  assign line_begin = ls_tim[3] & ~active_q;
  assign step = line_begin ? 2'd0 : step_q + 2'd1;
  assign pixel = line_begin ? 11'd0 : next_pixel_q;
  assign line_pixels = (raster_q inside {3'd1, 3'd2, 3'd3, 3'd4}) ? 11'd1280 : 11'd1920;

  // timing bus and slots
  logic [4:0] tim_pipe [LATENCY];
  logic [LATENCY-1:0] slot_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LATENCY; s++) begin
        tim_pipe[s] <= '0;
      end
      slot_pipe <= '0;
    end else begin
      tim_pipe[0] <= ls_tim;
      for (int s = 1; s < LATENCY; s++) begin
        tim_pipe[s] <= tim_pipe[s-1];
      end
      slot_pipe <= {slot_pipe[LATENCY-2:0], ls_tim[3] & (step != 2'd3)};
    end
  end

  assign pix_tim = tim_pipe[LATENCY-1];
  assign matrix_frame = tim_pipe[1][4];
  assign pix_slot = slot_pipe[LATENCY-1];

  logic [31:0] word1;
  logic        odd1;
  logic        valid1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      step_q <= '0;
      next_pixel_q <= '0;
      word1 <= '0;
      odd1 <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      active_q <= ls_tim[3];
      step_q <= step;
      next_pixel_q <= pixel + {10'd0, step != 2'd3};
      word1 <= ls_word;
      odd1 <= pixel[0];
      valid1 <= ls_tim[3] & (step != 2'd3) & (pixel < line_pixels);
    end
  end

  // chroma upsampler
  logic [31:0] word2;
  logic        odd2 [3];
  logic        valid2;
  logic        valid3;
  logic  [8:0] blue_pair;
  logic  [8:0] red_pair;
  logic  [7:0] luma;
  logic  [7:0] blue;
  logic  [7:0] red;

  // an odd pixel averages with the next pair, which sits on ls_word two cycles ahead of word2
  assign blue_pair = {1'b0, word2[7:0]} + {1'b0, ls_word[7:0]} + 9'd1;
  assign red_pair = {1'b0, word2[23:16]} + {1'b0, ls_word[23:16]} + 9'd1;
  assign luma = odd2[0] ? word2[31:24] : word2[15:8];
  assign blue = odd2[1] ? blue_pair[8:1] : word2[7:0];
  assign red = odd2[2] ? red_pair[8:1] : word2[23:16];

  for (genvar k = 0; k < 3; k++) begin : odd_copy
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        odd2[k] <= 1'b0;
      end else begin
        odd2[k] <= odd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word2 <= '0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      word2 <= word1;
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  // Booth controls
  // the pixel is Booth coded in radix 4 before the matrix register, and every matrix row
  // gets its own copy of the controls (marked keep) to hold the fanout to one row.
  localparam int DIGITS = 5;

  logic signed [9:0] operand [3];
  logic        [2:0] booth [3][DIGITS];
  logic        [2:0] control [3][3][DIGITS];

  assign operand[0] = {2'b0, luma};
  assign operand[1] = {~blue[7], ~blue[7], ~blue[7], blue[6:0]};
  assign operand[2] = {~red[7], ~red[7], ~red[7], red[6:0]};

  always_comb begin
    logic [10:0] extended;
    for (int k = 0; k < 3; k++) begin
      extended = {operand[k], 1'b0};
      for (int i = 0; i < DIGITS; i++) begin
        booth[k][i][0] = extended[2*i+1] ^ extended[2*i];
        booth[k][i][1] = (extended[2*i+2] & ~extended[2*i+1] & ~extended[2*i]) | (~extended[2*i+2] & extended[2*i+1] & extended[2*i]);
        booth[k][i][2] = extended[2*i+2] & ~(extended[2*i+1] & extended[2*i]);
      end
    end
  end

  for (genvar r = 0; r < 3; r++) begin : control_row
    for (genvar k = 0; k < 3; k++) begin : control_operand
      for (genvar i = 0; i < DIGITS; i++) begin : control_digit
        // the top digit of the unsigned luma is only 0 or +1
        if (k == 0 && i == DIGITS - 1) begin : luma_top
          assign control[r][k][i][2:1] = 2'b00;

          (* keep *) always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              control[r][k][i][0] <= 1'b0;
            end else begin
              control[r][k][i][0] <= booth[k][i][0];
            end
          end
        end else begin : signed_digit
          (* keep *) always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              control[r][k][i] <= '0;
            end else begin
              control[r][k][i] <= booth[k][i];
            end
          end
        end
      end
    end
  end

  // colour matrix
  // a row keeps its sign bit inverted and the constant row takes back the bias, so no row is
  // sign extended. The offset joins the sum at 2^10.
  logic        [24:0] partial_sum [3];
  logic        [24:0] partial_carry [3];
  logic signed [24:0] sum5 [3];
  logic signed [10:0] saturated6 [3];
  logic               valid4;
  logic               valid5;
  logic               valid6 [3];

  localparam int ROWS = 3 * DIGITS + 5;

  function automatic logic [24:0] bias();
    int constant;
    constant = 512 - (1 << 20);
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < DIGITS; i++) begin
        constant = constant - (1 << (14 + 2 * i));
      end
    end
    return 25'(constant);
  endfunction

  for (genvar r = 0; r < 3; r++) begin : matrix_row
    logic [24:0] rows [ROWS];

    always_comb begin
      logic signed [13:0] weight;
      logic               single;
      logic               double;
      logic               negative;
      logic        [14:0] multiple;

      for (int k = 0; k < 3; k++) begin
        rows[3*DIGITS+k] = '0;
      end
      for (int k = 0; k < 3; k++) begin
        weight = signed'(cfg_matrix[14*(3*r+k) +: 14]);
        for (int i = 0; i < DIGITS; i++) begin
          single = control[r][k][i][0];
          double = control[r][k][i][1];
          negative = control[r][k][i][2];
          multiple = single ? 15'(weight) : (double ? {weight, 1'b0} : 15'd0);
          multiple = multiple ^ {15{negative}};
          rows[DIGITS*k+i] = 25'({~multiple[14], multiple[13:0]}) << (2 * i);
          rows[3*DIGITS+k][2*i] = negative;
        end
      end
      rows[3*DIGITS+3] = 25'({~cfg_offset[11*r+10], cfg_offset[11*r +: 10]}) << 10;
      rows[3*DIGITS+4] = bias();
    end

    carry_save #(
      .ROWS  (ROWS),
      .WIDTH (25)
    ) reduction (
      .rows  (rows),
      .sum   (partial_sum[r]),
      .carry (partial_carry[r])
    );
  end

  logic        [24:0] partial_sum4 [3];
  logic        [24:0] partial_carry4 [3];
  logic signed [14:0] scaled [3];

  for (genvar r = 0; r < 3; r++) begin : valid_copy
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid6[r] <= 1'b0;
      end else begin
        valid6[r] <= valid5;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      scaled[r] = 15'(sum5[r] >>> 10);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 3; r++) begin
        partial_sum4[r] <= '0;
        partial_carry4[r] <= '0;
        sum5[r] <= '0;
        saturated6[r] <= '0;
      end
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      pix_y <= '0;
      pix_u <= '0;
      pix_v <= '0;
    end else begin
      for (int r = 0; r < 3; r++) begin
        partial_sum4[r] <= partial_sum[r];
        partial_carry4[r] <= partial_carry[r];
        sum5[r] <= partial_sum4[r] + partial_carry4[r];
        if (scaled[r] > 15'sd1023) begin
          saturated6[r] <= 11'sd1023;
        end else if (scaled[r] < -15'sd1024) begin
          saturated6[r] <= -11'sd1024;
        end else begin
          saturated6[r] <= scaled[r][10:0];
        end
      end
      valid4 <= valid3;
      valid5 <= valid4;
      pix_y <= valid6[0] ? saturated6[0] : '0;
      pix_u <= valid6[1] ? saturated6[1] : '0;
      pix_v <= valid6[2] ? saturated6[2] : '0;
    end
  end

endmodule
