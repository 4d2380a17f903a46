module cfg_regs (
  input  logic         vid_clk,
  input  logic         vid_rst_n,
  input  logic [7:0]   rx_byte,
  input  logic         rx_byte_valid,
  input  logic         rx_commit,
  input  logic         scan_en,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_apply,
  input  logic         matrix_frame,
  input  logic         level_frame,
  input  logic         burst_frame,
  input  logic         sync_frame,
  input  logic         gain_frame,

  output logic [2:0]   cfg_raster,
  output logic [125:0] cfg_matrix,
  output logic [32:0]  cfg_offset,
  output logic [7:0]   cfg_window,
  output logic [31:0]  cfg_fcw,
  output logic [8:0]   cfg_burst_amp,
  output logic [5:0]   cfg_pe_gain,
  output logic [9:0]   cfg_blank,
  output logic [9:0]   cfg_sync,
  output logic [15:0]  cfg_phase,
  output logic         cfg_error
);

  localparam int REGISTERS = 21;

  function automatic logic [15:0] reset_value(int address);
    case (address)
      1:       return 16'd2560;
      5:       return 16'd2048;
      9:       return 16'd2048;
      10:      return 16'h07D8;
      13:      return 16'h0053;
      14:      return 16'h6666;
      15:      return 16'h3666;
      16:      return 16'd256;
      17:      return 16'd8;
      18:      return 16'd256;
      19:      return 16'd16;
      default: return 16'd0;
    endcase
  endfunction

  // packet parser
  logic [2:0]  byte_index;
  logic [7:0]  packet_address;
  logic [15:0] packet_data;
  logic [7:0]  packet_sum;
  logic        packet_end;
  logic        packet_good;
  logic        packet_bad;
  logic        packet_write;

  assign packet_end   = rx_byte_valid && byte_index == 3'd7;
  assign packet_good  = packet_end && rx_byte == packet_sum;
  assign packet_bad   = packet_end && rx_byte != packet_sum;
  assign packet_write = packet_good && packet_address < 8'(REGISTERS);

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      byte_index     <= 3'd0;
      packet_address <= 8'd0;
      packet_data    <= 16'd0;
      packet_sum     <= 8'd0;
    end else if (!rx_byte_valid) begin
      byte_index <= 3'd0;
    end else begin
      case (byte_index)
        3'd0: begin
          byte_index <= (rx_byte == 8'h00) ? 3'd1 : 3'd0;
        end
        3'd1, 3'd2: begin
          if (rx_byte == 8'hFF) begin
            byte_index <= byte_index + 3'd1;
          end else begin
            byte_index <= (rx_byte == 8'h00) ? 3'd1 : 3'd0;
          end
        end
        3'd3: begin
          if (rx_byte == 8'h51) begin
            byte_index <= 3'd4;
          end else begin
            byte_index <= (rx_byte == 8'h00) ? 3'd1 : 3'd0;
          end
        end
        3'd4: begin
          byte_index     <= 3'd5;
          packet_address <= rx_byte;
          packet_sum     <= 8'h51 + rx_byte;
        end
        3'd5: begin
          byte_index        <= 3'd6;
          packet_data[15:8] <= rx_byte;
          packet_sum        <= packet_sum + rx_byte;
        end
        3'd6: begin
          byte_index       <= 3'd7;
          packet_data[7:0] <= rx_byte;
          packet_sum       <= packet_sum + rx_byte;
        end
        default: begin
          byte_index <= 3'd0;
        end
      endcase
    end
  end

  // shadow and commit sets
  logic [15:0] shadow [REGISTERS];
  logic        shadow_error;
  logic [15:0] committed [REGISTERS];
  logic        committed_error;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        commit;

  assign commit = rx_commit && request == acknowledge_sync;

  // The gates stay open in reset, because a reset that is held from power-up gives the
  // registers no reset event in simulation, only clock edges.

  // one clock gate a shadow register
  for (genvar k = 0; k < REGISTERS; k++) begin : g_shadow
    logic        write_clk;
    logic [15:0] value;

    clock_gate u_write_gate (
      .clk        (vid_clk),
      .enable     ((packet_write && packet_address[4:0] == 5'(k)) || !vid_rst_n),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk or negedge vid_rst_n) begin
      if (!vid_rst_n) begin
        value <= reset_value(k);
      end else begin
        value <= packet_data;
      end
    end

    assign shadow[k] = value;
  end

  // handshake flops stay on the free clocks, so that each crossing starts at a plain flop
  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      shadow_error <= 1'b0;
      request      <= 1'b0;
    end else begin
      shadow_error <= (shadow_error && !commit) || packet_bad;
      request      <= request ^ commit;
    end
  end

  // A packet that ends in the commit cycle is written after the copy, since the shadow and
  // committed sets load on the same edge. Each register has a gate of its own, so that every
  // gated branch stays as shallow as a tile's.
  for (genvar k = 0; k < REGISTERS; k++) begin : g_committed
    logic        commit_clk;
    logic [15:0] value;

    clock_gate u_commit_gate (
      .clk        (vid_clk),
      .enable     (commit || !vid_rst_n),
      .test_enable(scan_en),
      .gated_clk  (commit_clk)
    );

    always_ff @(posedge commit_clk or negedge vid_rst_n) begin
      if (!vid_rst_n) begin
        value <= reset_value(k);
      end else begin
        value <= shadow[k];
      end
    end

    assign committed[k] = value;
  end

  always_ff @(posedge vid_clk or negedge vid_rst_n) begin
    if (!vid_rst_n) begin
      committed_error <= 1'b0;
    end else if (commit) begin
      committed_error <= shadow_error;
    end
  end

  sync_bit u_acknowledge_sync (
    .clk  (vid_clk),
    .rst_n(vid_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // working set
  logic        request_sync;
  logic        apply;
  logic        apply_open;
  logic [15:0] working [REGISTERS];

  sync_bit u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  assign apply = frame_apply && request_sync != acknowledge;

  // The datapath fields load when the frame start reaches the stage that reads them, one cycle
  // ahead of it, so that the old frame's last samples keep the old set. The commit set stays
  // held until the last of them, the gain, has loaded.
  for (genvar k = 0; k < REGISTERS; k++) begin : g_working
    logic        load;
    logic        apply_clk;
    logic [15:0] value;

    if (k == 0 || k == 13) begin : at_counter
      assign load = apply;
    end else if (k <= 12) begin : at_matrix
      assign load = apply_open && matrix_frame;
    end else if (k == 16) begin : at_burst
      assign load = apply_open && burst_frame;
    end else if (k == 17) begin : at_gain
      assign load = apply_open && gain_frame;
    end else if (k == 19) begin : at_sync
      assign load = apply_open && sync_frame;
    end else begin : at_level
      assign load = apply_open && level_frame;
    end

    clock_gate u_apply_gate (
      .clk        (clk),
      .enable     (load || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (apply_clk)
    );

    always_ff @(posedge apply_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= reset_value(k);
      end else begin
        value <= committed[k];
      end
    end

    assign working[k] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_error   <= 1'b0;
      apply_open  <= 1'b0;
      acknowledge <= 1'b0;
    end else if (apply) begin
      cfg_error   <= committed_error;
      apply_open  <= 1'b1;
    end else if (apply_open && gain_frame) begin
      apply_open  <= 1'b0;
      acknowledge <= request_sync;
    end
  end

  // register fields
  assign cfg_raster = working[0][2:0];

  for (genvar k = 0; k < 9; k++) begin : g_matrix
    assign cfg_matrix[14*k+13:14*k] = working[1+k][13:0];
  end

  for (genvar k = 0; k < 3; k++) begin : g_offset
    assign cfg_offset[11*k+10:11*k] = working[10+k][10:0];
  end

  assign cfg_window    = working[13][7:0];
  assign cfg_fcw       = {working[15], working[14]};
  assign cfg_burst_amp = working[16][8:0];
  assign cfg_pe_gain   = working[17][5:0];
  assign cfg_blank     = working[18][9:0];
  assign cfg_sync      = working[19][9:0];
  assign cfg_phase     = working[20];

endmodule
