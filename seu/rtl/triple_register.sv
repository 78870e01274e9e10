// Register kept in three copies and read through a vote.
// Each copy has a clock gate of its own, which also opens while the copies differ, so an upset
// copy or a copy whose gate missed an edge loads the vote in the next cycle. Outside a load the
// copies take the vote on D, so a gate opened by an upset latch changes nothing. A flip request
// loads one copy with its own inverse, for injection in the system and in the testbench.
// With CHANGES_ONLY a load that leaves the value as it was opens no gate. A gate opened by an
// upset latch in mid-cycle may then take a next value that is still settling, and that copy is
// outvoted and repaired at the next edge. Only resettable groups use it, because before their
// first load the compare would keep a four-state simulation unknown.
module triple_register #(
  parameter int WIDTH = 1,
  parameter bit GATED = 1'b1,
  parameter bit CHANGES_ONLY = 1'b0,
  parameter bit RESETTABLE = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  // verilator lint_off UNUSEDSIGNAL
  // only the gated copies have a clock gate to open in scan
  input  logic test_enable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic reset,
  input  logic enable,
  input  logic [WIDTH-1:0] d,
  input  logic [2:0] flip,
  output logic [WIDTH-1:0] q,
  output logic differ
);

  logic [2:0][WIDTH-1:0] copies;

  majority_vote #(
    .WIDTH(WIDTH)
  ) u_vote (
    .copies(copies),
    .vote(q),
    .differ(differ)
  );

  for (genvar k = 0; k < 3; k++) begin : g_replica
    logic [WIDTH-1:0] bits;
    logic [WIDTH-1:0] next_bits;

    always_comb begin
      next_bits = d;
      if (GATED && !enable) begin
        next_bits = q;
      end
      if (flip[k]) begin
        next_bits = ~bits;
      end
      if (RESETTABLE && reset) begin
        next_bits = RESET_VALUE;
      end
    end

    if (GATED) begin : g_gated
      logic load;
      logic copy_clk;

      if (CHANGES_ONLY) begin : g_changes
        assign load = (enable & (d != q)) | differ | flip[k] | (RESETTABLE & reset);
      end else begin : g_every
        assign load = enable | differ | flip[k] | (RESETTABLE & reset);
      end

      clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(test_enable),
        .gated_clk(copy_clk)
      );

      always_ff @(posedge copy_clk) begin
        bits <= next_bits;
      end
    end else begin : g_free
      always_ff @(posedge clk) begin
        bits <= next_bits;
      end
    end

    assign copies[k] = bits;
  end

endmodule
