// Projection of the column sums onto x and y, event accumulators and the result fields.
// Each W is multiplied by the cosine and sine in three slices of four table bits, which the next
// stage adds. Rounding to nearest with ties away from zero adds 2^15 - 1, plus one for a table
// value that is not negative, so below bit 16 it only decides a carry into the kept bits, and
// that carry is found from the low 16 bits and added by the accumulator (a zero W rounds to zero
// either way). The accumulators restart on the event's first column, when the tag is also taken
// from the next header bank, and the negation and saturation are left to the result register.
module projection
  import met_pkg::*;
(
  input  logic clk,
  input  logic run,
  input  logic reset_active,
  input  logic test_enable,
  input  logic column_done,
  input  logic column_first,
  input  logic column_last,
  input  logic [WEIGHTED_BITS-1:0] column_weighted,
  input  logic [PLAIN_BITS-1:0] column_hard,
  input  logic [PLAIN_BITS-1:0] column_soft,
  input  logic [ENTRY_BITS-1:0] entry,
  input  logic [TAG_BITS-1:0] tag,
  output logic event_valid,
  output logic [RESULT_BITS-1:0] event_word
);

  localparam int AXES = 2;
  localparam int SLICES = 3;
  localparam int SLICE_TRIG_BITS = TRIG_BITS / SLICES;
  localparam int SLICE_BITS = WEIGHTED_BITS + SLICE_TRIG_BITS + 1;
  localparam int FULL_BITS = WEIGHTED_BITS + TRIG_BITS + 1;
  localparam int CUT = 16;
  localparam int ROUNDED_BITS = FULL_BITS - CUT;
  localparam int ACCUMULATOR_BITS = 25;
  localparam int PLAIN_TOTAL_BITS = 21;
  localparam int SIGNED_MAX = (1 << (FIELD_BITS - 1)) - 1;
  localparam int SIGNED_MIN = -(1 << (FIELD_BITS - 1));
  localparam int UNSIGNED_MAX = (1 << FIELD_BITS) - 1;

  logic [AXES-1:0][TRIG_BITS-1:0] trig;

  logic multiply_valid;
  logic multiply_first;
  logic multiply_last;
  logic [AXES-1:0][SLICES-1:0][SLICE_BITS-1:0] slice;
  logic [AXES-1:0] negative;
  logic [PLAIN_BITS-1:0] multiply_hard;
  logic [PLAIN_BITS-1:0] multiply_soft;

  logic [AXES-1:0][FULL_BITS-1:0] full;
  logic [AXES-1:0] carry_up;

  logic round_valid;
  logic round_first;
  logic round_last;
  logic [AXES-1:0][ROUNDED_BITS-1:0] kept;
  logic [AXES-1:0] round_up;
  logic [PLAIN_BITS-1:0] round_hard;
  logic [PLAIN_BITS-1:0] round_soft;

  logic [AXES-1:0][ACCUMULATOR_BITS-1:0] rounded;
  logic total_valid;
  logic total_last;
  logic [AXES-1:0][ACCUMULATOR_BITS-1:0] total;
  logic [PLAIN_TOTAL_BITS-1:0] hard_total;
  logic [PLAIN_TOTAL_BITS-1:0] soft_total;
  logic [TAG_BITS-1:0] event_tag;

  logic signed [ACCUMULATOR_BITS-1:0] x_missing;
  logic signed [ACCUMULATOR_BITS-1:0] y_missing;
  logic [FIELD_BITS-1:0] met_x;
  logic [FIELD_BITS-1:0] met_y;
  logic [FIELD_BITS-1:0] hard_et;
  logic [FIELD_BITS-1:0] soft_et;

  logic multiply_enable;
  logic round_enable;
  logic total_enable;
  logic tag_enable;
  logic control_enable;
  logic multiply_clk;
  logic round_clk;
  logic total_clk;
  logic tag_clk;
  logic control_clk;

  assign trig[0] = entry[TRIG_BITS-1:0];
  assign trig[1] = entry[ENTRY_BITS-1:TRIG_BITS];

  // valid, first and last of each stage
  assign control_enable = run | reset_active;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset_active) begin
      multiply_valid <= 1'b0;
      multiply_first <= 1'b0;
      multiply_last <= 1'b0;
      round_valid <= 1'b0;
      round_first <= 1'b0;
      round_last <= 1'b0;
      total_valid <= 1'b0;
      total_last <= 1'b0;
    end else begin
      multiply_valid <= column_done;
      multiply_first <= column_first;
      multiply_last <= column_last;
      round_valid <= multiply_valid;
      round_first <= multiply_first;
      round_last <= multiply_last;
      total_valid <= round_valid;
      total_last <= round_valid & round_last;
    end
  end

  // slice products, taken when the column is complete; the top slice carries the sign
  assign multiply_enable = column_done & run;

  clock_gate u_multiply_gate (
    .clk(clk),
    .enable(multiply_enable),
    .test_enable(test_enable),
    .gated_clk(multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    for (int a = 0; a < AXES; a++) begin
      for (int k = 0; k < SLICES - 1; k++) begin
        slice[a][k] <= SLICE_BITS'(column_weighted) * SLICE_BITS'(trig[a][k*SLICE_TRIG_BITS +: SLICE_TRIG_BITS]);
      end
      slice[a][SLICES-1] <= SLICE_BITS'($signed({1'b0, column_weighted}) * $signed(trig[a][TRIG_BITS-1 -: SLICE_TRIG_BITS]));
      negative[a] <= trig[a][TRIG_BITS-1];
    end
    multiply_hard <= column_hard;
    multiply_soft <= column_soft;
  end

  // full products, their bits from 16 up and the rounding carry
  always_comb begin
    for (int a = 0; a < AXES; a++) begin
      full[a] = FULL_BITS'(slice[a][0]);
      full[a] = full[a] + (FULL_BITS'(slice[a][1]) << SLICE_TRIG_BITS);
      full[a] = full[a] + (FULL_BITS'($signed(slice[a][SLICES-1])) << (2 * SLICE_TRIG_BITS));
      carry_up[a] = full[a][CUT-1] & (!negative[a] | (full[a][CUT-2:0] != '0));
    end
  end

  assign round_enable = multiply_valid & run;

  clock_gate u_round_gate (
    .clk(clk),
    .enable(round_enable),
    .test_enable(test_enable),
    .gated_clk(round_clk)
  );

  always_ff @(posedge round_clk) begin
    for (int a = 0; a < AXES; a++) begin
      kept[a] <= full[a][FULL_BITS-1:CUT];
    end
    round_up <= carry_up;
    round_hard <= multiply_hard;
    round_soft <= multiply_soft;
  end

  // event accumulators, restarted on the first column by a select after the adders
  always_comb begin
    for (int a = 0; a < AXES; a++) begin
      rounded[a] = ACCUMULATOR_BITS'($signed(kept[a])) + ACCUMULATOR_BITS'(round_up[a]);
    end
  end

  assign total_enable = round_valid & run;

  clock_gate u_total_gate (
    .clk(clk),
    .enable(total_enable),
    .test_enable(test_enable),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    for (int a = 0; a < AXES; a++) begin
      total[a] <= round_first ? rounded[a] : total[a] + ACCUMULATOR_BITS'($signed(kept[a])) + ACCUMULATOR_BITS'(round_up[a]);
    end
    hard_total <= round_first ? PLAIN_TOTAL_BITS'(round_hard) : hard_total + PLAIN_TOTAL_BITS'(round_hard);
    soft_total <= round_first ? PLAIN_TOTAL_BITS'(round_soft) : soft_total + PLAIN_TOTAL_BITS'(round_soft);
  end

  // tag of the event, from the next bank while it still holds this event's header
  assign tag_enable = round_valid & round_first & run;

  clock_gate u_tag_gate (
    .clk(clk),
    .enable(tag_enable),
    .test_enable(test_enable),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    event_tag <= tag;
  end

  // negation and saturation
  assign x_missing = -$signed(total[0]);
  assign y_missing = -$signed(total[1]);

  always_comb begin
    met_x = x_missing[FIELD_BITS-1:0];
    if (x_missing > ACCUMULATOR_BITS'(SIGNED_MAX)) begin
      met_x = FIELD_BITS'(SIGNED_MAX);
    end
    if (x_missing < ACCUMULATOR_BITS'(SIGNED_MIN)) begin
      met_x = FIELD_BITS'(SIGNED_MIN);
    end
    met_y = y_missing[FIELD_BITS-1:0];
    if (y_missing > ACCUMULATOR_BITS'(SIGNED_MAX)) begin
      met_y = FIELD_BITS'(SIGNED_MAX);
    end
    if (y_missing < ACCUMULATOR_BITS'(SIGNED_MIN)) begin
      met_y = FIELD_BITS'(SIGNED_MIN);
    end
    hard_et = hard_total[FIELD_BITS-1:0];
    if (hard_total > PLAIN_TOTAL_BITS'(UNSIGNED_MAX)) begin
      hard_et = FIELD_BITS'(UNSIGNED_MAX);
    end
    soft_et = soft_total[FIELD_BITS-1:0];
    if (soft_total > PLAIN_TOTAL_BITS'(UNSIGNED_MAX)) begin
      soft_et = FIELD_BITS'(UNSIGNED_MAX);
    end
  end

  assign event_valid = total_valid & total_last;
  assign event_word = {event_tag, soft_et, hard_et, met_y, met_x};

endmodule
