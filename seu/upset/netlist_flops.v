// Flop cells of the IHP kit for the gate-level upset sample, each holding its bit in a variable that the bench can flip
`timescale 1ns/10ps

module sg13g2_dfrbpq_1 (Q, D, RESET_B, CLK);
  output Q;
  input D, RESET_B, CLK;

  reg state;

  // Start at 0, because from X the reset copies and the copy flip pulse hold each other unknown.
  initial
    state = 1'b0;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;

  assign Q = state;

endmodule

module sg13g2_dfrbpq_2 (Q, D, RESET_B, CLK);
  output Q;
  input D, RESET_B, CLK;

  reg state;

  // Start at 0, because from X the reset copies and the copy flip pulse hold each other unknown.
  initial
    state = 1'b0;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= D;

  assign Q = state;

endmodule

module sg13g2_sdfrbpq_1 (Q, D, SCD, SCE, RESET_B, CLK);
  output Q;
  input D, SCD, SCE, RESET_B, CLK;

  reg state;

  // Start at 0, because from X the reset copies and the copy flip pulse hold each other unknown.
  initial
    state = 1'b0;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;

  assign Q = state;

endmodule

module sg13g2_sdfrbpq_2 (Q, D, SCD, SCE, RESET_B, CLK);
  output Q;
  input D, SCD, SCE, RESET_B, CLK;

  reg state;

  // Start at 0, because from X the reset copies and the copy flip pulse hold each other unknown.
  initial
    state = 1'b0;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      state <= 1'b0;
    else
      state <= SCE ? SCD : D;

  assign Q = state;

endmodule
