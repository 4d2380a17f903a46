module raster_gen #(
  parameter int TAPS = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] cfg_raster,
  input  logic       cfg_error,

  input  logic       servo_hold,
  input  logic       servo_skip,
  input  logic       servo_window,

  output logic [4:0] tim,
  output logic       frame_apply,
  output logic       ahead_line_start,
  output logic       ahead_line_end,
  output logic       ahead_line_active,
  output logic       ahead_active_start,
  output logic       ahead_decision_line,
  output logic       ahead_decision,
  output logic       ahead_before_first,

  output logic       frame_sync_q,
  output logic [1:0] status_q
);

  localparam int LATENCY = (TAPS >= 5) ? 27 : 26;

  // format constants
  logic        format_720;
  logic [12:0] line_length;
  logic [10:0] frame_lines;
  logic [10:0] first_active;
  logic [10:0] last_active;
  logic [12:0] sync_width;
  logic [12:0] burst_start;
  logic [12:0] burst_end;
  logic [12:0] active_start;
  logic [12:0] active_end;

  assign format_720 = cfg_raster >= 3'd1 && cfg_raster <= 3'd4;

  always_comb begin
    case (cfg_raster)
      3'd1:    line_length = 13'd5280;
      3'd2:    line_length = 13'd4400;
      3'd3:    line_length = 13'd2640;
      3'd4:    line_length = 13'd2200;
      default: line_length = 13'd3520;
    endcase
  end

  assign frame_lines  = format_720 ? 11'd750  : 11'd1125;
  assign first_active = format_720 ? 11'd26   : 11'd42;
  assign last_active  = format_720 ? 11'd745  : 11'd1121;
  assign sync_width   = format_720 ? 13'd88   : 13'd132;
  assign burst_start  = format_720 ? 13'd108  : 13'd160;
  assign burst_end    = format_720 ? 13'd188  : 13'd280;
  assign active_start = format_720 ? 13'd360  : 13'd640;
  assign active_end   = format_720 ? 13'd2068 : 13'd3200;

  // start after reset
  // the counters hold at line 1 for three cycles after reset, so that a commit already
  // waiting in the synchronizer is applied to the first frame
  logic [1:0] start_count;
  logic       running;

  assign running = start_count == 2'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= 2'd0;
    end else if (!running) begin
      start_count <= start_count + 2'd1;
    end
  end

  // line and frame counters
  logic [12:0] cycle;
  logic [10:0] line;
  logic        line_end;
  logic        line_active;
  logic        line_vertical_sync;

  assign line_end           = running && cycle == line_length - 13'd1;
  assign line_active        = line >= first_active && line <= last_active;
  assign line_vertical_sync = line <= 11'd5;

  assign frame_apply         = running && cycle == 13'd0 && line == 11'd1;
  assign ahead_line_start    = running && cycle == 13'd0;
  assign ahead_line_end      = line_end;
  assign ahead_line_active   = line_active;
  assign ahead_active_start  = running && line_active && cycle == active_start;
  assign ahead_decision_line = line == first_active - 11'd2;
  assign ahead_decision      = line_end && ahead_decision_line;
  assign ahead_before_first  = line_end && line == first_active - 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 13'd0;
      line  <= 11'd1;
    end else if (line_end) begin
      cycle <= 13'd0;
      if (ahead_decision) begin
        if (servo_hold) begin
          line <= line;
        end else if (servo_skip) begin
          line <= first_active;
        end else begin
          line <= line + 11'd1;
        end
      end else if (line == frame_lines) begin
        line <= 11'd1;
      end else begin
        line <= line + 11'd1;
      end
    end else if (running) begin
      cycle <= cycle + 13'd1;
    end
  end

  // timing bus
  logic [12:0] sync_end;

  assign sync_end = line_vertical_sync ? line_length - sync_width : sync_width;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tim <= 5'd0;
    end else if (running) begin
      tim[0] <= cycle == 13'd0;
      tim[1] <= cycle < sync_end;
      tim[2] <= !line_vertical_sync && cycle >= burst_start && cycle < burst_end;
      tim[3] <= line_active && cycle >= active_start && cycle < active_end;
      tim[4] <= cycle == 13'd0 && line == 11'd1;
    end
  end

  // pin outputs aligned to the dac
  // the dac register shows a line's first cycle LATENCY cycles after the counter passes it,
  // so frame_sync and status are loaded when the counter reaches LATENCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sync_q <= 1'b0;
      status_q     <= 2'd0;
    end else if (running && cycle == 13'(LATENCY)) begin
      frame_sync_q <= line == 11'd1;
      status_q     <= {cfg_error, servo_window};
    end
  end

endmodule
