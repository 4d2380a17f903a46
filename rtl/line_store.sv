module line_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         vid_clk,

  input  logic [7:0]   wr_enable,
  input  logic [9:0]   wr_addr,
  input  logic [31:0]  wr_data,
  input  logic [3:0]   write_count_gray,
  input  logic [3:0]   frame_base,
  input  logic         frame_toggle,
  input  logic         rx_alive,

  input  logic [4:0]   tim,
  input  logic         ahead_line_start,
  input  logic         ahead_line_end,
  input  logic         ahead_line_active,
  input  logic         ahead_active_start,
  input  logic         ahead_decision_line,
  input  logic         ahead_decision,
  input  logic         ahead_before_first,
  input  logic [2:0]   cfg_raster,
  input  logic [7:0]   cfg_window,

  output logic         servo_hold,
  output logic         servo_skip,
  output logic         servo_window,

  output logic [31:0]  ls_word,
  output logic [4:0]   ls_tim,
  output logic         ls_first_read,
  output logic         ls_frame_ahead,

  input  logic         bist_enable,
  input  logic         bist_quiet,
  input  logic         bist_wr_en,
  input  logic         bist_rd_en,
  input  logic [9:0]   bist_addr,
  input  logic [31:0]  bist_wdata,
  output logic [255:0] mem_rd_data
);

  // write count and frame start from the pixel domain
  logic [3:0] write_count_sync;
  logic       frame_toggle_sync;
  logic       alive_sync;

  for (genvar i = 0; i < 4; i++) begin : g_write_count_sync
    sync_bit u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (write_count_gray[i]),
      .q    (write_count_sync[i])
    );
  end

  sync_bit u_frame_toggle_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (frame_toggle),
    .q    (frame_toggle_sync)
  );

  sync_bit u_alive_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (rx_alive),
    .q    (alive_sync)
  );

  logic [3:0] write_count_binary;

  assign write_count_binary[3] = write_count_sync[3];
  assign write_count_binary[2] = write_count_binary[3] ^ write_count_sync[2];
  assign write_count_binary[1] = write_count_binary[2] ^ write_count_sync[1];
  assign write_count_binary[0] = write_count_binary[1] ^ write_count_sync[0];

  // frame start capture
  // toggles are taken only once the pixel domain has been seen alive for two cycles, which
  // drops a frame start left over from before a reset of either domain, because its frame
  // base could alias into the window once the write count has wrapped
  logic [3:0] written;
  logic       alive_seen;
  logic       toggle_seen;
  logic       frame_event;
  logic [3:0] frame_first;
  logic [7:0] frame_bank_select;
  logic       pending;

  assign frame_event = alive_sync && alive_seen && frame_toggle_sync != toggle_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written           <= 4'd0;
      alive_seen        <= 1'b0;
      toggle_seen       <= 1'b0;
      frame_first       <= 4'd0;
      frame_bank_select <= 8'd1;
    end else begin
      written     <= write_count_binary;
      alive_seen  <= alive_sync;
      toggle_seen <= frame_toggle_sync;
      if (frame_event) begin
        frame_first       <= frame_base;
        frame_bank_select <= 8'd1 << frame_base[2:0];
      end
    end
  end

  // servo decision
  logic [3:0] window_low;
  logic [3:0] window_high;
  logic [3:0] repeat_limit;
  logic [3:0] read_index;
  logic [7:0] bank_select;
  logic [3:0] frame_distance;
  logic [3:0] start_distance;
  logic [3:0] current_distance;
  logic       frame_aged;
  logic       enter_first;
  logic       frame_missed;

  assign window_low  = cfg_window[3:0];
  assign window_high = cfg_window[7:4];

  // A repeat at a distance of 5 or 6 can take a fast source past the drop at 6 into a missed
  // frame, so a WIN_LO above 5 counts as 5.
  assign repeat_limit = window_low > 4'd5 ? 4'd5 : window_low;

  // The read must start at most five lines behind the writer, or a fast source overtakes it within the
  // field. A drop starts the read a line earlier, so a distance of 6 is always a drop and 7 a missed frame.
  assign frame_missed = pending && frame_distance >= 4'd7;
  assign servo_hold   = !pending || frame_distance >= 4'd7 || frame_distance < repeat_limit;
  assign servo_skip   = frame_distance > window_high || frame_distance >= 4'd6;
  assign enter_first  = ahead_before_first || (ahead_decision && !servo_hold && servo_skip);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (!alive_sync) begin
      pending <= 1'b0;
    end else if (frame_event) begin
      pending <= 1'b1;
    end else if (enter_first || (ahead_decision && frame_missed)) begin
      pending <= 1'b0;
    end
  end

  // read index and bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index  <= 4'd0;
      bank_select <= 8'd1;
    end else if (enter_first) begin
      read_index  <= frame_first;
      bank_select <= frame_bank_select;
    end else if (ahead_line_end && ahead_line_active) begin
      read_index  <= read_index + 4'd1;
      bank_select <= {bank_select[6:0], bank_select[7]};
    end
  end

  // distance and window flag
  // The distance saturates at 8 from the frame start on, because a 4-bit difference of an older
  // frame start would alias back into the window.
  assign start_distance   = write_count_binary - frame_base;
  assign current_distance = written - frame_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_distance <= 4'd0;
      frame_aged     <= 1'b0;
      servo_window   <= 1'b0;
    end else begin
      if (frame_event) begin
        frame_aged     <= start_distance[3];
        frame_distance <= start_distance[3] ? 4'd8 : start_distance;
      end else begin
        frame_aged     <= frame_aged || current_distance[3];
        frame_distance <= (frame_aged || current_distance[3]) ? 4'd8 : current_distance;
      end
      if (ahead_decision) begin
        servo_window <= !servo_hold && !servo_skip;
      end
    end
  end

  // read pattern
  logic [9:0] words;
  logic       read_run;
  logic [2:0] read_phase;
  logic [9:0] read_word;
  logic       read_strobe;
  logic [9:0] read_address;

  assign words = (cfg_raster >= 3'd1 && cfg_raster <= 3'd4) ? 10'd640 : 10'd960;

  assign read_strobe = ahead_active_start
                    || (read_run && (read_phase == 3'd0 || read_phase == 3'd2 || read_phase == 3'd5));

  assign read_address = ahead_active_start ? 10'd0 : read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_run   <= 1'b0;
      read_phase <= 3'd0;
      read_word  <= 10'd0;
    end else if (ahead_active_start) begin
      read_run   <= 1'b1;
      read_phase <= 3'd1;
      read_word  <= 10'd1;
    end else if (read_run) begin
      read_phase <= read_phase + 3'd1;
      if (read_strobe) begin
        read_word <= read_word + 10'd1;
        read_run  <= read_word != words - 10'd1;
      end
    end
  end

  // macros with their address and data registers
  logic [7:0]  read_enable;
  logic [9:0]  read_addr [8];
  logic [7:0]  read_valid;
  logic [31:0] read_data [8];
  logic [31:0] macro_word [8];

  for (genvar i = 0; i < 8; i++) begin : g_bank
    logic word_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable[i] <= 1'b0;
        read_addr[i]   <= 10'd0;
        read_valid[i]  <= 1'b0;
      end else begin
        read_enable[i] <= read_strobe && bank_select[i];
        if (read_strobe && bank_select[i]) begin
          read_addr[i] <= read_address;
        end
        read_valid[i] <= read_enable[i] && !bist_quiet;
      end
    end

    // open in reset, since a reset held from power-up gives no reset event in simulation
    clock_gate u_word_gate (
      .clk        (clk),
      .enable     (read_valid[i] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_word[i] <= 32'd0;
      end else begin
        macro_word[i] <= read_data[i];
      end
    end

    sram_2p_1024x32 u_sram (
      .wr_clk     (vid_clk),
      .wr_en      (wr_enable[i] && !bist_quiet),
      .wr_addr    (wr_addr),
      .wr_data    (wr_data),
      .rd_clk     (clk),
      .rd_en      (read_enable[i] && !bist_quiet),
      .rd_addr    (read_addr[i]),
      .rd_data    (read_data[i]),
      .bist_clk   (clk),
      .bist_enable(bist_enable),
      .bist_wr_en (bist_wr_en),
      .bist_rd_en (bist_rd_en),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );

    assign mem_rd_data[32*i+31:32*i] = read_data[i];
  end

  // channel and bank select
  logic [2:0]  bank_issue;
  logic [2:0]  bank_macro;
  logic [2:0]  bank_register;
  logic        channel_select;
  logic [31:0] channel_word [2];
  logic [4:0]  tim_delay [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_issue    <= 3'd0;
      bank_macro    <= 3'd0;
      bank_register <= 3'd0;
      channel_select <= 1'b0;
      channel_word  <= '{default: 32'd0};
      ls_word       <= 32'd0;
      tim_delay     <= '{default: 5'd0};
      ls_tim        <= 5'd0;
      ls_first_read <= 1'b0;
    end else begin
      if (read_strobe) begin
        bank_issue <= read_index[2:0];
      end
      bank_macro    <= bank_issue;
      bank_register <= bank_macro;
      channel_select <= bank_register[2];

      channel_word[0] <= macro_word[{1'b0, bank_register[1:0]}];
      channel_word[1] <= macro_word[{1'b1, bank_register[1:0]}];
      ls_word         <= channel_word[channel_select];

      tim_delay[0]  <= tim;
      tim_delay[1]  <= tim_delay[0];
      tim_delay[2]  <= tim_delay[1];
      ls_tim        <= tim_delay[2];
      ls_first_read <= ahead_active_start;
    end
  end

  assign ls_frame_ahead = tim_delay[2][4];

endmodule
