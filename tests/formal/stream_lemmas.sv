// Framing against the sequencer, proved beside each mutant to help the induction
module stream_lemmas (
  input logic framer_between,
  input logic framer_columns,
  input logic [6:0] column_count,
  input logic held_valid,
  input logic held_config,
  input logic heading0,
  input logic heading1,
  input logic [6:0] slot,
  input logic [1:0] phase
);

  logic in_slots;
  logic [6:0] consumed;
  logic [6:0] held;

  // columns that the sequencer has used in this event, and the one waiting in the register
  always_comb begin
    in_slots = !heading0 & !heading1;
    consumed = '0;
    if (in_slots) begin
      consumed = (slot >= 7'd72) ? 7'd72 : slot + 7'(phase != 2'd0);
    end
    held = 7'(held_valid & !held_config);
  end

  // every column taken is used or waiting, and all 72 are once the framer is between events
  always_comb begin
    if (framer_columns) begin
      assert (column_count == consumed + held);
    end
    if (framer_between & in_slots) begin
      assert (consumed + held == 7'd72);
    end
  end

endmodule
