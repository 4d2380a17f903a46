module interp #(
  parameter int TAPS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pix_slot,
  input  logic signed [10:0] pix_y,
  input  logic signed [10:0] pix_u,
  input  logic signed [10:0] pix_v,
  input  logic         [4:0] pix_tim,
  output logic signed [10:0] int_y0,
  output logic signed [10:0] int_y1,
  output logic signed [10:0] int_u0,
  output logic signed [10:0] int_u1,
  output logic signed [10:0] int_v0,
  output logic signed [10:0] int_v1,
  output logic         [4:0] int_tim,
  output logic               int_frame_ahead
);

  import taikodrum_tables_pkg::*;

  localparam int LOOKAHEAD = (TAPS <= 4) ? 3 : 4;
  localparam int LATENCY = LOOKAHEAD + 3;
  localparam int HALF = (TAPS - 1) >> 1;

  // output cycle c is computed while the input shows cycle c + LOOKAHEAD. In input step s of
  // any group g, history entry 0 holds pixel 3g + s - 1. Window index 0 is the live input and
  // index i is history entry i - 1. Group 10 stands for any group.
  localparam int GROUP = 10;

  function automatic int newest_index(input int step, input int lane);
    int cycle;
    int base;
    cycle = 4 * GROUP + step - LOOKAHEAD;
    base = (6 * cycle + 3 * lane) >> 3;
    return 3 * GROUP + step - (base - HALF + TAPS - 1);
  endfunction

  function automatic int phase_of(input int step, input int lane);
    return (6 * (4 * GROUP + step - LOOKAHEAD) + 3 * lane) % 8;
  endfunction

  function automatic int lowest_index(input int lane);
    int low;
    low = newest_index(0, lane);
    for (int s = 1; s < 4; s++) begin
      if (newest_index(s, lane) < low) begin
        low = newest_index(s, lane);
      end
    end
    return low;
  endfunction

  localparam int LOW0 = lowest_index(0);
  localparam int LOW1 = lowest_index(1);
  localparam int DEPTH = ((LOW0 > LOW1) ? LOW0 : LOW1) + TAPS;

  // timing bus
  logic [4:0] tim_pipe [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LATENCY; s++) begin
        tim_pipe[s] <= '0;
      end
    end else begin
      tim_pipe[0] <= pix_tim;
      for (int s = 1; s < LATENCY; s++) begin
        tim_pipe[s] <= tim_pipe[s-1];
      end
    end
  end

  assign int_tim = tim_pipe[LATENCY-1];
  assign int_frame_ahead = tim_pipe[LATENCY-2][4];

  // input cadence
  logic       active_q;
  logic [1:0] step_q;
  logic [1:0] step;
  logic [1:0] following;

  assign step = (pix_tim[3] & ~active_q) ? 2'd0 : step_q + 2'd1;
  assign following = step + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      step_q <= '0;
    end else begin
      active_q <= pix_tim[3];
      step_q <= step;
    end
  end

  // the cadence runs on past the active window so that the tail reads zeros as x[n] for n >= N.
  // Outside the window no line starts, so the shift for the next cycle is known a cycle early.
  logic tail_shift [3];
  logic shift [3];

  for (genvar c = 0; c < 3; c++) begin : shift_copy
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_shift[c] <= 1'b1;
      end else begin
        tail_shift[c] <= following != 2'd3;
      end
    end

    assign shift[c] = pix_tim[3] ? pix_slot : tail_shift[c];
  end

  // pixel history
  logic signed [10:0] history [3][DEPTH];
  logic signed [10:0] window [3][DEPTH+1];

  always_comb begin
    window[0][0] = pix_y;
    window[1][0] = pix_u;
    window[2][0] = pix_v;
    for (int c = 0; c < 3; c++) begin
      for (int i = 1; i <= DEPTH; i++) begin
        window[c][i] = history[c][i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        for (int i = 0; i < DEPTH; i++) begin
          history[c][i] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (shift[c]) begin
          for (int i = 0; i < DEPTH; i++) begin
            history[c][i] <= window[c][i];
          end
        end
      end
    end
  end

  // coefficient coding
  localparam int DIGITS = 7;

  function automatic int coefficient(input int component, input int phase, input int tap);
    return (component == 0) ? int'(HY[TAPS-3][phase][tap]) : int'(HC[TAPS-3][phase][tap]);
  endfunction

  function automatic int booth_digit(input int value, input int position);
    int lower;
    lower = (position == 0) ? 0 : ((value >>> (2 * position - 1)) & 1);
    return ((value >>> (2 * position)) & 1) + lower - 2 * ((value >>> (2 * position + 1)) & 1);
  endfunction

  function automatic bit row_used(input int component, input int lane, input int tap, input int position);
    bit used;
    used = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (booth_digit(coefficient(component, phase_of(s, lane), tap), position) != 0) begin
        used = 1'b1;
      end
    end
    return used;
  endfunction

  function automatic int used_rows(input int component, input int lane);
    int count;
    count = 1;
    for (int k = 0; k < TAPS; k++) begin
      for (int i = 0; i < DIGITS; i++) begin
        count = count + int'(row_used(component, lane, k, i));
      end
    end
    return count;
  endfunction

  // the constant row holds the rounding half, the pixel offset (each phase sums to 2048) and
  // the sign correction of every negative Booth row.
  function automatic logic [27:0] constant_row(input int component, input int phase);
    int constant;
    constant = 1024;
    for (int k = 0; k < TAPS; k++) begin
      constant = constant - 1024 * coefficient(component, phase, k);
      for (int i = 0; i < DIGITS; i++) begin
        if (booth_digit(coefficient(component, phase, k), i) < 0) begin
          constant = constant + (1 - 4096) * (1 << (2 * i));
        end
      end
    end
    return 28'(constant);
  endfunction

  // the control patterns below hold one bit per input step
  function automatic logic [3:0] control_pattern(input int component, input int lane, input int tap,
                                                 input int position, input int kind);
    logic [3:0] pattern;
    int         digit;
    for (int s = 0; s < 4; s++) begin
      digit = booth_digit(coefficient(component, phase_of(s, lane), tap), position);
      case (kind)
        0: pattern[s] = (digit == 1) || (digit == -1);
        1: pattern[s] = (digit == 2) || (digit == -2);
        default: pattern[s] = digit < 0;
      endcase
    end
    return pattern;
  endfunction

  function automatic logic [3:0] window_pattern(input int lane);
    logic [3:0] pattern;
    for (int s = 0; s < 4; s++) begin
      pattern[s] = newest_index(s, lane) == lowest_index(lane);
    end
    return pattern;
  endfunction

  // Booth rows
  // window selects, Booth controls and the constant row are registered, and decoded from a step
  // counted two cycles ahead. Every copy is marked keep so that synthesis does not merge them.
  // They are wrong in the first two input cycles of a line, which is harmless because those
  // outputs fall before the active window and are zeroed.
  logic [27:0] reduced_sum [3][2];
  logic [27:0] reduced_carry [3][2];

  for (genvar c = 0; c < 3; c++) begin : component
    for (genvar lane = 0; lane < 2; lane++) begin : output_lane
      localparam int LOW = (lane == 0) ? LOW0 : LOW1;
      localparam int USED = used_rows(c, lane);
      localparam logic [3:0] RECENT = window_pattern(lane);
      localparam logic [27:0] CONSTANT [4] = '{
        constant_row(c, phase_of(0, lane)),
        constant_row(c, phase_of(1, lane)),
        constant_row(c, phase_of(2, lane)),
        constant_row(c, phase_of(3, lane))
      };

      // the pixel enters as x + 1024, so every row is unsigned and needs no sign extension.
      logic        [10:0] tap_data [TAPS];
      logic        [27:0] rows [USED];
      logic               recent [TAPS];
      logic         [2:0] control [TAPS][DIGITS];
      logic        [27:0] constant_q;
      logic         [1:0] ahead;

      (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ahead <= 2'd2;
        end else begin
          ahead <= following + 2'd1;
        end
      end

      for (genvar k = 0; k < TAPS; k++) begin : tap
        (* keep *) always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            recent[k] <= 1'b0;
          end else begin
            recent[k] <= RECENT[ahead];
          end
        end

        for (genvar i = 0; i < DIGITS; i++) begin : digit
          for (genvar b = 0; b < 3; b++) begin : kind
            localparam logic [3:0] PATTERN = control_pattern(c, lane, k, i, b);

            if (PATTERN == 4'b0000 || PATTERN == 4'b1111) begin : fixed
              assign control[k][i][b] = PATTERN[0];
            end else begin : stepped
              (* keep *) always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                  control[k][i][b] <= 1'b0;
                end else begin
                  control[k][i][b] <= PATTERN[ahead];
                end
              end
            end
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          constant_q <= '0;
        end else begin
          constant_q <= CONSTANT[ahead];
        end
      end

      always_comb begin
        int          row_count;
        logic [11:0] multiple;

        for (int k = 0; k < TAPS; k++) begin
          tap_data[k] = recent[k] ? window[c][LOW + TAPS - 1 - k] : window[c][LOW + TAPS - k];
          tap_data[k][10] = ~tap_data[k][10];
        end

        row_count = 0;
        multiple = '0;
        rows = '{default: '0};
        for (int k = 0; k < TAPS; k++) begin
          for (int i = 0; i < DIGITS; i++) begin
            if (row_used(c, lane, k, i)) begin
              multiple = control[k][i][0] ? {1'b0, tap_data[k]} : (control[k][i][1] ? {tap_data[k], 1'b0} : 12'd0);
              rows[row_count] = 28'(multiple ^ {12{control[k][i][2]}}) << (2 * i);
              row_count = row_count + 1;
            end
          end
        end
        rows[row_count] = constant_q;
      end

      carry_save #(
        .ROWS  (USED),
        .WIDTH (28)
      ) reduction (
        .rows  (rows),
        .sum   (reduced_sum[c][lane]),
        .carry (reduced_carry[c][lane])
      );
    end
  end

  // final sum and rounding
  logic        [27:0] partial_sum [3][2];
  logic        [27:0] partial_carry [3][2];
  logic signed [27:0] sum [3][2];
  logic signed [16:0] scaled [3][2];
  logic signed [10:0] result [3][2];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int lane = 0; lane < 2; lane++) begin
        scaled[c][lane] = 17'(sum[c][lane] >>> 11);
      end
    end
  end

  logic               in_window [3][2];

  for (genvar c = 0; c < 3; c++) begin : mask_copy
    for (genvar lane = 0; lane < 2; lane++) begin : output_lane
      (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          in_window[c][lane] <= 1'b0;
        end else begin
          in_window[c][lane] <= tim_pipe[LATENCY-3][3];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        for (int lane = 0; lane < 2; lane++) begin
          partial_sum[c][lane] <= '0;
          partial_carry[c][lane] <= '0;
          sum[c][lane] <= '0;
          result[c][lane] <= '0;
        end
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        for (int lane = 0; lane < 2; lane++) begin
          partial_sum[c][lane] <= reduced_sum[c][lane];
          partial_carry[c][lane] <= reduced_carry[c][lane];
          sum[c][lane] <= partial_sum[c][lane] + partial_carry[c][lane];
          if (!in_window[c][lane]) begin
            result[c][lane] <= '0;
          end else if (scaled[c][lane] > 17'sd1023) begin
            result[c][lane] <= 11'sd1023;
          end else if (scaled[c][lane] < -17'sd1024) begin
            result[c][lane] <= -11'sd1024;
          end else begin
            result[c][lane] <= scaled[c][lane][10:0];
          end
        end
      end
    end
  end

  assign int_y0 = result[0][0];
  assign int_y1 = result[0][1];
  assign int_u0 = result[1][0];
  assign int_u1 = result[1][1];
  assign int_v0 = result[2][0];
  assign int_v1 = result[2][1];

endmodule
