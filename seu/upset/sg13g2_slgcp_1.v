// Clock gate cell for the upset bench, whose enable latch is a variable that the bench can flip
`timescale 1ns/10ps
module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input GATE, SCE, CLK;

  reg latched;

  // transparent while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      latched = GATE | SCE;

  // An upset of the open latch is overwritten by its input in the same instant.
  always @(latched)
    if (!CLK)
      latched <= GATE | SCE;

  assign GCLK = CLK & latched;

endmodule
