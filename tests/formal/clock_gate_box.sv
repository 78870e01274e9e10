// Clock gate as an empty box for the proofs, which turn its registers into enabled ones
(* blackbox *)
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
