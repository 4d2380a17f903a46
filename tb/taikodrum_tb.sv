`timescale 1ns/1ps

module taikodrum_tb;
  import taikodrum_tb_pkg::*;

  localparam int ERROR_LIMIT = 20;
  localparam int EXPECTED_SIZE = 65536;
  localparam int LINE_BUFFER = 5400;
  localparam int PLAN_FRAMES = 4;
  localparam int RST_MIN_CYCLES = 16;
  localparam real TRST_MIN_NS = 100.0;

  localparam int FIRST_ANY = 0;
  localparam int FIRST_REPEAT = 1;
  localparam int FIRST_DROP = 2;
  localparam int FIRST_NORMAL = 3;

  localparam int START_REPEAT = 0;
  localparam int START_DROP = 1;
  localparam int START_MISS = 2;
  localparam int START_AFTER_DECISION = 3;

  localparam int LATENCY_CYCLES = 26;
  localparam real DECISION_MARGIN_NS = 200.0;

  // the raster gains a line on the input about every hundred lines, which moves the distance out of the window
  localparam int DRIFT_LINES = 120;

  // vid_clk 0.085% above three quarters of raster_clk, inside the servo's fast limit of 0.088%
  localparam real FAST_OFFSET = 0.00085;
  localparam int FIELD_LINES = 1080;

  localparam int WAKE_WORDS = 8;
  localparam int MBIST_DONE_FIRST = 10240;
  localparam int MBIST_DONE_LAST = 10300;

  // raster cycles after the request by which address 0 has been compared in the second (r0) and third (r1) March elements
  localparam int MBIST_READ0_AT = 1100;
  localparam int MBIST_READ1_AT = 3150;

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
  logic tdo_probe = 1'b0;
  wire [19:0] dac_d;
  wire dac_clk;
  wire frame_sync;
  wire [1:0] status;
  wire tdo;

  // the kit's tri-state pad leaves tdo floating, so a weak driver shows whether it is driven
  assign (weak0, weak1) tdo = tdo_probe;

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
  real raster_period = 10.0;
  real vid_period = 13.468;
  real source_period = 13.468;
  bit source_raster = 1'b0;
  real tck_period = 100.0;
  bit raster_run = 1'b1;
  longint raster_edges = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", raster_period))
      raster_period = 10.0;
    forever begin
      #(raster_period / 2.0) raster_clk = raster_run;
      #(raster_period / 2.0) raster_clk = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("vid_period_ns=%f", vid_period))
      vid_period = 13.468;
    source_period = vid_period;
    forever #(vid_period / 2.0) vid_clk = !vid_clk;
  end

  initial begin
    if (!$value$plusargs("tck_period_ns=%f", tck_period))
      tck_period = 100.0;
    forever #(tck_period / 2.0) tck = !tck;
  end

  always @(posedge raster_clk) raster_edges = raster_edges + 1;


  // verdict
  int errors = 0;
  int dac_clock_errors = 0;

  function automatic void fail(input string text);
    errors++;
    $error("%s", text);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d failed checks", errors);
      finish_bench();
    end
  endfunction

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  // dac_clk must follow raster_clk in phase
  longint dac_edges = 0;
  longint last_dac_edges = 0;
  bit dac_counted = 1'b0;

  always @(posedge dac_clk) begin
    dac_edges = dac_edges + 1;
    if (raster_clk !== 1'b1 && dac_clock_errors < 3) begin
      dac_clock_errors++;
      fail($sformatf("dac_clk rose at %0.1f ns while raster_clk was low", $realtime));
    end
  end

  // frame_sync, status[0] and status[1] each hold a value for at least one line.
  // a value that begins in reset or while EXTEST drives the pins is not timed, because it need not begin at a line start
  localparam string HOLD_PIN_NAMES [3] = '{"frame_sync", "status[0]", "status[1]"};

  bit pins_from_boundary = 1'b0;
  bit hold_clean = 1'b0;
  logic [2:0] hold_value = 3'b000;
  int hold_cycles [3] = '{default: 0};
  bit hold_timed [3] = '{default: 1'b0};
  real hold_start_ns [3] = '{default: 0.0};
  int hold_errors = 0;

  always @(negedge raster_clk) begin
    logic [2:0] pins;
    bit clean;
    pins = {status, frame_sync};
    clean = rst_n === 1'b1 && !pins_from_boundary;
    for (int pin = 0; pin < 3; pin++) begin
      if (!clean) begin
        hold_timed[pin] = 1'b0;
      end else if (pins[pin] !== hold_value[pin]) begin
        if (hold_timed[pin] && hold_cycles[pin] < format.line_cycles && hold_errors < 3) begin
          hold_errors++;
          fail($sformatf("%0s held %b for %0d raster cycles from %0.1f ns, less than a line of %0d", HOLD_PIN_NAMES[pin],
                         hold_value[pin], hold_cycles[pin], hold_start_ns[pin], format.line_cycles));
        end
        hold_timed[pin] = hold_clean;
        hold_cycles[pin] = 1;
        hold_start_ns[pin] = $realtime - raster_period / 2.0;
      end else begin
        hold_cycles[pin]++;
      end
    end
    hold_value = pins;
    hold_clean = clean;
  end

  // expected lines
  logic [20:0] expected [0:EXPECTED_SIZE-1];

  task automatic load_case(input string name, input int base, input int lines, input int line_cycles);
    int last;
    last = base + lines * line_cycles - 1;
    for (int index = base; index <= last; index++)
      expected[index] = 21'h100000;
    $readmemh({"tests/cases/", name, ".hex"}, expected, base, last);
    if (expected[base][20] || expected[last][20])
      fail($sformatf("tests/cases/%0s.hex holds fewer than %0d lines of %0d words", name, lines, line_cycles));
  endtask

  // monitor settings, per frame after each reset
  raster_format_t format = '{3520, 1125, 42, 132, 160, 120, 640, 2560, 1920};
  int blank_level = 256;
  int sync_level = 16;
  bit monitor_on = 1'b0;
  logic [19:0] pin_mask = 20'hFFFFF;
  int release_cycles = 2;
  int plan_case_base [1:PLAN_FRAMES] = '{default: 0};
  int plan_case_lines [1:PLAN_FRAMES] = '{default: 0};
  int plan_case_cycle [1:PLAN_FRAMES] = '{default: 0};
  int plan_status0 [1:PLAN_FRAMES] = '{default: -1};
  int plan_status1 [1:PLAN_FRAMES] = '{default: -1};
  int plan_first_active [1:PLAN_FRAMES] = '{default: 0};
  bit plan_picture [1:PLAN_FRAMES] = '{default: 1'b1};
  int plan_blank_level [1:PLAN_FRAMES] = '{default: -1};
  int plan_sync_level [1:PLAN_FRAMES] = '{default: -1};
  int plan_head_base [1:PLAN_FRAMES] = '{default: 0};
  int plan_head_lines [1:PLAN_FRAMES] = '{default: 0};
  int plan_tail_base [1:PLAN_FRAMES] = '{default: 0};
  int plan_tail_lines [1:PLAN_FRAMES] = '{default: 0};

  // monitor state
  logic [19:0] line_words [0:LINE_BUFFER-1];
  int position = 0;
  bit line_open = 1'b0;
  int line_number = 0;
  int frame_count = 0;
  real line_start_ns = 0.0;
  real frame_start_ns = 0.0;
  logic [19:0] last_word = 20'd0;
  logic last_frame_sync = 1'b0;
  logic [1:0] last_status = 2'b00;
  logic [1:0] line_status = 2'b00;
  int active_index = 0;
  int first_active_line = 0;
  int lines_in_frame = 0;
  bit frame_whole = 1'b0;
  bit status1_reported = 1'b0;
  bit reset_reported = 1'b0;
  longint restart_edge = -1;
  int compared_lines = 0;
  int whole_lines = 0;
  event line_compared;
  event line_closed;
  int status0_rises [1:PLAN_FRAMES] = '{default: 0};
  int status0_falls [1:PLAN_FRAMES] = '{default: 0};
  int status0_rise_line [1:PLAN_FRAMES] = '{default: 0};
  int status0_fall_line [1:PLAN_FRAMES] = '{default: 0};

  // first words after each reset
  logic [19:0] wake_words [$];
  logic [19:0] wake_reference [$];
  bit wake_open = 1'b0;

  // servo decisions as the bench sees them
  int servo_window = 8'h53;
  bit servo_waiting = 1'b0;
  int predicted_first = 0;
  real consumed_sav_ns = 0.0;
  int decision_distance [1:PLAN_FRAMES] = '{default: -1};
  int decision_line [1:PLAN_FRAMES] = '{default: 0};
  real decision_ns [1:PLAN_FRAMES] = '{default: 0.0};
  bit decision_unclear [1:PLAN_FRAMES] = '{default: 1'b0};

  // figures
  int last_line_cycles = 0;
  int active_span = 0;
  int active_low = 1023;
  int active_high = 0;
  real compared_first_ns = 0.0;
  real compared_end_ns = 0.0;

  task automatic arm_watchdog(input real limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: the run did not finish within %0.0f ns (%0d lines compared)", limit_ns, compared_lines));
        finish_bench();
      end
    join_none
  endtask

  function automatic int plan_index();
    return frame_count > PLAN_FRAMES ? PLAN_FRAMES : (frame_count < 1 ? 1 : frame_count);
  endfunction

  function automatic logic [19:0] level_word(input int level);
    return {level[9:0], level[9:0]} & pin_mask;
  endfunction

  function automatic bit sync_edge(input logic [19:0] word, input logic [19:0] previous);
    return 2 * int'(word[9:0]) < blank_level + sync_level && 2 * int'(previous[9:0]) > blank_level + sync_level;
  endfunction

  function automatic void plan_frame(input int frame, input int case_base, input int case_lines,
                                     input int status0, input int status1, input int first_rule,
                                     input bit picture = 1'b1);
    plan_case_base[frame] = case_base;
    plan_case_lines[frame] = case_lines;
    plan_case_cycle[frame] = 0;
    plan_status0[frame] = status0;
    plan_status1[frame] = status1;
    plan_first_active[frame] = first_rule;
    plan_picture[frame] = picture;
    plan_blank_level[frame] = -1;
    plan_sync_level[frame] = -1;
    plan_head_lines[frame] = 0;
    plan_tail_lines[frame] = 0;
  endfunction

  // every active line of the frame is compared, active line j against case line j modulo the case's lines
  function automatic void plan_cycle(input int frame);
    plan_case_cycle[frame] = plan_case_lines[frame];
  endfunction

  // levels that the frame's configuration gives the sync threshold
  function automatic void plan_levels(input int frame, input int blank, input int sync);
    plan_blank_level[frame] = blank;
    plan_sync_level[frame] = sync;
  endfunction

  // the first head_lines and last tail_lines lines of a frame compared in every cycle
  function automatic void plan_whole_lines(input int frame, input int head_base, input int head_lines, input int tail_base,
                                           input int tail_lines);
    plan_head_base[frame] = head_base;
    plan_head_lines[frame] = head_lines;
    plan_tail_base[frame] = tail_base;
    plan_tail_lines[frame] = tail_lines;
  endfunction

  function automatic void monitor_reset();
    line_open = 1'b0;
    line_number = 0;
    frame_count = 0;
    frame_whole = 1'b0;
    last_word = 20'd0;
    last_frame_sync = 1'b0;
    last_status = 2'b00;
    line_status = 2'b00;
    for (int frame = 1; frame <= PLAN_FRAMES; frame++) begin
      status0_rises[frame] = 0;
      status0_falls[frame] = 0;
      status0_rise_line[frame] = 0;
      status0_fall_line[frame] = 0;
      decision_distance[frame] = -1;
      decision_line[frame] = 0;
      decision_unclear[frame] = 1'b0;
    end
    servo_waiting = 1'b0;
    predicted_first = 0;
    consumed_sav_ns = $realtime;
    wake_words.delete();
    wake_open = 1'b1;
  endfunction

  always @(negedge raster_clk) begin
    if (rst_n && dac_counted && dac_edges != last_dac_edges + 1 && dac_clock_errors < 3) begin
      dac_clock_errors++;
      fail($sformatf("dac_clk rose %0d times in the raster_clk cycle before %0.1f ns", dac_edges - last_dac_edges, $realtime));
    end
    dac_counted = rst_n;
    last_dac_edges = dac_edges;
    if (!rst_n) begin
      if (monitor_on && !reset_reported && ((dac_d & pin_mask) !== 20'd0 || frame_sync !== 1'b0 || status !== 2'b00)) begin
        reset_reported = 1'b1;
        fail($sformatf("outputs not cleared while rst_n is low at %0.1f ns: dac_d %05x, frame_sync %b, status %b",
                       $realtime, dac_d, frame_sync, status));
      end
      monitor_reset();
    end else if (monitor_on) begin
      reset_reported = 1'b0;
      monitor_sample();
    end
  end

  function automatic void monitor_sample();
    logic [19:0] word;
    logic sync_now;
    logic [1:0] status_now;
    bit rise;
    bit edge_seen;
    word = dac_d & pin_mask;
    sync_now = frame_sync;
    status_now = status;
    if (wake_open)
      check_wake(word);
    rise = sync_now === 1'b1 && last_frame_sync !== 1'b1;
    edge_seen = line_open && position > format.active_start + format.active_length + 1 && sync_edge(word, last_word);

    if (rise && line_open && !edge_seen)
      fail($sformatf("frame_sync rose at cycle %0d of a line at %0.1f ns, away from a sync edge", position, $realtime));

    if (rise || edge_seen) begin
      if (line_open)
        close_line();
      open_line(rise, sync_now, status_now);
    end else if (line_open) begin
      if (sync_now !== last_frame_sync)
        fail($sformatf("frame_sync changed to %b at cycle %0d of line %0d, %0.1f ns", sync_now, position, line_number, $realtime));
      if (status_now !== last_status)
        fail($sformatf("status changed from %b to %b at cycle %0d of line %0d, %0.1f ns", last_status, status_now, position,
                       line_number, $realtime));
      if (position >= format.line_cycles + 64) begin
        fail($sformatf("no sync edge within %0d cycles of the line that began at %0.1f ns", position, line_start_ns));
        line_open = 1'b0;
        line_number = 0;
        frame_whole = 1'b0;
      end
    end

    if (line_open && position < LINE_BUFFER) begin
      line_words[position] = word;
      position++;
    end
    last_word = word;
    last_frame_sync = sync_now;
    last_status = status_now;
  endfunction

  // the words after a reset must not depend on the state before it
  function automatic void check_wake(input logic [19:0] word);
    wake_words.push_back(word);
    if (wake_words.size() < WAKE_WORDS)
      return;
    wake_open = 1'b0;
    if (wake_reference.size() == 0) begin
      wake_reference = wake_words;
      return;
    end
    for (int index = 0; index < WAKE_WORDS; index++)
      if (wake_words[index] !== wake_reference[index]) begin
        fail($sformatf("cycle %0d after the reset was released shows %05x at %0.1f ns, %05x after the first reset of the run", index,
                       wake_words[index], $realtime - (WAKE_WORDS - 1 - index) * raster_period, wake_reference[index]));
        break;
      end
  endfunction

  function automatic void open_line(input bit rise, input logic sync_now, input logic [1:0] status_now);
    int index;
    if (rise) begin
      start_frame();
    end else begin
      if (sync_now === 1'b1)
        fail($sformatf("frame_sync still high at the start of the line after line 1, %0.1f ns", $realtime));
      if (line_number > 0)
        line_number++;
    end
    index = plan_index();
    if (line_number > 0) begin
      lines_in_frame++;
      if (plan_status1[index] >= 0 && status_now[1] !== plan_status1[index][0] && !status1_reported) begin
        status1_reported = 1'b1;
        fail($sformatf("status[1] is %b at line %0d of frame %0d, %0.1f ns, expected %0d", status_now[1], line_number,
                       frame_count, $realtime, plan_status1[index]));
      end
      if (status_now[0] === 1'b1 && line_status[0] !== 1'b1) begin
        status0_rises[index]++;
        status0_rise_line[index] = line_number;
      end
      if (status_now[0] !== 1'b1 && line_status[0] === 1'b1) begin
        status0_falls[index]++;
        status0_fall_line[index] = line_number;
      end
      if (first_active_line == 0 && line_number >= format.first_active - 1)
        record_decision(index);
    end
    line_status = status_now;
    position = 0;
    line_open = 1'b1;
    line_start_ns = $realtime - raster_period / 2.0;
  endfunction

  // D0 counted at the pins, with the decision placed back from the DAC by the pipeline latency
  function automatic void record_decision(input int index);
    real when;
    int count;
    real nearest;
    real gap;
    bit fresh;
    when = $realtime - raster_period / 2.0 - LATENCY_CYCLES * raster_period;
    count = 0;
    nearest = 1.0e12;
    fresh = frame_sav_ns > consumed_sav_ns;
    gap = frame_sav_ns > when ? frame_sav_ns - when : when - frame_sav_ns;
    if (servo_waiting && fresh && gap < DECISION_MARGIN_NS)
      predict_unclear("a frame start");
    if (frame_sav_ns < 0.0 || frame_sav_ns > when || !fresh)
      return;

    foreach (input_eav_ns[item]) begin
      if (input_eav_ns[item] <= when)
        count++;
      gap = input_eav_ns[item] > when ? input_eav_ns[item] - when : when - input_eav_ns[item];
      if (gap < nearest)
        nearest = gap;
    end

    if (decision_distance[index] < 0) begin
      decision_distance[index] = count;
      decision_line[index] = line_number - 1;
      decision_ns[index] = when;
      decision_unclear[index] = nearest < DECISION_MARGIN_NS;
    end
    note($sformatf("D0 = %0d at the end of line %0d (%0.1f ns at the servo), counted in EAVs after the frame start sent at %0.1f ns, WIN 0x%02x",
                   count, line_number - 1, when, frame_sav_ns, servo_window));
    if (!servo_waiting)
      return;
    if (nearest < DECISION_MARGIN_NS)
      predict_unclear("an input EAV");
    else
      predict_outcome(count);
  endfunction

  // WIN_HI above 5 counts as 5, because a read that starts six lines behind the writer is overtaken by a fast source
  function automatic int window_top();
    return servo_window[7:4] > 5 ? 5 : servo_window[7:4];
  endfunction

  // WIN_LO above 5 counts as 5, because a repeat at 5 can step a fast source past the drop at 6
  function automatic int window_bottom();
    return servo_window[3:0] > 5 ? 5 : servo_window[3:0];
  endfunction

  // the outcome of every decision that a frame start reaches, from the decision table
  function automatic void predict_outcome(input int distance);
    if (distance >= 7) begin
      consumed_sav_ns = frame_sav_ns;
      return;
    end
    if (distance < window_bottom())
      return;
    consumed_sav_ns = frame_sav_ns;
    servo_waiting = 1'b0;
    predicted_first = distance > window_top() ? line_number : line_number + 1;
  endfunction

  function automatic void predict_unclear(input string reason);
    note($sformatf("decision at the end of line %0d falls within %0.0f ns of %0s, no outcome predicted", line_number - 1,
                   DECISION_MARGIN_NS, reason));
    servo_waiting = 1'b0;
    predicted_first = -1;
  endfunction

  function automatic void start_frame();
    longint delay;
    if (frame_count > 0 && frame_whole)
      check_frame_length();
    if (restart_edge >= 0) begin
      delay = raster_edges - restart_edge;
      note($sformatf("frame_sync rose %0d raster cycles after the reset was released", delay));
      if (delay < 28 + release_cycles || delay > 33 + release_cycles)
        fail($sformatf("frame_sync rose %0d raster cycles after the reset was released, expected %0d to %0d", delay, 28 + release_cycles,
                       33 + release_cycles));
      restart_edge = -1;
    end
    frame_count++;
    if (plan_blank_level[plan_index()] >= 0) begin
      blank_level = plan_blank_level[plan_index()];
      sync_level = plan_sync_level[plan_index()];
    end
    line_number = 1;
    lines_in_frame = 0;
    servo_waiting = 1'b1;
    predicted_first = 0;
    active_index = 0;
    first_active_line = 0;
    frame_whole = 1'b1;
    status1_reported = 1'b0;
    frame_start_ns = $realtime - raster_period / 2.0;
    note($sformatf("frame %0d starts", frame_count));
  endfunction

  function automatic void check_frame_length();
    int wanted;
    wanted = format.lines + (first_active_line > 0 ? first_active_line - format.first_active : 0);
    note($sformatf("frame %0d had %0d lines, first active line at position %0d", frame_count, lines_in_frame, first_active_line));
    if (first_active_line > 0 && lines_in_frame != wanted)
      fail($sformatf("frame %0d had %0d lines, expected %0d", frame_count, lines_in_frame, wanted));
  endfunction

  function automatic void close_line();
    int base;
    if (line_number == 0)
      return;
    if (position != format.line_cycles)
      fail($sformatf("line %0d of frame %0d from %0.1f ns lasted %0d cycles, expected %0d", line_number, frame_count,
                     line_start_ns, position, format.line_cycles));
    if (whole_line_base(plan_index(), base))
      compare_whole_line(base);
    else if (line_number <= 5)
      check_vsync_line();
    else
      check_picture_line(plan_index());
  endfunction

  // the last lines are counted back from the frame length that the first active line gives
  function automatic bit whole_line_base(input int index, output int base);
    int last;
    base = 0;
    if (line_number <= plan_head_lines[index]) begin
      base = plan_head_base[index] + (line_number - 1) * format.line_cycles;
      return 1'b1;
    end
    if (first_active_line == 0 || plan_tail_lines[index] == 0)
      return 1'b0;
    last = format.lines + first_active_line - format.first_active;
    if (line_number <= last - plan_tail_lines[index] || line_number > last)
      return 1'b0;
    base = plan_tail_base[index] + (line_number - last + plan_tail_lines[index] - 1) * format.line_cycles;
    return 1'b1;
  endfunction

  function automatic void compare_whole_line(input int base);
    int mismatches;
    int first;
    int last;
    mismatches = 0;
    first = -1;
    last = -1;
    for (int cycle = 0; cycle < format.line_cycles; cycle++)
      if (cycle >= position || line_words[cycle] !== (expected[base + cycle][19:0] & pin_mask)) begin
        if (first < 0)
          first = cycle;
        last = cycle;
        mismatches++;
      end
    if (mismatches > 0)
      fail($sformatf("line %0d of frame %0d (raster line %0d), every cycle compared: %0d words differ, cycles %0d to %0d, first at %0.1f ns: expected %05x, seen %05x",
                     line_number, frame_count, first_active_line > 0 ? line_number - first_active_line + format.first_active : line_number,
                     mismatches, first, last, line_start_ns + first * raster_period, expected[base + first][19:0] & pin_mask,
                     first < position ? line_words[first] : 20'hxxxxx));
    whole_lines++;
  endfunction

  function automatic void check_vsync_line();
    int middle;
    int tail;
    middle = (format.line_cycles - format.sync) / 2;
    tail = format.line_cycles - format.sync / 2;
    if (line_words[middle] !== level_word(sync_level) || line_words[tail] !== level_word(blank_level))
      fail($sformatf("vertical sync line %0d from %0.1f ns: cycle %0d is %05x and cycle %0d is %05x, expected %05x and %05x",
                     line_number, line_start_ns, middle, line_words[middle], tail, line_words[tail],
                     level_word(sync_level), level_word(blank_level)));
  endfunction

  function automatic void check_picture_line(input int index);
    bit flat;
    bit full;
    int base;
    int case_line;
    flat = 1'b1;
    for (int cycle = format.active_start; cycle < format.active_start + format.active_length; cycle++)
      if (line_words[cycle] !== level_word(blank_level))
        flat = 1'b0;

    if (!flat && first_active_line == 0) begin
      first_active_line = line_number;
      if (servo_waiting && decision_distance[index] >= 0 && plan_picture[index])
        fail($sformatf("frame %0d: picture at line %0d, but no decision since line %0d had D0 in the window", frame_count,
                       line_number, decision_line[index]));
      check_first_active(index);
    end else if (flat && first_active_line == 0 && line_number == predicted_first && plan_picture[index]) begin
      fail($sformatf("frame %0d: line %0d is blank, but the servo decision before it puts the first active line there",
                     frame_count, line_number));
    end

    full = !flat && plan_picture[index] && (active_index < plan_case_lines[index] || plan_case_cycle[index] > 0);
    if (plan_case_lines[index] > 0) begin
      case_line = plan_case_cycle[index] > 0 ? active_index % plan_case_cycle[index] : active_index;
      base = plan_case_base[index] + (full ? case_line * format.line_cycles : 0);
      compare_line(base, full, index);
    end
    if (!flat)
      active_index++;
    ->line_closed;
  endfunction

  function automatic void check_first_active(input int index);
    int rule;
    bit good;
    rule = plan_first_active[index];
    note($sformatf("frame %0d: first active line at position %0d (FA is %0d)", frame_count, line_number, format.first_active));
    case (rule)
      FIRST_REPEAT: good = line_number > format.first_active;
      FIRST_DROP: good = line_number == format.first_active - 1;
      FIRST_NORMAL: good = line_number == format.first_active;
      default: good = 1'b1;
    endcase
    if (!good)
      fail($sformatf("frame %0d: first active line at position %0d, expected %0s", frame_count, line_number,
                     rule == FIRST_REPEAT ? "after FA (repeats)" : rule == FIRST_DROP ? "at FA - 1 (drop)" : "at FA"));
    if (predicted_first > 0 && plan_picture[index] && line_number != predicted_first)
      fail($sformatf("frame %0d: first active line at position %0d, but D0 at the decisions puts it at %0d", frame_count,
                     line_number, predicted_first));
  endfunction

  function automatic void compare_line(input int base, input bit full, input int index);
    int mismatches;
    int first;
    int low;
    int high;
    logic [19:0] blank_word;
    mismatches = 0;
    first = -1;
    for (int cycle = 0; cycle < format.line_cycles && cycle < position; cycle++) begin
      if (!full && cycle >= format.active_start - 1 && cycle <= format.active_start + format.active_length)
        continue;
      if (line_words[cycle] !== (expected[base + cycle][19:0] & pin_mask)) begin
        if (first < 0)
          first = cycle;
        mismatches++;
      end
    end
    if (mismatches > 0)
      fail($sformatf("%0s line %0d of frame %0d%0s: %0d words differ, first at cycle %0d, %0.1f ns: expected %05x, seen %05x",
                     full ? "active" : "blanking", line_number, frame_count,
                     full ? $sformatf(" (input line %0d)", active_index) : "", mismatches, first,
                     line_start_ns + first * raster_period, expected[base + first][19:0] & pin_mask, line_words[first]));
    if (!full)
      return;

    compared_lines++;
    ->line_compared;
    last_line_cycles = position;
    if (plan_status0[index] >= 0 && line_status[0] !== plan_status0[index][0])
      fail($sformatf("status[0] is %b on active line %0d of frame %0d (input line %0d), expected %0d", line_status[0],
                     line_number, frame_count, active_index, plan_status0[index]));

    // pre-emphasis widens the window by one cycle either side
    blank_word = level_word(blank_level);
    low = -1;
    high = -1;
    for (int cycle = format.active_start - 1; cycle <= format.active_start + format.active_length; cycle++)
      if (line_words[cycle] !== blank_word) begin
        if (low < 0)
          low = cycle;
        high = cycle;
      end
    if (low >= 0 && high - low - 1 > active_span)
      active_span = high - low - 1;
    for (int cycle = format.active_start; cycle < format.active_start + format.active_length; cycle++) begin
      active_low = line_words[cycle][9:0] < active_low ? line_words[cycle][9:0] : active_low;
      active_low = line_words[cycle][19:10] < active_low ? line_words[cycle][19:10] : active_low;
      active_high = line_words[cycle][9:0] > active_high ? line_words[cycle][9:0] : active_high;
      active_high = line_words[cycle][19:10] > active_high ? line_words[cycle][19:10] : active_high;
    end
    if (compared_first_ns == 0.0)
      compared_first_ns = line_start_ns;
    compared_end_ns = $realtime - raster_period / 2.0;
  endfunction

  // test access port
  tap_state_t tap_state = TAP_RESET;
  tap_state_t tap_state_at_fall = TAP_RESET;
  logic tdo_seen = 1'b0;
  bit tdo_check_on = 1'b0;
  int trst_events = 0;
  int first_accesses = 0;
  real update_dr_ns = 0.0;
  real update_ir_ns = 0.0;
  real request_ns = 0.0;
  event first_access_done;

  always @(posedge tck or negedge trst_n)
    if (!trst_n)
      tap_state <= TAP_RESET;
    else
      tap_state <= tap_next(tap_state, tms);

  always @(trst_n) trst_events++;

  task automatic probe_tdo(output logic value, output bit driven);
    logic low;
    logic high;
    tdo_probe = 1'b0;
    #0.001;
    low = tdo;
    tdo_probe = 1'b1;
    #0.001;
    high = tdo;
    driven = low === high;
    value = low;
  endtask

  // tdo is driven from the falling edge of tck in the shift states and is steady until the next one
  always @(negedge tck) begin
    tap_state_at_fall = tap_state;
    if (tap_state == TAP_UPDATE_DR)
      update_dr_ns = $realtime;
    if (tap_state == TAP_UPDATE_IR)
      update_ir_ns = $realtime;
    if (tdo_check_on)
      check_tdo();
  end

  task automatic check_tdo();
    logic early_value;
    logic late_value;
    bit early_driven;
    bit late_driven;
    bit wanted;
    int events;
    events = trst_events;
    #(0.35 * tck_period);
    probe_tdo(early_value, early_driven);
    tdo_seen = early_value;
    wanted = trst_n === 1'b1 && (tap_state_at_fall == TAP_SHIFT_DR || tap_state_at_fall == TAP_SHIFT_IR);
    if (events == trst_events && early_driven != wanted)
      fail($sformatf("tdo is %0s at %0.1f ns in %0s", early_driven ? "driven" : "high impedance", $realtime,
                     tap_state_at_fall.name()));
    #(0.6 * tck_period);
    probe_tdo(late_value, late_driven);
    if (events == trst_events && (late_driven != early_driven || late_value !== early_value))
      fail($sformatf("tdo changed between %0.1f ns and %0.1f ns, away from the falling edge of tck",
                     $realtime - 0.6 * tck_period, $realtime));
  endtask

  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    #(0.05 * tck_period);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo_seen;
  endtask

  task automatic tap_idle(input int cycles);
    logic out;
    repeat (cycles) tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_reset();
    logic out;
    repeat (5) tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_ir(input logic [3:0] value, output logic [3:0] captured);
    logic out;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, value[bit_index], out);
      captured[bit_index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(input logic [3:0] value);
    logic [3:0] captured;
    tap_ir(value, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    logic out;
    captured = 64'd0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data[bit_index], out);
      captured[bit_index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // shifts sixteen marker bits through and expects them after exactly length cycles
  task automatic tap_check_length(input int length, input string name);
    logic [63:0] data;
    logic [63:0] captured;
    data = {$urandom, $urandom};
    data[length + 15] = 1'b0;
    tap_dr(length + 16, data, captured);
    if (captured[length +: 16] !== data[15:0])
      fail($sformatf("%0s register is not %0d bits long: marker %04x came back as %04x", name, length, data[15:0],
                     captured[length +: 16]));
  endtask

  task automatic tap_read_idcode(input string when);
    logic [63:0] captured;
    tap_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %0s reads %08x, expected %08x", when, captured[31:0], IDCODE_VALUE));
  endtask

  // tms stays low through the reset, so the first rising edge of tck after it takes the TAP to Run-Test/Idle
  task automatic tap_first_access();
    if (trst_n !== 1'b0)
      @(negedge trst_n);
    @(posedge trst_n);
    @(posedge tck);
    tap_read_idcode("in the first tck cycle after trst_n");
    first_accesses++;
    ->first_access_done;
  endtask

  task automatic wait_first_accesses(input int count);
    while (first_accesses < count)
      @(first_access_done);
  endtask

  task automatic trst_pulse();
    @(negedge tck);
    #((0.1 + 0.3 * $urandom_range(0, 1000) / 1000.0) * tck_period);
    tms = 1'b0;
    trst_n = 1'b0;
    #(TRST_MIN_NS);
    trst_n = 1'b1;
  endtask

  // a fresh Update-DR of the run bit raises the request, whatever the bit held before
  task automatic mbist_request();
    logic [63:0] captured;
    tap_instruction(IR_MBIST_RUN);
    tap_dr(1, 64'd0, captured);
    tap_dr(1, 64'd1, captured);
    request_ns = update_dr_ns;
  endtask

  // loading MBIST_STAT drops the request at its Update-IR, which must fall in the given window after the request rose
  task automatic mbist_status_at(input int earliest, input int latest, input int busy, input int done, input int fails,
                                 input string when);
    int cycles;
    while ($realtime + 9.5 * tck_period < request_ns + (earliest + 5) * raster_period)
      tap_idle(1);
    tap_mbist_status(busy, done, fails, when);
    cycles = $rtoi((update_ir_ns - request_ns) / raster_period);
    note($sformatf("MBIST_STAT loaded %0d raster cycles after the request rose", cycles));
    if (cycles < earliest || cycles > latest)
      fail($sformatf("stimulus: MBIST_STAT loaded %0d raster cycles after the request rose, outside %0d to %0d", cycles,
                     earliest, latest));
  endtask

  // even banks hold a cell at 1, which the first r0 finds, and odd banks a cell at 0, which the first r1 finds.
  // the last pass runs the whole march, so that its fail bit is seen to last until done.
  task automatic mbist_fault_pass(input int bank);
    int found;
    fault_address = 37 * bank + 5;
    fault_bit = (5 * bank + 3) % 32;
    fault_value = bank % 2 == 0;
    fault_bank = bank;
    found = (fault_value ? MBIST_READ0_AT : MBIST_READ1_AT) + 2 * fault_address;
    mbist_request();
    note($sformatf("BIST requested with bit %0d of word %0d stuck at %b in macro %0d", fault_bit, fault_address, fault_value, bank));
    if (bank == 7)
      mbist_status_at(MBIST_DONE_LAST + 20, MBIST_DONE_LAST + 60, 0, 1, 1 << bank, $sformatf("after the march with macro %0d faulty", bank));
    else
      mbist_status_at(found, found + 40, 0, 0, 1 << bank, $sformatf("after the stuck cell of macro %0d was read", bank));
    fault_bank = -1;
  endtask

  task automatic tap_mbist_status(input int busy, input int done, input int fails, input string when);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_STAT);
    tap_idle(10);
    tap_dr(MBIST_STAT_LENGTH, 64'd0, captured);
    note($sformatf("MBIST_STAT %0s: busy %b, done %b, fail %08b", when, captured[0], captured[1], captured[9:2]));
    if ((busy >= 0 && captured[0] !== busy[0]) || captured[1] !== done[0] || captured[9:2] !== fails[7:0])
      fail($sformatf("MBIST_STAT %0s reads busy %b, done %b, fail %08b, expected busy %0d, done %0d, fail %08b", when,
                     captured[0], captured[1], captured[9:2], busy, done, fails[7:0]));
  endtask

  // video source
  raster_format_t input_format = '{3520, 1125, 42, 132, 160, 120, 640, 2560, 1920};
  logic [63:0] packet_queue [$];
  int packets_per_line = 8;
  logic [31:0] tail_bytes = 32'd0;
  bit tail_pending = 1'b0;
  bit video_abort = 1'b0;
  bit video_busy = 1'b0;
  bit last_line_active = 1'b0;
  real frame_sav_ns = -1.0;
  real input_eav_ns [$];
  event active_eav_event;
  event video_idle;

  // data changes on the falling edge of vid_clk, which keeps zero-delay simulation free of races
  task automatic vid_cycle(input logic [15:0] value);
    vid_d = value;
    if (source_raster)
      @(negedge raster_clk);
    else
      @(negedge vid_clk);
  endtask

  function automatic logic [15:0] trs_value(input int index, input bit vertical, input bit horizontal);
    logic [7:0] code;
    code = index == 0 ? 8'hFF : index == 3 ? timing_word(vertical, horizontal) : 8'h00;
    return {code, code};
  endfunction

  task automatic send_line(input bit vertical, input int index, input int pattern, input bit from_sav = 1'b0);
    int total;
    int pixels;
    int sav_at;
    int taken;
    int pixel_index;
    logic [63:0] bytes;
    logic [7:0] payload [$];
    logic [15:0] value;
    bit tail;

    // a stopped source must not take the packets queued for the next session
    if (video_abort)
      return;
    total = input_line_cycles(input_format);
    pixels = input_format.pixels;
    sav_at = total - pixels - 4;
    taken = 0;
    tail = 1'b0;
    if (vertical) begin
      while (packet_queue.size() > 0 && taken < packets_per_line) begin
        bytes = packet_queue.pop_front();
        for (int byte_index = 0; byte_index < 8; byte_index++)
          payload.push_back(bytes[8 * byte_index +: 8]);
        taken++;
      end
      tail = tail_pending;
      tail_pending = 1'b0;
    end

    for (int cycle = from_sav ? sav_at : 0; cycle < total; cycle++) begin
      if (video_abort)
        return;
      if (cycle < 4) begin
        value = trs_value(cycle, vertical, 1'b1);
      end else if (cycle < sav_at) begin
        value = 16'h1080;
      end else if (cycle < sav_at + 4) begin
        value = trs_value(cycle - sav_at, vertical, 1'b0);
      end else begin
        pixel_index = cycle - sav_at - 4;
        if (!vertical)
          value = pattern_pixel(pattern, index, pixel_index);
        else if (pixel_index < payload.size())
          value = {payload[pixel_index], 8'h80};
        else if (tail && pixel_index >= pixels - 4)
          value = {tail_bytes[8 * (pixel_index - pixels + 4) +: 8], 8'h80};
        else
          value = 16'h1080;
      end
      if (cycle == 3 && last_line_active)
        input_eav_ns.push_back($realtime + source_period / 2.0);
      if (cycle == sav_at + 3 && !vertical && !last_line_active) begin
        frame_sav_ns = $realtime + source_period / 2.0;
        input_eav_ns.delete();
      end
      vid_cycle(value);
      if (cycle == 3 && last_line_active)
        ->active_eav_event;
    end
    last_line_active = !vertical;
  endtask

  // the frame starts on the first input line that begins after the lead, so D0 takes one of two values
  // at the decision (5 or 6 for a drop, 8 or 9 for a miss)
  function automatic bit frame_start_due(input int frame, input int rule);
    real line_ns;
    real decision_at;
    real lead;
    if (frame_count != frame || line_number == 0)
      return 1'b0;
    if (rule == START_REPEAT)
      return line_number >= format.first_active - 3;
    if (rule == START_AFTER_DECISION)
      return line_number >= format.first_active - 1;
    lead = rule == START_MISS ? 10.0 : 6.5;
    line_ns = format.line_cycles * raster_period;
    decision_at = frame_start_ns + (format.first_active - 2) * line_ns;
    return $realtime >= decision_at - lead * line_ns;
  endfunction

  // blanking until the rule says, then active lines 0 onwards
  task automatic send_frame(input int frame, input int rule, input int active_lines, input int pattern);
    while (!video_abort && !frame_start_due(frame, rule))
      send_line(1'b1, 0, pattern);
    if (!video_abort && (packet_queue.size() > 0 || tail_pending))
      fail($sformatf("%0d packets were still waiting when input frame %0d began", packet_queue.size(), frame));
    for (int line = 0; line < active_lines && !video_abort; line++)
      send_line(1'b0, line, pattern);
  endtask

  // active line 0 begins so that the first decision falls after the EAV of line distance - 1, by the fraction phase of an
  // input line; the horizontal blanking of the last V = 1 line is stretched to set the phase
  task automatic send_frame_at(input int frame, input int distance, input int active_lines, input int pattern,
                               input real phase = 0.5);
    real line_ns;
    real input_line_ns;
    real decision_at;
    real start_at;
    while (!video_abort && (frame_count != frame || line_number == 0))
      send_line(1'b1, 0, pattern);
    line_ns = format.line_cycles * raster_period;
    input_line_ns = input_line_cycles(input_format) * source_period;
    decision_at = frame_start_ns + (format.first_active - 2) * line_ns - LATENCY_CYCLES * raster_period;
    start_at = decision_at - (distance + phase) * input_line_ns;
    if ($realtime > start_at)
      fail($sformatf("stimulus: a frame start %0d lines before the decision of frame %0d is already past", distance, frame));
    while (!video_abort && $realtime + input_line_ns <= start_at)
      send_line(1'b1, 0, pattern);
    while (!video_abort && $realtime < start_at)
      vid_cycle(16'h1080);
    for (int line = 0; line < active_lines && !video_abort; line++)
      send_line(1'b0, line, pattern);
  endtask

  task automatic send_blanking();
    while (!video_abort)
      send_line(1'b1, 0, PATTERN_RAMP);
  endtask

  task automatic video_stop();
    video_abort = 1'b1;
    while (video_busy)
      @(video_idle);
    video_abort = 1'b0;
  endtask

  task automatic video_frames(input int first_rule, input int first_lines, input int second_rule, input int second_lines,
                              input int pattern);
    video_busy = 1'b1;
    fork
      begin
        send_frame(1, first_rule, first_lines, pattern);
        if (second_lines > 0)
          send_frame(2, second_rule, second_lines, pattern);
        send_blanking();
        video_busy = 1'b0;
        ->video_idle;
      end
    join_none
  endtask

  // resets and sessions
  task automatic random_delay(input real span_ns);
    #($urandom_range(0, 999) * span_ns / 1000.0);
  endtask

  task automatic clear_of_source_edge();
    if (source_raster) begin
      @(negedge raster_clk);
      #(raster_period / 4.0);
    end else begin
      if (vid_clk)
        @(negedge vid_clk);
      #(vid_period / 4.0);
    end
  endtask

  task automatic stop_raster();
    raster_run = 1'b0;
    if (raster_clk)
      @(negedge raster_clk);
  endtask

  task automatic start_raster();
    restart_edge = raster_edges;
    consumed_sav_ns = $realtime;
    raster_run = 1'b1;
  endtask

  // rst_n low for exactly its minimum of raster edges, optionally with trst_n at its own minimum
  task automatic chip_reset(input bit hold_raster, input bit with_trst, input bit random_start);
    if (random_start) begin
      @(negedge tck);
      #((0.1 + 0.3 * $urandom_range(0, 1000) / 1000.0) * tck_period);
    end
    rst_n = 1'b0;
    if (with_trst) begin
      tms = 1'b0;
      trst_n = 1'b0;
      fork
        begin
          #(TRST_MIN_NS);
          trst_n = 1'b1;
        end
      join_none
    end
    repeat (RST_MIN_CYCLES) @(posedge raster_clk);
    if (hold_raster)
      stop_raster();
    else
      random_delay(0.8 * raster_period);
    clear_of_source_edge();
    rst_n = 1'b1;
    if (!hold_raster)
      restart_edge = raster_edges;
  endtask

  // the raster side stays in reset while the packets and one committing active line go in
  task automatic start_session(input int raster_code, input bit with_trst, input bit random_start);
    format = raster_format(raster_code);
    input_format = format;
    chip_reset(1'b1, with_trst, random_start);
    repeat (2) @(posedge vid_clk);
    @(negedge vid_clk);
    packets_per_line = 8;
    last_line_active = 1'b0;
    send_line(1'b1, 0, PATTERN_RAMP, 1'b1);
    while (packet_queue.size() > 0)
      send_line(1'b1, 0, PATTERN_RAMP);
    send_line(1'b1, 0, PATTERN_RAMP);
    send_line(1'b0, 0, PATTERN_RAMP);
    send_line(1'b1, 0, PATTERN_RAMP);
    start_raster();
  endtask

  task automatic wait_compared(input int lines);
    while (compared_lines < lines)
      @(line_compared);
  endtask

  // runs
  task automatic run_workload();
    arm_watchdog(6.0e6);
    load_case("workload", 0, 12, 3520);
    plan_frame(1, 0, 12, 1, 0, FIRST_REPEAT);
    start_session(0, 1'b1, 1'b1);
    video_frames(START_REPEAT, 16, START_REPEAT, 0, PATTERN_RAMP);
    wait_compared(12);
    $display("FIGURE line_cycles %0d", last_line_cycles);
    $display("FIGURE active_cycles %0d", active_span);
  endtask

  task automatic run_virus();
    arm_watchdog(6.0e6);
    load_case("virus", 0, 10, 3520);
    plan_frame(1, 0, 10, 1, 0, FIRST_REPEAT);
    packet_queue = '{packet(REG_M00, -16'sd2560), packet(REG_OFF0, 16'd587), packet(REG_M10, 16'd8191),
                     packet(REG_M20, -16'sd8192), packet(REG_OFF1, -16'sd1004), packet(REG_OFF2, 16'd1004)};
    start_session(0, 1'b1, 1'b1);
    video_frames(START_REPEAT, 14, START_REPEAT, 0, PATTERN_VIRUS);
    wait_compared(10);
    $display("FIGURE virus_start_ns %0.1f", compared_first_ns);
    $display("FIGURE virus_end_ns %0.1f", compared_end_ns);
    $display("FIGURE virus_swing_codes %0d", active_high - active_low);
    note($sformatf("virus active window spans DAC codes %0d to %0d, a chroma amplitude of at most %0d codes", active_low,
                   active_high, (active_high - active_low) / 2));
  endtask

  task automatic run_raster(input int code, input string name, input bit watchdog = 1'b1);
    raster_format_t target;
    target = raster_format(code);
    if (watchdog)
      arm_watchdog(45.0 * target.line_cycles * raster_period + 2.0e6);
    load_case(name, 0, 3, target.line_cycles);
    plan_frame(1, 0, 3, 1, 0, FIRST_REPEAT);
    packet_queue = '{packet(REG_RASTER, code)};
    start_session(code, 1'b1, 1'b1);
    video_frames(START_REPEAT, 6, START_REPEAT, 0, PATTERN_RAMP);
    wait_compared(compared_lines + 3);
  endtask

  task automatic run_rasters();
    string names [1:4] = '{"r720p25", "r720p30", "r720p50", "r720p60"};
    arm_watchdog(1.0e7);
    for (int code = 1; code <= 4; code++) begin
      if (code > 1)
        fork
          video_stop();
        join_none
      run_raster(code, names[code], 1'b0);
    end
  endtask

  task automatic run_config();
    logic [63:0] cut;
    arm_watchdog(3.0e7);
    load_case("saturation", 0, 3, 2200);
    load_case("config", 6600, 3, 2200);
    plan_frame(1, 0, 3, 1, 1, FIRST_REPEAT);
    plan_frame(2, 6600, 3, 1, 0, FIRST_REPEAT);

    // the first frame drives every interpolator into both of its limits
    packet_queue = '{packet(REG_RASTER, 16'd4), packet(REG_M00, 16'd1000, PACKET_ID, 8'h5A), packet(REG_M00, 16'd1024),
                     packet(REG_OFF0, -16'sd1024), packet(REG_M10, 16'd8191), packet(REG_M11, 16'd8191),
                     packet(REG_OFF1, -16'sd1024), packet(REG_M20, -16'sd8192), packet(REG_M22, -16'sd8192),
                     packet(REG_OFF2, 16'd1023)};
    start_session(4, 1'b1, 1'b1);

    // one update spread over the blanking lines before the next frame start
    packets_per_line = 1;
    cut = packet(REG_PE_GAIN, 16'd40);
    tail_bytes = cut[31:0];
    tail_pending = 1'b1;
    packet_queue = '{packet(REG_M00, 16'd100), packet(REG_M11, 16'd3000, 8'h52), packet(8'h15, 16'h1234),
                     packet(REG_M00, 16'd2048), packet(REG_M01, 16'd300), packet(REG_M02, -16'sd200),
                     packet(REG_M10, -16'sd600), packet(REG_M11, 16'd1800), packet(REG_M12, 16'd400),
                     packet(REG_M20, 16'd500), packet(REG_M21, -16'sd300), packet(REG_M22, 16'd1900),
                     packet(REG_OFF0, -16'sd20), packet(REG_OFF1, 16'd30), packet(REG_OFF2, -16'sd25)};
    video_frames(START_REPEAT, 4, START_REPEAT, 4, PATTERN_RAMP);
    wait_compared(6);
  endtask

  task automatic run_servo();
    arm_watchdog(1.5e7);
    load_case("r720p60", 0, 3, 2200);
    servo_window = 8'h42;

    // lock by repeats, then status[0] holds through the frame while the distance drifts
    plan_frame(1, 0, 3, 1, 0, FIRST_REPEAT);
    servo_packets();
    start_session(4, 1'b1, 1'b1);
    video_frames(START_REPEAT, DRIFT_LINES, START_REPEAT, 0, PATTERN_RAMP);
    while (active_index < DRIFT_LINES)
      @(line_closed);
    note($sformatf("status[0] rose %0d times, last at line %0d, and fell %0d times, last at line %0d, first active line %0d",
                   status0_rises[1], status0_rise_line[1], status0_falls[1], status0_fall_line[1], first_active_line));
    if (status0_rises[1] != 1 || status0_rise_line[1] != first_active_line - 1 || status0_falls[1] != 0)
      fail($sformatf("status[0] rose %0d times (last at line %0d) and fell %0d times (last at line %0d) up to active line %0d; expected one rise, at line %0d, and no fall",
                     status0_rises[1], status0_rise_line[1], status0_falls[1], status0_fall_line[1], DRIFT_LINES, first_active_line - 1));
    fork
      video_stop();
    join_none

    // an early frame start drops line FA - 1
    plan_frame(1, 0, 3, 0, 0, FIRST_DROP);
    servo_packets();
    start_session(4, 1'b0, 1'b1);
    video_frames(START_DROP, 12, START_REPEAT, 0, PATTERN_RAMP);
    wait_compared(compared_lines + 3);
    check_decision(1, "drop");
    if (status0_rises[1] != 0)
      fail($sformatf("status[0] rose at line %0d after a drop, expected low through the frame", status0_rise_line[1]));
    fork
      video_stop();
    join_none

    // a frame start too early is missed, and the output waits for the next one
    plan_frame(1, 0, 3, 1, 0, FIRST_REPEAT);
    servo_packets();
    start_session(4, 1'b0, 1'b1);
    video_busy = 1'b1;
    fork
      begin
        send_frame(1, START_MISS, 12, PATTERN_VIRUS);
        send_line(1'b1, 0, PATTERN_RAMP);
        send_frame(1, START_AFTER_DECISION, 6, PATTERN_RAMP);
        send_blanking();
        video_busy = 1'b0;
        ->video_idle;
      end
    join_none
    wait_compared(compared_lines + 3);
    check_decision(1, "miss");
    if (status0_rises[1] != 1 || status0_rise_line[1] != first_active_line - 1 || status0_falls[1] != 0)
      fail($sformatf("status[0] rose %0d times (last at line %0d) and fell %0d times after a missed frame; expected one rise, at line %0d",
                     status0_rises[1], status0_rise_line[1], status0_falls[1], first_active_line - 1));
  endtask

  // the stimulus itself must put D0 clearly in the intended row of the decision table
  function automatic void check_decision(input int index, input string outcome);
    int distance;
    bit fits;
    distance = decision_distance[index];
    fits = outcome == "drop" ? distance > window_top() && distance <= 6 : distance >= 7;
    note($sformatf("first decision of frame %0d at the end of line %0d, %0.1f ns: D0 = %0d with WIN 0x%02x, first active line at %0d",
                   index, decision_line[index], decision_ns[index], distance, servo_window, first_active_line));
    if (distance < 0 || decision_unclear[index] || !fits)
      fail($sformatf("stimulus: the first decision of frame %0d saw D0 = %0d%0s with WIN 0x%02x, not a clear %0s", index, distance,
                     decision_unclear[index] ? " within an EAV's margin" : "", servo_window, outcome));
  endfunction

  function automatic void check_decision_count(input int index, input int wanted);
    note($sformatf("first decision of frame %0d at the end of line %0d, %0.1f ns: D0 = %0d with WIN 0x%02x, first active line at %0d",
                   index, decision_line[index], decision_ns[index], decision_distance[index], servo_window, first_active_line));
    if (decision_distance[index] != wanted || decision_unclear[index])
      fail($sformatf("stimulus: the first decision of frame %0d saw D0 = %0d%0s, not a clear %0d", index, decision_distance[index],
                     decision_unclear[index] ? " within an EAV's margin" : "", wanted));
  endfunction

  function automatic void check_status_normal(input string when);
    if (status0_rises[1] != 1 || status0_rise_line[1] != first_active_line - 1 || status0_falls[1] != 0)
      fail($sformatf("status[0] rose %0d times (last at line %0d) and fell %0d times %0s; expected one rise, at line %0d",
                     status0_rises[1], status0_rise_line[1], status0_falls[1], when, first_active_line - 1));
  endfunction

  // frame starts 21 and 17 lines before the decision are missed, and the restart after them is shown
  task automatic run_servo_alias();
    int distances [2] = '{21, 17};
    arm_watchdog(6.0e6);
    load_case("r720p60", 0, 3, 2200);
    servo_window = 8'h53;
    foreach (distances[item]) begin
      int distance;
      distance = distances[item];
      if (item > 0)
        fork
          video_stop();
        join_none
      plan_frame(1, 0, 3, 1, 0, FIRST_REPEAT);
      packet_queue = '{packet(REG_RASTER, 16'd4)};
      start_session(4, item == 0, 1'b1);
      video_busy = 1'b1;
      fork
        begin
          send_frame_at(1, distance, distance + 6, PATTERN_VIRUS);
          send_line(1'b1, 0, PATTERN_RAMP);
          send_frame(1, START_AFTER_DECISION, 6, PATTERN_RAMP);
          send_blanking();
          video_busy = 1'b0;
          ->video_idle;
        end
      join_none
      wait_compared(compared_lines + 3);
      check_decision_count(1, distance);
      check_status_normal($sformatf("after a frame start %0d lines before the decision", distance));
    end
  endtask

  // D0 = 7 is a missed frame and D0 = 6 a drop for any window, and a WIN_LO of 7 locks by repeats at D0 = 5; then a
  // source near its fast limit is read from a drop at D0 = 6 at the latest phase through a whole 1080p25 field
  task automatic run_servo_distance7();
    int windows [4] = '{8'h53, 8'hF3, 8'h63, 8'h57};
    int distances [4] = '{7, 7, 6, 2};
    arm_watchdog(7.0e7);
    load_case("r720p60", 0, 3, 2200);
    foreach (windows[item]) begin
      int distance;
      bit missed;
      bit repeated;
      distance = distances[item];
      servo_window = windows[item];
      missed = distance >= 7;
      repeated = distance < window_bottom();
      if (item > 0)
        fork
          video_stop();
        join_none
      plan_frame(1, 0, 3, missed || repeated ? 1 : 0, 0, missed || repeated ? FIRST_REPEAT : FIRST_DROP);
      packet_queue = '{packet(REG_RASTER, 16'd4), packet(REG_WIN, servo_window[15:0])};
      start_session(4, item == 0, 1'b1);
      video_busy = 1'b1;
      fork
        begin
          if (missed) begin
            send_frame_at(1, distance, 12, PATTERN_VIRUS);
            send_line(1'b1, 0, PATTERN_RAMP);
            send_frame(1, START_AFTER_DECISION, 6, PATTERN_RAMP);
          end else begin
            send_frame_at(1, distance, 12, PATTERN_RAMP);
          end
          send_blanking();
          video_busy = 1'b0;
          ->video_idle;
        end
      join_none
      wait_compared(compared_lines + 3);
      check_decision_count(1, distance);
      if (missed || repeated)
        check_status_normal($sformatf("after a %0s at D0 = %0d with WIN 0x%02x", missed ? "frame missed" : "repeat", distance,
                                      servo_window));
      else if (status0_rises[1] != 0)
        fail($sformatf("status[0] rose at line %0d after a drop at D0 = %0d with WIN 0x%02x, expected low through the frame",
                       status0_rise_line[1], distance, servo_window));
    end

    // the writer gains 0.92 line over the field on a read that starts 1.19 lines ahead of line j + 8
    fork
      video_stop();
    join_none
    vid_period = raster_period * 4.0 / 3.0 / (1.0 + FAST_OFFSET);
    source_period = vid_period;
    servo_window = 8'h63;
    load_case("workload", 0, 12, 3520);
    plan_frame(1, 0, 12, 0, 0, FIRST_DROP);
    plan_cycle(1);
    packet_queue = '{packet(REG_RASTER, 16'd0), packet(REG_WIN, servo_window[15:0])};
    start_session(0, 1'b0, 1'b1);
    video_busy = 1'b1;
    fork
      begin
        send_frame_at(1, 6, FIELD_LINES, PATTERN_RAMP12, 0.9);
        send_blanking();
        video_busy = 1'b0;
        ->video_idle;
      end
    join_none
    wait_compared(compared_lines + FIELD_LINES);
    check_decision_count(1, 6);
  endtask

  // every sample from the old frame's last lines into the new frame's first lines, across a change of levels, gain,
  // burst and subcarrier
  task automatic run_config_frame();
    arm_watchdog(2.5e7);
    load_case("r720p60", 0, 3, 2200);
    load_case("config_frame", 6600, 11, 2200);
    plan_frame(1, 0, 3, 1, 0, FIRST_REPEAT);
    plan_whole_lines(1, 0, 0, 6600 + 3 * 2200, 2);
    plan_frame(2, 6600, 3, 1, 0, FIRST_REPEAT);
    plan_levels(2, 200, 60);
    plan_whole_lines(2, 6600 + 5 * 2200, 6, 0, 0);
    packet_queue = '{packet(REG_RASTER, 16'd4)};
    start_session(4, 1'b1, 1'b1);

    packet_queue = '{packet(REG_BLANK_LVL, 16'd200), packet(REG_SYNC_LVL, 16'd60), packet(REG_PE_GAIN, 16'd20),
                     packet(REG_BURST_AMP, 16'd180), packet(REG_NCO_PHASE, 16'h2B45), packet(REG_NCO_FCW_LO, 16'h1234),
                     packet(REG_NCO_FCW_HI, 16'h2F00)};
    video_frames(START_REPEAT, 4, START_REPEAT, 4, PATTERN_RAMP);
    wait_compared(6);
    if (whole_lines != 8)
      fail($sformatf("%0d lines compared in every cycle across the frame start, expected 8", whole_lines));
  endtask

  task automatic servo_packets();
    packet_queue = '{packet(REG_RASTER, 16'd4), packet(REG_WIN, 16'h0042)};
  endtask

  task automatic run_mbist();
    logic [63:0] captured;
    arm_watchdog(4.0e6);
    load_case("r720p60", 0, 3, 2200);
    plan_frame(1, 0, 2, 1, 0, FIRST_REPEAT);
    packet_queue = '{packet(REG_RASTER, 16'd4)};
    tdo_check_on = 1'b1;
    start_session(4, 1'b1, 1'b1);
    video_frames(START_REPEAT, 60, START_REPEAT, 0, PATTERN_RAMP);
    tap_idle(2);
    wait_compared(2);

    // abort by trst_n part way through the march
    plan_picture[1] = 1'b0;
    tap_instruction(IR_MBIST_RUN);
    tap_dr(1, 64'd1, captured);
    note("BIST requested");
    #(3000 * raster_period);
    trst_pulse();
    note("trst_n pulsed during the march");
    tap_idle(1);
    tap_mbist_status(0, 0, 0, "after trst_n");

    // a request held high through rst_n starts nothing
    tap_instruction(IR_MBIST_RUN);
    tap_dr(1, 64'd1, captured);
    note("BIST requested, rst_n follows during the march");
    #(3000 * raster_period);
    fork
      video_stop();
    join_none
    plan_frame(1, 0, 2, 1, 0, FIRST_REPEAT);
    packet_queue = '{packet(REG_RASTER, 16'd4)};
    start_session(4, 1'b0, 1'b1);
    video_frames(START_REPEAT, 60, START_REPEAT, 0, PATTERN_RAMP);
    wait_compared(compared_lines + 2);
    #(MBIST_DONE_LAST * raster_period);
    tap_mbist_status(0, 0, 0, "with the request held high through rst_n");

    // a stuck cell in each macro in turn sets that macro's fail bit alone
    plan_picture[1] = 1'b0;
    for (int bank = 0; bank < 8; bank++)
      mbist_fault_pass(bank);

    // a march stopped just short of its shortest length leaves done low, and the fail bits of the last pass are cleared
    mbist_request();
    note("BIST requested again");
    mbist_status_at(MBIST_DONE_FIRST - 60, MBIST_DONE_FIRST - 20, 0, 0, 0, "after a march stopped before its end");

    // a whole march is done by its longest length
    mbist_request();
    note("BIST requested for a whole march");
    mbist_status_at(MBIST_DONE_LAST + 20, MBIST_DONE_LAST + 60, 0, 1, 0, "after the march");
    repeat (3)
      @(line_closed);
  endtask

  // only dac_d[19:8] are compared, because dac_d[7:0] carry scan outputs in test mode
  task automatic run_test_mode();
    arm_watchdog(3.0e6);
    load_case("workload", 0, 3, 3520);
    plan_frame(1, 0, 3, 1, 0, FIRST_REPEAT);
    test_mode = 1'b1;
    source_raster = 1'b1;
    source_period = raster_period;
    pin_mask = 20'hFFF00;
    release_cycles = 0;
    format = raster_format(0);
    input_format = format;
    chip_reset(1'b0, 1'b1, 1'b1);
    repeat (2) @(negedge raster_clk);
    video_frames(START_REPEAT, 6, START_REPEAT, 0, PATTERN_RAMP);
    wait_compared(3);
  endtask

  task automatic run_resets();
    int offsets [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int done;
    logic [63:0] captured;
    logic out;
    arm_watchdog(2.0e7);
    load_case("resets", 0, 2, 2200);
    load_case("workload", 4400, 2, 3520);
    plan_frame(1, 0, 2, 1, 0, FIRST_REPEAT);

    // both resets together from power-on, each at its minimum
    tdo_check_on = 1'b1;
    blank_level = 240;
    sync_level = 24;
    fork
      tap_first_access();
    join_none
    session_packets();
    start_session(4, 1'b1, 1'b1);
    video_frames(START_REPEAT, 12, START_REPEAT, 0, PATTERN_RAMP);
    wait_compared(1);

    // trst_n alone, in the middle of a data register scan
    tap_instruction(IR_BYPASS);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    repeat ($urandom_range(5, 20)) tap_step(1'b0, 1'b1, out);
    fork
      tap_first_access();
    join_none
    trst_pulse();
    note("trst_n pulsed during a BYPASS scan");
    wait_first_accesses(2);
    tap_instruction(IR_BYPASS);
    wait_compared(2);
    done = 2;

    // rst_n alone, in each cycle of the write count's crossing after an active line
    foreach (offsets[index]) begin
      @(active_eav_event);
      repeat (offsets[index]) @(posedge raster_clk);
      note($sformatf("rst_n asserted %0d raster cycles after an EAV", offsets[index]));
      fork
        video_stop();
      join_none
      session_packets();
      start_session(4, 1'b0, 1'b0);
      tap_check_length(1, "BYPASS after rst_n,");
      video_frames(START_REPEAT, 12, START_REPEAT, 0, PATTERN_RAMP);
      wait_compared(done + 2);
      done += 2;
    end

    // both together in mid-traffic
    fork
      video_stop();
      tap_first_access();
    join_none
    session_packets();
    start_session(4, 1'b1, 1'b1);
    wait_first_accesses(3);
    video_frames(START_REPEAT, 12, START_REPEAT, 0, PATTERN_RAMP);
    wait_compared(done + 2);
    done += 2;

    // rst_n alone while raster_clk runs, so the reset configuration returns
    fork
      video_stop();
    join_none
    plan_frame(1, 4400, 2, 1, 0, FIRST_REPEAT);
    format = raster_format(0);
    input_format = format;
    blank_level = 256;
    sync_level = 16;
    chip_reset(1'b0, 1'b0, 1'b1);
    while (video_busy)
      @(video_idle);
    repeat (2) @(posedge vid_clk);
    @(negedge vid_clk);
    video_frames(START_REPEAT, 6, START_REPEAT, 0, PATTERN_RAMP);
    wait_compared(done + 2);
  endtask

  task automatic session_packets();
    packet_queue = '{packet(REG_RASTER, 16'd4), packet(REG_BLANK_LVL, 16'd240), packet(REG_SYNC_LVL, 16'd24),
                     packet(REG_BURST_AMP, 16'd300), packet(REG_PE_GAIN, 16'd12), packet(REG_NCO_PHASE, 16'h4000),
                     packet(REG_M01, 16'd200), packet(REG_OFF0, -16'sd30)};
  endtask

  task automatic run_jtag();
    logic [63:0] captured;
    logic [63:0] preload;
    logic [63:0] update;
    logic [63:0] data;
    logic [19:0] dac_before;
    logic frame_sync_before;
    logic [1:0] status_before;
    logic [3:0] instruction;
    logic [3:0] unused_codes [3] = '{4'b0101, 4'b0111, 4'b1110};
    arm_watchdog(2.0e6);
    monitor_on = 1'b0;
    tdo_check_on = 1'b1;

    fork
      tap_first_access();
    join_none
    chip_reset(1'b0, 1'b1, 1'b1);
    wait_first_accesses(1);

    // identification and bypass
    tap_check_length(32, "IDCODE");
    tap_instruction(IR_IDCODE);
    tap_read_idcode("selected by its instruction");
    tap_instruction(IR_BYPASS);
    tap_dr(17, 64'h1_2C35, captured);
    if (captured[0] !== 1'b0 || captured[16:1] !== 16'h2C35)
      fail($sformatf("BYPASS scan returned %05x, expected a captured 0 and then the data", captured[16:0]));
    foreach (unused_codes[index]) begin
      instruction = unused_codes[index];
      tap_instruction(instruction);
      tap_check_length(1, $sformatf("instruction %b", instruction));
    end
    tap_instruction(IR_MBIST_STAT);
    tap_check_length(MBIST_STAT_LENGTH, "MBIST_STAT");
    tap_mbist_status(0, 0, 0, "after reset");
    tap_instruction(IR_MBIST_RUN);
    tap_check_length(1, "MBIST_RUN");

    // rst_n leaves the TAP alone
    tap_instruction(IR_SAMPLE);
    chip_reset(1'b0, 1'b0, 1'b1);
    tap_check_length(BOUNDARY_LENGTH, "boundary-scan after rst_n,");

    // a reset through tms selects IDCODE
    tap_reset();
    tap_read_idcode("after a reset through tms");

    // sample with the pins held still
    if (frame_sync !== 1'b1)
      @(posedge frame_sync);
    #(100 * raster_period);
    stop_raster();
    vid_d = 16'hC35A;
    scan_en = 1'b1;
    dac_before = dac_d;
    frame_sync_before = frame_sync;
    status_before = status;
    preload = 64'h0000_02A5_5A0F_F0C3;
    tap_instruction(IR_SAMPLE);
    tap_dr(BOUNDARY_LENGTH, preload, captured);
    data = {22'd0, status_before, frame_sync_before, dac_before, scan_en, test_mode, rst_n, vid_d};
    if (captured[41:0] !== data[41:0])
      fail($sformatf("SAMPLE captured %011x, expected %011x from the pins", captured[41:0], data[41:0]));
    if (dac_d !== dac_before || frame_sync !== frame_sync_before || status !== status_before)
      fail("SAMPLE/PRELOAD changed the output pins");
    scan_en = 1'b0;

    // extest drives the outputs from the update register
    pins_from_boundary = 1'b1;
    tap_instruction(IR_EXTEST);
    tap_idle(1);
    if (dac_d !== preload[38:19] || frame_sync !== preload[39] || status !== preload[41:40])
      fail($sformatf("EXTEST drives dac_d %05x, frame_sync %b, status %b, expected %05x, %b, %b from PRELOAD", dac_d, frame_sync,
                     status, preload[38:19], preload[39], preload[41:40]));
    update = ~preload;
    vid_d = 16'h5AC3;
    tap_dr(BOUNDARY_LENGTH, update, captured);
    data = {22'd0, status_before, frame_sync_before, dac_before, scan_en, test_mode, rst_n, vid_d};
    if (captured[41:0] !== data[41:0])
      fail($sformatf("EXTEST captured %011x, expected %011x from the input pins and the core", captured[41:0], data[41:0]));
    if (dac_d !== update[38:19] || frame_sync !== update[39] || status !== update[41:40])
      fail($sformatf("EXTEST update drives dac_d %05x, frame_sync %b, status %b, expected %05x, %b, %b", dac_d, frame_sync,
                     status, update[38:19], update[39], update[41:40]));
    start_raster();
    repeat (200) begin
      @(negedge raster_clk);
      if (dac_d !== update[38:19] || frame_sync !== update[39] || status !== update[41:40]) begin
        fail($sformatf("output pins left the EXTEST values while the core ran, at %0.1f ns", $realtime));
        break;
      end
    end
    stop_raster();
    tap_dr(BOUNDARY_LENGTH, update, captured);

    // the core takes the pins back
    tap_instruction(IR_BYPASS);
    pins_from_boundary = 1'b0;
    tap_idle(1);
    if (dac_d !== captured[38:19] || frame_sync !== captured[39] || status !== captured[41:40])
      fail($sformatf("after EXTEST the pins show dac_d %05x, frame_sync %b, status %b, expected the core's %05x, %b, %b", dac_d,
                     frame_sync, status, captured[38:19], captured[39], captured[41:40]));
    start_raster();
    tap_idle(20);
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($urandom(seed));
    monitor_on = 1'b1;
    note($sformatf("run %0s, raster_clk %0.3f ns, vid_clk %0.3f ns, tck %0.1f ns", test, raster_period, vid_period,
                   tck_period));

    case (test)
      "workload": run_workload();
      "virus": run_virus();
      "r720p25": run_raster(1, "r720p25");
      "r720p30": run_raster(2, "r720p30");
      "r720p50": run_raster(3, "r720p50");
      "r720p60": run_raster(4, "r720p60");
      "rasters": run_rasters();
      "config": run_config();
      "servo": run_servo();
      "servo_alias": run_servo_alias();
      "servo_distance7": run_servo_distance7();
      "config_frame": run_config_frame();
      "resets": run_resets();
      "jtag": run_jtag();
      "mbist": run_mbist();
      "test_mode": run_test_mode();
      default: fail($sformatf("unknown run %0s", test));
    endcase
    note($sformatf("%0d active lines compared", compared_lines));
    finish_bench();
  end

endmodule
