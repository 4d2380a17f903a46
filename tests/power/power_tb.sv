`timescale 1ns/1ps

module power_tb;
  import taikodrum_tb_pkg::*;

  localparam real RASTER_PERIOD = 10.0;
  localparam real VID_PERIOD = 13.468;
  localparam real TCK_PERIOD = 100.0;
  localparam int RST_MIN_CYCLES = 16;
  localparam int WINDOW_LINES = 10;
  localparam int ACTIVE_LINES = 14;
  localparam int START_LINE = 39;

  localparam int PATTERN_LUMA = 2;
  localparam int PATTERN_FULL = 3;
  localparam int PATTERN_RANDOM = 4;

  // pins
  logic raster_clk = 1'b0;
  logic vid_clk = 1'b0;
  logic tck = 1'b0;
  logic [15:0] vid_d = 16'h1080;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire [19:0] dac_d;
  wire dac_clk;
  wire frame_sync;
  wire [1:0] status;
  wire tdo;

  taikodrum dut (
    .vid_clk(vid_clk),
    .vid_d(vid_d),
    .raster_clk(raster_clk),
    .frame_sync(frame_sync),
    .status(status),
    .dac_clk(dac_clk),
    .dac_d(dac_d),
    .rst_n(rst_n),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // clocks
  bit raster_run = 1'b0;

  initial forever begin
    #(RASTER_PERIOD / 2.0) raster_clk = raster_run;
    #(RASTER_PERIOD / 2.0) raster_clk = 1'b0;
  end

  initial forever #(VID_PERIOD / 2.0) vid_clk = !vid_clk;

  initial forever #(TCK_PERIOD / 2.0) tck = !tck;

  // candidate
  string candidate;
  string saif_file;
  int pattern = PATTERN_VIRUS;
  logic [63:0] packet_queue [$];

  function automatic void choose_candidate();
    logic [63:0] virus_packets [$];
    virus_packets = '{packet(REG_M10, 16'd8191), packet(REG_M20, -16'sd8192), packet(REG_OFF1, -16'sd1004),
                      packet(REG_OFF2, 16'd1004)};
    case (candidate)
      "virus": begin
        pattern = PATTERN_VIRUS;
        packet_queue = virus_packets;
      end
      "ramp": pattern = PATTERN_RAMP;
      "luma": pattern = PATTERN_LUMA;
      "luma_chroma": pattern = PATTERN_FULL;
      "random": pattern = PATTERN_RANDOM;
      "virus_luma_inverted": begin
        pattern = PATTERN_VIRUS;
        packet_queue = {virus_packets, packet(REG_M00, -16'sd2560), packet(REG_OFF0, 16'd587)};
      end
      "virus_preemph": begin
        pattern = PATTERN_VIRUS;
        packet_queue = {virus_packets, packet(REG_PE_GAIN, 16'd63)};
      end
      "virus_subcarrier": begin
        pattern = PATTERN_VIRUS;
        packet_queue = {virus_packets, packet(REG_NCO_FCW_HI, 16'h7000), packet(REG_NCO_FCW_LO, 16'h0000)};
      end
      "virus_chroma": begin
        pattern = PATTERN_FULL;
        packet_queue = virus_packets;
      end
      default: begin
        $error("unknown candidate %0s", candidate);
        $finish;
      end
    endcase
  endfunction

  // Y, Cb and Cr never reach 0x00 or 0xFF, which would start a timing reference
  function automatic logic [15:0] pixel(input int line, input int n);
    int luma;
    int chroma;
    logic [31:0] state;
    case (pattern)
      PATTERN_LUMA: return {n % 2 == 1 ? 8'd235 : 8'd16, 8'd128};
      PATTERN_FULL: begin
        luma = n % 2 == 1 ? 235 : 16;
        chroma = ((n >> 1) % 2 == 1) != (n % 2 == 1) ? 240 : 16;
        return {luma[7:0], chroma[7:0]};
      end
      PATTERN_RANDOM: begin
        state = 32'h9E3779B9 * (line * 4096 + n + 1);
        state = state ^ (state >> 15);
        state = state * 32'h2C1B3C6D;
        state = state ^ (state >> 12);
        luma = 1 + state[7:0] % 254;
        chroma = 1 + state[23:16] % 254;
        return {luma[7:0], chroma[7:0]};
      end
      default: return pattern_pixel(pattern, line, n);
    endcase
  endfunction

  // video source
  raster_format_t format = raster_format(0);
  real frame_sync_ns = -1.0;

  task automatic vid_cycle(input logic [15:0] value);
    vid_d = value;
    @(negedge vid_clk);
  endtask

  function automatic logic [15:0] trs_value(input int index, input bit vertical, input bit horizontal);
    logic [7:0] code;
    code = index == 0 ? 8'hFF : index == 3 ? timing_word(vertical, horizontal) : 8'h00;
    return {code, code};
  endfunction

  task automatic send_line(input bit vertical, input int index, input bit from_sav = 1'b0);
    int total;
    int sav_at;
    int taken;
    int pixel_index;
    logic [63:0] bytes;
    logic [7:0] payload [$];
    logic [15:0] value;
    total = input_line_cycles(format);
    sav_at = total - format.pixels - 4;
    taken = 0;
    while (vertical && packet_queue.size() > 0 && taken < 8) begin
      bytes = packet_queue.pop_front();
      for (int byte_index = 0; byte_index < 8; byte_index++)
        payload.push_back(bytes[8 * byte_index +: 8]);
      taken++;
    end

    for (int cycle = from_sav ? sav_at : 0; cycle < total; cycle++) begin
      if (cycle < 4)
        value = trs_value(cycle, vertical, 1'b1);
      else if (cycle < sav_at)
        value = 16'h1080;
      else if (cycle < sav_at + 4)
        value = trs_value(cycle - sav_at, vertical, 1'b0);
      else begin
        pixel_index = cycle - sav_at - 4;
        if (!vertical)
          value = pixel(index, pixel_index);
        else if (pixel_index < payload.size())
          value = {payload[pixel_index], 8'h80};
        else
          value = 16'h1080;
      end
      vid_cycle(value);
    end
  endtask

  // output monitor
  int position = 0;
  int line_number = 0;
  bit line_open = 1'b0;
  bit line_flat = 1'b1;
  int active_lines = 0;
  logic [19:0] last_word = 20'd0;
  logic last_frame_sync = 1'b0;
  real window_start_ns = 0.0;

  function automatic bit sync_edge(input logic [19:0] word, input logic [19:0] previous);
    return 2 * int'(word[9:0]) < 272 && 2 * int'(previous[9:0]) > 272;
  endfunction

  always @(negedge raster_clk) begin
    if (rst_n) begin
      if (frame_sync === 1'b1 && last_frame_sync !== 1'b1) begin
        frame_sync_ns = $realtime;
        line_open = 1'b1;
        line_number = 1;
        position = 0;
        line_flat = 1'b1;
      end else if (line_open && position > format.active_start + format.active_length + 1 && sync_edge(dac_d, last_word)) begin
        close_line();
        line_number++;
        position = 0;
        line_flat = 1'b1;
      end
      if (line_open && position >= format.active_start && position < format.active_start + format.active_length
          && dac_d !== {10'd256, 10'd256})
        line_flat = 1'b0;
      position++;
      last_word = dac_d;
      last_frame_sync = frame_sync;
    end
  end

  // the first active line is recognised only at its end, so the window opens at the sync edge of the second
  function automatic void close_line();
    if (line_number <= 5)
      return;
    if (line_flat && active_lines > 0) begin
      $error("output line at %0.1f ns is flat inside the window", $realtime);
      $finish;
    end
    if (line_flat)
      return;
    active_lines++;
    if (active_lines == 1) begin
      window_start_ns = $realtime - RASTER_PERIOD / 2.0;
      $dumpfile(saif_file);
      $dumpvars(0, dut);
      $display("FIGURE window_start_ns %0.1f", window_start_ns);
      $display("SAIF start_ps %0d", longint'($realtime * 1000.0));
    end
    if (active_lines == WINDOW_LINES + 1) begin
      $dumpflush;
      $display("FIGURE window_end_ns %0.1f", $realtime - RASTER_PERIOD / 2.0);
      $display("POWER RUN DONE %0s", candidate);
      $finish;
    end
  endfunction

  initial begin
    #(4.0e6);
    $error("watchdog: %0d active lines seen by %0.0f ns", active_lines, $realtime);
    $finish;
  end

  // reset, packets and lock as the top-level testbench starts a session
  initial begin
    if (!$value$plusargs("candidate=%s", candidate))
      candidate = "virus";
    if (!$value$plusargs("saif=%s", saif_file))
      saif_file = "activity.saif";
    choose_candidate();
    $display("candidate %0s, pattern %0d, %0d packets", candidate, pattern, packet_queue.size());

    tms = 1'b0;
    raster_run = 1'b1;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    repeat (RST_MIN_CYCLES) @(posedge raster_clk);
    raster_run = 1'b0;
    @(negedge vid_clk);
    #(VID_PERIOD / 4.0);
    rst_n = 1'b1;

    repeat (2) @(posedge vid_clk);
    @(negedge vid_clk);
    send_line(1'b1, 0, 1'b1);
    while (packet_queue.size() > 0)
      send_line(1'b1, 0);
    send_line(1'b1, 0);
    send_line(1'b0, 0);
    send_line(1'b1, 0);
    raster_run = 1'b1;

    while (frame_sync_ns < 0.0 || $realtime < frame_sync_ns + (START_LINE - 1) * format.line_cycles * RASTER_PERIOD)
      send_line(1'b1, 0);
    for (int line = 0; line < ACTIVE_LINES; line++)
      send_line(1'b0, line);
    forever
      send_line(1'b1, 0);
  end

endmodule
