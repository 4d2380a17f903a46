module mbist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        compare_enable,
  input  logic        expected,
  input  logic [31:0] rd_data,
  output logic        fail
);

  logic        compare_macro;
  logic        compare_capture;
  logic        expected_macro;
  logic        expected_capture;
  logic [31:0] rd_data_q;
  logic        mismatch;

  // match the macro read and the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_macro    <= 1'b0;
      compare_capture  <= 1'b0;
      expected_macro   <= 1'b0;
      expected_capture <= 1'b0;
    end else begin
      compare_macro    <= compare_enable;
      compare_capture  <= compare_macro;
      expected_macro   <= expected;
      expected_capture <= expected_macro;
    end
  end

  // the macro output is registered before the compare because its clock-to-output leaves no room for the reduction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_q <= '0;
    end else begin
      rd_data_q <= rd_data;
    end
  end

  assign mismatch = expected_capture ? !(&rd_data_q) : (|rd_data_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (compare_capture && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
