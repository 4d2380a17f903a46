`timescale 1ns/1ps

module cell_check;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;

  always #5 clk = !clk;

  // clock tree
  wire clk_root;
  wire clk_leaf;

  sg13g2_buf_1 u_root (.A(clk), .X(clk_root));
  sg13g2_buf_1 u_leaf (.A(clk_root), .X(clk_leaf));

  // reset synchronizer with its bypass
  wire stage1;
  wire stage2;
  wire sync_rst_n;
  wire cell_rst_n;
  wire reset_open;

  sg13g2_sdfrbpq_1 u_stage1 (.Q(stage1), .CLK(clk_leaf), .D(1'b1), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0));
  sg13g2_sdfrbpq_1 u_stage2 (.Q(stage2), .CLK(clk_leaf), .D(stage1), .RESET_B(rst_n), .SCD(1'b0), .SCE(1'b0));
  sg13g2_mux2_2 u_bypass (.A0(stage2), .A1(rst_n), .S(1'b0), .X(sync_rst_n));
  sg13g2_buf_2 u_reset_buffer (.A(sync_rst_n), .X(cell_rst_n));
  sg13g2_inv_1 u_reset_open (.A(cell_rst_n), .Y(reset_open));

  // shift register of plain flops
  wire [3:0] shift;
  wire shift_in;

  sg13g2_inv_1 u_shift_in (.A(shift[0]), .Y(shift_in));
  sg13g2_dfrbpq_1 u_shift0 (.Q(shift[0]), .CLK(clk_leaf), .D(shift_in), .RESET_B(cell_rst_n));
  sg13g2_dfrbpq_1 u_shift1 (.Q(shift[1]), .CLK(clk_leaf), .D(shift[0]), .RESET_B(cell_rst_n));
  sg13g2_dfrbpq_1 u_shift2 (.Q(shift[2]), .CLK(clk_leaf), .D(shift[1]), .RESET_B(cell_rst_n));
  sg13g2_dfrbpq_1 u_shift3 (.Q(shift[3]), .CLK(clk_leaf), .D(shift[2]), .RESET_B(cell_rst_n));

  // gate open in reset only, loading a value other than the reset value
  wire held_clk;
  wire held_leaf;
  wire held;

  sg13g2_slgcp_1 u_held_gate (.CLK(clk_root), .GATE(reset_open), .SCE(1'b0), .GCLK(held_clk));
  sg13g2_buf_1 u_held_delay (.A(held_clk), .X(held_leaf));
  sg13g2_sdfrbpq_1 u_held (.Q(held), .CLK(held_leaf), .D(1'b1), .RESET_B(cell_rst_n), .SCD(1'b0), .SCE(1'b0));

  // gate open every cycle, loading a flop of the free clock
  wire load_clk;
  wire load_leaf;
  wire loaded;

  sg13g2_slgcp_1 u_load_gate (.CLK(clk_root), .GATE(1'b1), .SCE(1'b0), .GCLK(load_clk));
  sg13g2_buf_1 u_load_delay (.A(load_clk), .X(load_leaf));
  sg13g2_sdfrbpq_1 u_loaded (.Q(loaded), .CLK(load_leaf), .D(shift[0]), .RESET_B(cell_rst_n), .SCD(1'b0), .SCE(1'b0));

  // compare every edge with the values before it
  logic [3:0] shift_before;
  logic released = 1'b0;

  always @(negedge clk) begin
    shift_before = shift;
    released = cell_rst_n;
  end

  always @(posedge clk) begin
    #1;
    if (released && shift[3:1] !== shift_before[2:0]) begin
      $error("shift register %b after %b", shift, shift_before);
      errors++;
    end
    if (released && loaded !== shift_before[0]) begin
      $error("gated flop took %b, the free flop held %b before the edge", loaded, shift_before[0]);
      errors++;
    end
    if (cell_rst_n && held !== 1'b0) begin
      $error("gated flop left its reset value on the edge that released the reset");
      errors++;
    end
  end

  initial begin
    #41 rst_n = 1'b1;
    repeat (12) @(posedge clk);
    #2;
    if (errors == 0)
      $display("CELL CHECK PASS");
    else
      $display("CELL CHECK FAIL, %0d errors", errors);
    $finish;
  end

endmodule
