module mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_request,
  input  logic [255:0] mem_rd_data,
  output logic         bist_enable,
  output logic         bist_quiet,
  output logic         bist_wr_en,
  output logic         bist_rd_en,
  output logic [9:0]   bist_addr,
  output logic [31:0]  bist_wdata,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [7:0]   bist_fail
);

  typedef enum logic [2:0] {
    IDLE         = 3'd0,
    ENTER_QUIET  = 3'd1,
    ENTER_SETTLE = 3'd2,
    MARCH        = 3'd3,
    EXIT_QUIET   = 3'd4,
    EXIT_SETTLE  = 3'd5
  } sequencer_state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic             request_seen;
  logic             reset_seen_n;
  logic             request_armed;
  logic             run_wanted;
  sequencer_state_t state;
  sequencer_state_t state_next;
  logic [1:0]       window_count;
  logic             window_end;
  logic             enable_next;
  logic             quiet_next;
  logic             engine_clk;
  logic             engine_clear;
  logic             engine_run;

  logic       finished;
  logic [2:0] drain_count;
  logic [2:0] element;
  logic [9:0] address;
  logic       write_phase;
  logic       element_gap;
  logic       descending;
  logic       read_op;
  logic       write_op;
  logic       address_last;
  logic [2:0] element_next;
  logic       compare_enable;
  logic       expected;

  // request and reset into the sequencer
  // the sequencer keeps running while rst_n is low, so rst_n is sampled as data and resets neither synchronizer
  sync_bit u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (bist_request),
    .q    (request_seen)
  );

  sync_bit u_reset_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (reset_seen_n)
  );

  // a request still high after rst_n must fall before it can start another run
  always_ff @(posedge clk) begin
    if (!reset_seen_n) begin
      request_armed <= 1'b0;
    end else if (!request_seen) begin
      request_armed <= 1'b1;
    end
  end

  assign run_wanted = request_seen && reset_seen_n;

  // enable sequencer
  assign window_end = (window_count == 2'd2);

  always_comb begin
    state_next  = state;
    enable_next = bist_enable;
    quiet_next  = 1'b1;
    case (state)
      IDLE: begin
        enable_next = 1'b0;
        quiet_next  = run_wanted && request_armed;
        if (run_wanted && request_armed) begin
          state_next = ENTER_QUIET;
        end
      end
      ENTER_QUIET: begin
        enable_next = 1'b0;
        if (!run_wanted) begin
          state_next = EXIT_SETTLE;
        end else if (window_end) begin
          state_next  = ENTER_SETTLE;
          enable_next = 1'b1;
        end
      end
      ENTER_SETTLE: begin
        enable_next = 1'b1;
        if (!run_wanted) begin
          state_next = EXIT_QUIET;
        end else if (window_end) begin
          state_next = MARCH;
        end
      end
      MARCH: begin
        enable_next = 1'b1;
        if (!run_wanted) begin
          state_next = EXIT_QUIET;
        end
      end
      EXIT_QUIET: begin
        enable_next = 1'b1;
        if (window_end) begin
          state_next  = EXIT_SETTLE;
          enable_next = 1'b0;
        end
      end
      EXIT_SETTLE: begin
        enable_next = 1'b0;
        if (window_end) begin
          state_next = IDLE;
          quiet_next = 1'b0;
        end
      end
      // an unknown state after power-up leaves through the exit window with the macros quiet
      default: begin
        state_next = EXIT_QUIET;
      end
    endcase
  end

  // exit quiet counts one cycle more than entry because the last march operation is still in its register
  always_ff @(posedge clk) begin
    state <= state_next;
    if (state_next == state) begin
      window_count <= window_count + 2'd1;
    end else begin
      window_count <= (state_next == EXIT_QUIET) ? 2'd3 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    bist_enable <= enable_next;
    bist_quiet  <= quiet_next;
  end

  always_ff @(posedge clk) begin
    engine_clear <= (state_next == ENTER_QUIET) && (state == IDLE);
    engine_run   <= (state_next == MARCH);
    bist_busy    <= (state_next != IDLE) && !bist_done;
  end

  // march engine clock
  clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (state != IDLE),
    .test_enable(scan_en),
    .gated_clk  (engine_clk)
  );

  // march c- element order
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign read_op      = (element != 3'd0) && !write_phase;
  assign write_op     = (element == 3'd0) || write_phase;
  assign address_last = descending ? (address == 10'd0) : (&address);
  assign element_next = element + 3'd1;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      element     <= 3'd0;
      address     <= 10'd0;
      write_phase <= 1'b0;
      element_gap <= 1'b0;
      finished    <= 1'b0;
    end else if (engine_clear) begin
      element     <= 3'd0;
      address     <= 10'd0;
      write_phase <= 1'b0;
      element_gap <= 1'b0;
      finished    <= 1'b0;
    end else if (engine_run && !finished) begin
      if (element_gap) begin
        element_gap <= 1'b0;
      end else if (read_op && (element != LAST_ELEMENT)) begin
        write_phase <= 1'b1;
      end else if (address_last) begin
        write_phase <= 1'b0;
        if (element == LAST_ELEMENT) begin
          finished <= 1'b1;
        end else begin
          element     <= element_next;
          element_gap <= 1'b1;
          address     <= ((element_next == 3'd3) || (element_next == 3'd4)) ? 10'h3ff : 10'd0;
        end
      end else begin
        write_phase <= 1'b0;
        address     <= descending ? (address - 10'd1) : (address + 10'd1);
      end
    end
  end

  // operation registers
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_wr_en     <= 1'b0;
      bist_rd_en     <= 1'b0;
      bist_addr      <= 10'd0;
      bist_wdata     <= 32'd0;
      compare_enable <= 1'b0;
      expected       <= 1'b0;
    end else begin
      bist_wr_en     <= engine_run && !finished && !element_gap && write_op;
      bist_rd_en     <= engine_run && !finished && !element_gap && read_op;
      bist_addr      <= address;
      bist_wdata     <= {32{element[0]}};
      compare_enable <= engine_run && !finished && !element_gap && read_op;
      expected       <= !element[0];
    end
  end

  // done after the last compare has reached every collar
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 3'd0;
      bist_done   <= 1'b0;
    end else if (engine_clear) begin
      drain_count <= 3'd0;
      bist_done   <= 1'b0;
    end else if (finished && !bist_done) begin
      drain_count <= drain_count + 3'd1;
      bist_done   <= (drain_count == 3'd4);
    end
  end

  for (genvar macro = 0; macro < 8; macro++) begin : g_collar
    mbist_collar u_collar (
      .clk           (engine_clk),
      .rst_n         (rst_n),
      .clear         (engine_clear),
      .compare_enable(compare_enable),
      .expected      (expected),
      .rd_data       (mem_rd_data[32*macro+:32]),
      .fail          (bist_fail[macro])
    );
  end

endmodule
