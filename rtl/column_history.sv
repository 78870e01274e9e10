// Vertical sums and the three-column window seen by the lanes.
// Each new column loses its masked and sub-floor towers and is summed over three rows once, as it
// leaves the input register. The window keeps the vertical sums of the last three columns and the
// towers of the middle one. Columns 0 and 1 are kept and fed in again as slots 72 and 73, which
// closes the ring in phi.
module column_history
  import met_pkg::*;
(
  input  logic clk,
  input  logic run,
  input  logic reset_active,
  input  logic test_enable,
  input  logic [WORD_BITS-1:0] word,
  input  logic advance,
  input  logic [SLOT_BITS-1:0] slot,
  input  logic [1:0] phase,
  input  logic [LANES-1:0] fresh_column,
  input  logic [LANES-1:0] replay_first,
  input  logic [LANES-1:0] replay_second,
  input  logic [ROWS-1:0] row_cut,
  output logic [ROWS-1:0][VERTICAL_BITS-1:0] vertical_older,
  output logic [ROWS-1:0][VERTICAL_BITS-1:0] vertical_centre,
  output logic [ROWS-1:0][VERTICAL_BITS-1:0] vertical_newer,
  output logic [ROWS-1:0][ET_BITS-1:0] energy_centre,
  output row_control_t lane_control,
  output logic bank_load
);

  logic [ROWS-1:0][ET_BITS-1:0] arriving;
  logic [ROWS-1:0][VERTICAL_BITS-1:0] vertical;
  logic [ROWS-1:0][ET_BITS-1:0] kept_first;
  logic [ROWS-1:0][ET_BITS-1:0] kept_second;
  logic column_load;
  logic keep_first;
  logic keep_second;
  logic control_enable;
  logic control_clk;
  logic field_clk;
  logic row_valid;
  logic [PHASES-1:0] row_phase;
  logic row_first;
  logic row_last;
  logic [INDEX_BITS-1:0] row_index;
  row_control_t control_next;

  assign column_load = advance & (phase == 2'd0);
  assign keep_first = column_load & (slot == SLOT_BITS'(0));
  assign keep_second = column_load & (slot == SLOT_BITS'(1));

  // column entering the window: the new word less its cut towers, or a kept column
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      arriving[r] = word[r*ET_BITS +: ET_BITS] & {ET_BITS{fresh_column[r/PHASES] & !row_cut[r]}};
      arriving[r] = arriving[r] | (kept_first[r] & {ET_BITS{replay_first[r/PHASES]}});
      arriving[r] = arriving[r] | (kept_second[r] & {ET_BITS{replay_second[r/PHASES]}});
    end
  end

  // vertical 3-sums, zero outside rows 0 to 23
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      vertical[r] = VERTICAL_BITS'(arriving[r]);
      if (r > 0) begin
        vertical[r] = vertical[r] + VERTICAL_BITS'(arriving[r-1]);
      end
      if (r < ROWS - 1) begin
        vertical[r] = vertical[r] + VERTICAL_BITS'(arriving[r+1]);
      end
    end
  end

  // window and kept columns, one group per lane
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic window_clk;
    logic first_clk;
    logic second_clk;
    logic [PHASES-1:0][VERTICAL_BITS-1:0] newer_q;
    logic [PHASES-1:0][VERTICAL_BITS-1:0] centre_q;
    logic [PHASES-1:0][VERTICAL_BITS-1:0] older_q;
    logic [PHASES-1:0][ET_BITS-1:0] energy_newer_q;
    logic [PHASES-1:0][ET_BITS-1:0] energy_centre_q;
    logic [PHASES-1:0][ET_BITS-1:0] first_q;
    logic [PHASES-1:0][ET_BITS-1:0] second_q;

    clock_gate u_window_gate (
      .clk(clk),
      .enable(column_load),
      .test_enable(test_enable),
      .gated_clk(window_clk)
    );

    clock_gate u_first_gate (
      .clk(clk),
      .enable(keep_first),
      .test_enable(test_enable),
      .gated_clk(first_clk)
    );

    clock_gate u_second_gate (
      .clk(clk),
      .enable(keep_second),
      .test_enable(test_enable),
      .gated_clk(second_clk)
    );

    always_ff @(posedge window_clk) begin
      newer_q <= vertical[i*PHASES +: PHASES];
      centre_q <= newer_q;
      older_q <= centre_q;
      energy_newer_q <= arriving[i*PHASES +: PHASES];
      energy_centre_q <= energy_newer_q;
    end

    always_ff @(posedge first_clk) begin
      first_q <= arriving[i*PHASES +: PHASES];
    end

    always_ff @(posedge second_clk) begin
      second_q <= arriving[i*PHASES +: PHASES];
    end

    assign vertical_newer[i*PHASES +: PHASES] = newer_q;
    assign vertical_centre[i*PHASES +: PHASES] = centre_q;
    assign vertical_older[i*PHASES +: PHASES] = older_q;
    assign energy_centre[i*PHASES +: PHASES] = energy_centre_q;
    assign kept_first[i*PHASES +: PHASES] = first_q;
    assign kept_second[i*PHASES +: PHASES] = second_q;
  end

  // row control for the lanes, centre column is slot - 1 and slot 73 is column 0
  always_comb begin
    control_next.valid = advance & (slot >= SLOT_BITS'(2));
    control_next.phase = PHASES'(1) << phase;
    control_next.first = (slot == SLOT_BITS'(2));
    control_next.last = replay_second[0];
    control_next.index = slot - INDEX_BITS'(1);
    if (replay_second[0]) begin
      control_next.index = '0;
    end
  end

  assign bank_load = advance & control_next.first & (phase == 2'd0);
  assign control_enable = run | reset_active;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset_active) begin
      row_valid <= 1'b0;
      row_phase <= '0;
    end else begin
      row_valid <= control_next.valid;
      row_phase <= control_next.phase;
    end
  end

  // The column fields load with the column and stay for its three rows. They have no reset,
  // because they mean nothing while the row's valid bit is low.
  clock_gate u_field_gate (
    .clk(clk),
    .enable(column_load),
    .test_enable(test_enable),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    row_first <= control_next.first;
    row_last <= control_next.last;
    row_index <= control_next.index;
  end

  assign lane_control = '{valid: row_valid, phase: row_phase, first: row_first, last: row_last, index: row_index};

endmodule
