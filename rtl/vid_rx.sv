module vid_rx (
  input  logic        vid_clk,
  input  logic        rst_n,
  input  logic [15:0] vid_d,

  output logic [7:0]  wr_enable,
  output logic [9:0]  wr_addr,
  output logic [31:0] wr_data,

  output logic [3:0]  write_count_gray,
  output logic [3:0]  frame_base,
  output logic        frame_toggle,
  output logic        rx_alive,

  output logic [7:0]  rx_byte,
  output logic        rx_byte_valid,
  output logic        rx_commit
);

  // input register
  logic [15:0] data_in;

  always_ff @(posedge vid_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_in <= 16'd0;
    end else begin
      data_in <= vid_d;
    end
  end

  // delay line
  // pixels pass four stages so that a timing reference found on its fourth byte can still
  // cancel its first three, and every line event reaches the write stage in stream order
  logic [15:0] stage_data [1:4];
  logic [4:1]  stage_pixel;
  logic [4:1]  stage_sav;
  logic [4:1]  stage_eav;
  logic [4:1]  stage_vertical;

  logic [7:0] code;
  logic       code_protected;
  logic       trs_found;
  logic       in_line;

  assign code = data_in[15:8];

  assign code_protected = code[7]
                        && code[3] == (code[5] ^ code[4])
                        && code[2] == (code[6] ^ code[4])
                        && code[1] == (code[6] ^ code[5])
                        && code[0] == (code[6] ^ code[5] ^ code[4]);

  assign trs_found = stage_data[3][15:8] == 8'hFF
                  && stage_data[2][15:8] == 8'h00
                  && stage_data[1][15:8] == 8'h00
                  && code_protected;

  always_ff @(posedge vid_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= 1'b0;
    end else if (trs_found) begin
      in_line <= !code[4];
    end
  end

  always_ff @(posedge vid_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= 4; i++) begin
        stage_data[i] <= 16'd0;
      end
      stage_pixel    <= 4'd0;
      stage_sav      <= 4'd0;
      stage_eav      <= 4'd0;
      stage_vertical <= 4'd0;
    end else begin
      stage_data[1] <= data_in;
      stage_data[2] <= stage_data[1];
      stage_data[3] <= stage_data[2];
      stage_data[4] <= stage_data[3];

      stage_pixel[1] <= in_line && !trs_found;
      stage_pixel[2] <= stage_pixel[1] && !trs_found;
      stage_pixel[3] <= stage_pixel[2] && !trs_found;
      stage_pixel[4] <= stage_pixel[3] && !trs_found;

      stage_sav      <= {stage_sav[3:1], trs_found && !code[4]};
      stage_eav      <= {stage_eav[3:1], trs_found && code[4]};
      stage_vertical <= {stage_vertical[3:1], code[5]};
    end
  end

  // line events at the write stage
  logic       line_active;
  logic       line_vertical;
  logic       frame_first;
  logic [3:0] write_count;
  logic [3:0] write_count_next;
  logic [2:0] write_bank;

  assign frame_first = stage_sav[4] && !stage_vertical[4] && line_vertical;

  always_comb begin
    write_count_next = write_count;
    if (stage_eav[4] && line_active) begin
      write_count_next = write_count + 4'd1;
    end
  end

  always_ff @(posedge vid_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active       <= 1'b0;
      line_vertical     <= 1'b0;
      write_count       <= 4'd0;
      write_count_gray  <= 4'd0;
      write_bank        <= 3'd0;
      frame_base        <= 4'd0;
      frame_toggle      <= 1'b0;
      rx_alive          <= 1'b0;
    end else begin
      rx_alive         <= 1'b1;
      write_count      <= write_count_next;
      write_count_gray <= write_count_next ^ (write_count_next >> 1);

      if (stage_sav[4]) begin
        line_active       <= !stage_vertical[4];
        line_vertical     <= stage_vertical[4];
        write_bank        <= write_count[2:0];
      end else if (stage_eav[4]) begin
        line_active <= 1'b0;
      end

      if (frame_first) begin
        frame_base   <= write_count;
        frame_toggle <= !frame_toggle;
      end
    end
  end

  // pixel pair packing
  logic        pixel_odd;
  logic [15:0] pixel_even;
  logic [10:0] pair_count;
  logic        pixel_write;

  assign pixel_write = stage_pixel[4] && !line_vertical;

  always_ff @(posedge vid_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_odd  <= 1'b0;
      pixel_even <= 16'd0;
      pair_count <= 11'd0;
      wr_enable  <= 8'd0;
      wr_addr    <= 10'd0;
      wr_data    <= 32'd0;
    end else begin
      wr_enable <= 8'd0;

      if (stage_sav[4]) begin
        pixel_odd  <= 1'b0;
        pair_count <= 11'd0;
      end else if (pixel_write) begin
        pixel_odd <= !pixel_odd;
        if (!pixel_odd) begin
          pixel_even <= stage_data[4];
        end else if (!pair_count[10]) begin
          pair_count            <= pair_count + 11'd1;
          wr_enable[write_bank] <= 1'b1;
          wr_addr               <= pair_count[9:0];
          wr_data               <= {stage_data[4], pixel_even};
        end
      end
    end
  end

  // packet byte stream
  always_ff @(posedge vid_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_byte       <= 8'd0;
      rx_byte_valid <= 1'b0;
      rx_commit     <= 1'b0;
    end else begin
      rx_byte       <= stage_data[4][15:8];
      rx_byte_valid <= stage_pixel[4] && line_vertical;
      rx_commit     <= frame_first;
    end
  end

endmodule
