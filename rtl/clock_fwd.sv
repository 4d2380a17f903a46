module clock_fwd (
  input  logic clk,
  output logic clk_out
);

  sg13g2_buf_4 u_drive (
    .A(clk),
    .X(clk_out)
  );

endmodule
