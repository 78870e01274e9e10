// Reset register and the stall's fan-out towards the clock gate enables
module freeze_control (
  input  logic clk,
  input  logic rst_n,
  input  logic result_stall,
  output logic run,
  output logic reset_active,
  output logic port_reset
);

  // reset register, never frozen
  always_ff @(posedge clk) begin
    reset_active <= !rst_n;
  end

  // Copy of the reset register for tower_ready and result_valid only, which keeps the reset's
  // large fan-out off the two handshake outputs.
  always_ff @(posedge clk) begin
    port_reset <= !rst_n;
  end

  // every gated group ANDs its own request with run
  assign run = !result_stall;

endmodule
