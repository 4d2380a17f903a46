module jtag_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic [15:0] pin_vid_d,
  input  logic        pin_rst_n,
  input  logic        pin_test_mode,
  input  logic        pin_scan_en,
  input  logic [19:0] core_dac_d,
  input  logic        core_frame_sync,
  input  logic [1:0]  core_status,
  output logic [19:0] pin_dac_d,
  output logic        pin_frame_sync,
  output logic [1:0]  pin_status,
  output logic        bist_request,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [7:0]  bist_fail
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'ha;
  localparam logic [3:0] SHIFT_IR         = 4'hb;
  localparam logic [3:0] EXIT1_IR         = 4'hc;
  localparam logic [3:0] PAUSE_IR         = 4'hd;
  localparam logic [3:0] EXIT2_IR         = 4'he;
  localparam logic [3:0] UPDATE_IR        = 4'hf;

  localparam logic [3:0] EXTEST     = 4'b0000;
  localparam logic [3:0] IDCODE     = 4'b0001;
  localparam logic [3:0] SAMPLE     = 4'b0010;
  localparam logic [3:0] MBIST_RUN  = 4'b1000;
  localparam logic [3:0] MBIST_STAT = 4'b1001;
  localparam logic [31:0] DEVICE_ID = 32'h0A7D1001;
  localparam int BSR_LENGTH = 42;
  localparam int BSR_OUTPUT = 19;

  logic [3:0] state;
  logic [3:0] state_next;

  logic [3:0]            instruction;
  logic [3:0]            instruction_next;
  logic [3:0]            ir_shift;
  logic                  select_boundary;
  logic                  select_idcode;
  logic                  select_run;
  logic                  select_status;
  logic                  select_bypass;
  logic                  bypass_shift;
  logic                  run_shift;
  logic                  run_bit;
  logic                  run_bit_next;
  logic [31:0]           id_shift;
  logic [9:0]            status_shift;
  logic [BSR_LENGTH-1:0] bsr_shift;
  logic [BSR_LENGTH-1:0] bsr_capture;
  logic [BSR_LENGTH-1:BSR_OUTPUT] bsr_update;
  logic                  extest_select;
  logic                  dr_out;
  logic                  busy_seen;
  logic                  done_seen;
  logic [7:0]            fail_seen;

  // tap controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_comb begin
    instruction_next = instruction;
    if (state == TEST_LOGIC_RESET) begin
      instruction_next = IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction_next = ir_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction   <= IDCODE;
      extest_select <= 1'b0;
    end else begin
      instruction   <= instruction_next;
      extest_select <= (instruction_next == EXTEST);
    end
  end

  assign select_boundary = (instruction == EXTEST) || (instruction == SAMPLE);
  assign select_idcode   = (instruction == IDCODE);
  assign select_run      = (instruction == MBIST_RUN);
  assign select_status   = (instruction == MBIST_STAT);
  assign select_bypass   = !(select_boundary || select_idcode || select_run || select_status);

  // bypass and identification
  always_ff @(posedge tck) begin
    if (select_bypass && (state == CAPTURE_DR)) begin
      bypass_shift <= 1'b0;
    end else if (select_bypass && (state == SHIFT_DR)) begin
      bypass_shift <= tdi;
    end
  end

  always_ff @(posedge tck) begin
    if (select_idcode && (state == CAPTURE_DR)) begin
      id_shift <= DEVICE_ID;
    end else if (select_idcode && (state == SHIFT_DR)) begin
      id_shift <= {tdi, id_shift[31:1]};
    end
  end

  // bist run bit and status
  always_ff @(posedge tck) begin
    if (select_run && (state == CAPTURE_DR)) begin
      run_shift <= run_bit;
    end else if (select_run && (state == SHIFT_DR)) begin
      run_shift <= tdi;
    end
  end

  // the run bit is cleared whenever another instruction is loaded, so reloading MBIST_RUN never restarts bist on its own
  always_comb begin
    run_bit_next = run_bit;
    if (instruction_next != MBIST_RUN) begin
      run_bit_next = 1'b0;
    end else if (state == UPDATE_DR) begin
      run_bit_next = run_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      run_bit      <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      run_bit      <= run_bit_next;
      bist_request <= run_bit_next;
    end
  end

  sync_bit u_busy_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (bist_busy),
    .q    (busy_seen)
  );

  sync_bit u_done_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (bist_done),
    .q    (done_seen)
  );

  for (genvar macro = 0; macro < 8; macro++) begin : g_fail_sync
    sync_bit u_fail_sync (
      .clk  (tck),
      .rst_n(trst_n),
      .d    (bist_fail[macro]),
      .q    (fail_seen[macro])
    );
  end

  always_ff @(posedge tck) begin
    if (select_status && (state == CAPTURE_DR)) begin
      status_shift <= {fail_seen, done_seen, busy_seen};
    end else if (select_status && (state == SHIFT_DR)) begin
      status_shift <= {tdi, status_shift[9:1]};
    end
  end

  // boundary scan register
  assign bsr_capture = {core_status, core_frame_sync, core_dac_d, pin_scan_en, pin_test_mode, pin_rst_n, pin_vid_d};

  always_ff @(posedge tck) begin
    if (select_boundary && (state == CAPTURE_DR)) begin
      bsr_shift <= bsr_capture;
    end else if (select_boundary && (state == SHIFT_DR)) begin
      bsr_shift <= {tdi, bsr_shift[BSR_LENGTH-1:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bsr_update <= '0;
    end else if (select_boundary && (state == UPDATE_DR)) begin
      bsr_update <= bsr_shift[BSR_LENGTH-1:BSR_OUTPUT];
    end
  end

  assign pin_dac_d      = extest_select ? bsr_update[38:19] : core_dac_d;
  assign pin_frame_sync = extest_select ? bsr_update[39] : core_frame_sync;
  assign pin_status     = extest_select ? bsr_update[41:40] : core_status;

  // test data out
  always_comb begin
    if (select_boundary) begin
      dr_out = bsr_shift[0];
    end else if (select_idcode) begin
      dr_out = id_shift[0];
    end else if (select_run) begin
      dr_out = run_shift;
    end else if (select_status) begin
      dr_out = status_shift[0];
    end else begin
      dr_out = bypass_shift;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_out;
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
