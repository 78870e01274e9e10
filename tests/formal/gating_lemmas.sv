// Words owed against the rows and words in flight, for the gating proof
module gating_lemmas (
  input logic heading0,
  input logic heading1,
  input logic [6:0] slot,
  input logic [1:0] phase,
  input logic [1:0] pending,
  input logic readback_due,
  input logic held_valid,
  input logic held_config,
  input logic config_due,
  input logic framer_between,
  input logic header0_token,
  input logic [12:0] history_row,
  input logic [12:0] stage1_row,
  input logic [12:0] stage2_row,
  input logic [12:0] stage3_row,
  input logic [12:0] stage4_row,
  input logic [12:0] partial_row,
  input logic column_valid,
  input logic column_phase_last,
  input logic column_last,
  input logic multiply_valid,
  input logic multiply_last,
  input logic round_valid,
  input logic round_last,
  input logic total_valid,
  input logic total_last,
  input logic read1_valid,
  input logic read2_valid,
  input logic result_valid,
  input logic result_readback,
  input logic [215:0] group_entry,
  input logic [215:0] group_pick,
  input logic [23:0] entry,
  input logic [23:0] entry_pick
);

  localparam int STAGES = 11;

  logic in_slots;
  logic [7:0] steps;
  logic column_zero_used;
  logic [STAGES-1:0] busy;
  logic [STAGES-1:0] closing;
  logic [5:0][12:0] rows;
  logic tail;
  logic reading;
  logic [1:0] owed;

  // Sequencer steps since heading0, and whether column 0 of the event has been used
  always_comb begin
    in_slots = !heading0 & !heading1;
    steps = heading0 ? 8'd0 : heading1 ? 8'd1 : 8'd2 + 8'd3 * 8'(slot) + 8'(phase);
    column_zero_used = in_slots & ((slot != 7'd0) | (phase != 2'd0));
  end

  // Stages in flight, from the history to the result register. A closing element is the last
  // row of its event (slot 73, phase 2), or what the projection made of it.
  always_comb begin
    rows = {partial_row, stage4_row, stage3_row, stage2_row, stage1_row, history_row};
    for (int k = 0; k < 6; k++) begin
      busy[k] = rows[k][12];
      closing[k] = rows[k][12] & rows[k][7] & rows[k][11];
    end
    busy[6] = column_valid;
    closing[6] = column_valid & column_phase_last & column_last;
    busy[7] = multiply_valid;
    closing[7] = multiply_valid & multiply_last;
    busy[8] = round_valid;
    closing[8] = round_valid & round_last;
    busy[9] = total_valid;
    closing[9] = total_valid & total_last;
    busy[10] = result_valid & !result_readback;
    closing[10] = result_valid & !result_readback;
    tail = closing != '0;
    reading = readback_due | read1_valid | read2_valid | (result_valid & result_readback);
    owed = 2'(column_zero_used) + 2'(tail) + 2'(reading);
  end

  always_comb begin
    // sequencer
    assert (!(heading0 & heading1));
    assert (in_slots | (phase == 2'd0));
    assert (phase != 2'd3);
    assert (slot <= 7'd73);

    // The closing element of the last event has passed as many stages as the sequencer has
    // made steps since, or more, and everything behind it belongs to the next event.
    for (int k = 0; k < STAGES; k++) begin
      assert (!closing[k] | (steps <= 8'(k)));
      assert (!busy[k] | column_zero_used | ((closing & ((STAGES'(2) << k) - STAGES'(1))) != '0));
    end

    // one word owed for the event in the sequencer, one for the last event until its result is
    // taken, and one for a read until its word is taken
    assert (pending == owed);
    assert (!reading | (heading0 & !tail & (busy == '0)));
    assert (!(readback_due | read1_valid | read2_valid) | !header0_token);

    // configuration words
    assert (!(held_valid & held_config) | framer_between);
    assert (!framer_between | !heading1);
    assert (!framer_between | !header0_token);
    assert (!config_due | (heading0 & (busy == '0)));
  end

  // The three rows of a slot follow each other through the row control copies with the same
  // column fields, and both table read steps read again what they already hold.
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      assert (!(rows[k][12] & rows[k][10]) | (rows[k+1][12] & rows[k+1][9] & (rows[k+1][8:0] == rows[k][8:0])));
      assert (!(rows[k][12] & rows[k][11]) | (rows[k+1][12] & rows[k+1][10] & (rows[k+1][8:0] == rows[k][8:0])));
    end
    assert (!(stage4_row[12] & !stage4_row[9]) | (group_entry == group_pick));
    assert (!(partial_row[12] & !partial_row[9]) | (entry == entry_pick));
  end

endmodule
