// These cells stand in for the kit's flip-flops, latches and clock gates, whose UDPs the simulator
// compiles into blocking assignments in an order of its own. With those, a register clocked on the
// edge that releases its reset can load its D input instead of keeping the reset value.

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output reg Q;
  input CLK, D, RESET_B;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output reg Q;
  input CLK, D, RESET_B;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output reg Q;
  output Q_N;
  input CLK, D, RESET_B;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;

  assign Q_N = !Q;
endmodule

module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output reg Q;
  output Q_N;
  input CLK, D, RESET_B;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;

  assign Q_N = !Q;
endmodule

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  output Q_N;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;

  assign Q_N = !Q;
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output reg Q;
  output Q_N;
  input CLK, D, RESET_B, SCD, SCE;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;

  assign Q_N = !Q;
endmodule

// set wins over reset, as in the kit's table
module sg13g2_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output reg Q;
  output Q_N;
  input CLK, D, RESET_B, SCD, SCE, SET_B;

  always @(posedge CLK or negedge RESET_B or negedge SET_B)
    if (!SET_B) Q <= 1'b1;
    else if (!RESET_B) Q <= 1'b0;
    else Q <= SCE ? SCD : D;

  assign Q_N = !Q;
endmodule

module sg13g2_dlhq_1 (Q, D, GATE);
  output reg Q;
  input D, GATE;

  always @(D or GATE)
    if (GATE) Q <= D;
endmodule

module sg13g2_dlhrq_1 (Q, D, GATE, RESET_B);
  output reg Q;
  input D, GATE, RESET_B;

  always @(D or GATE or RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (GATE) Q <= D;
endmodule

module sg13g2_dlhr_1 (Q, Q_N, D, GATE, RESET_B);
  output reg Q;
  output Q_N;
  input D, GATE, RESET_B;

  always @(D or GATE or RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (GATE) Q <= D;

  assign Q_N = !Q;
endmodule

module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output reg Q;
  input D, GATE_N, RESET_B;

  always @(D or GATE_N or RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (!GATE_N) Q <= D;
endmodule

module sg13g2_dllr_1 (Q, Q_N, D, GATE_N, RESET_B);
  output reg Q;
  output Q_N;
  input D, GATE_N, RESET_B;

  always @(D or GATE_N or RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else if (!GATE_N) Q <= D;

  assign Q_N = !Q;
endmodule

module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input CLK, GATE;
  reg enable;

  always @(CLK or GATE)
    if (!CLK) enable <= GATE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
