// Column sums over the eight lanes and the three phases of a column.
// The row control runs beside the lanes and clocks their stages. Four-lane partial sums are
// registered first, then added into the column accumulators, which restart on phase 0 and hold
// the whole column W, hard ET and soft ET after phase 2.
module column_reduce
  import met_pkg::*;
(
  input  logic clk,
  input  logic run,
  input  logic reset_active,
  input  logic test_enable,
  input  row_control_t lane_control,
  input  logic [LANES-1:0][PRODUCT_BITS-1:0] product,
  input  logic [LANES-1:0][ET_BITS-1:0] hard_energy,
  input  logic [LANES-1:0][ET_BITS-1:0] soft_energy,
  output logic stage1_valid,
  output logic stage2_valid,
  output logic stage3_valid,
  output logic stage4_valid,
  output logic stage4_column_start,
  output logic [2:0] stage4_member,
  output logic partial_valid,
  output logic partial_column_start,
  output logic [INDEX_BITS-4:0] partial_group,
  output logic column_done,
  output logic column_first,
  output logic column_last,
  output logic [WEIGHTED_BITS-1:0] column_weighted,
  output logic [PLAIN_BITS-1:0] column_hard,
  output logic [PLAIN_BITS-1:0] column_soft
);

  localparam int HALF = LANES / 2;
  localparam int COPIES = 5;
  localparam int PARTIAL_WEIGHTED_BITS = PRODUCT_BITS + 2;
  localparam int PARTIAL_PLAIN_BITS = ET_BITS + 2;

  logic [1:0][PARTIAL_WEIGHTED_BITS-1:0] weighted_sum;
  logic [1:0][PARTIAL_PLAIN_BITS-1:0] hard_sum;
  logic [1:0][PARTIAL_PLAIN_BITS-1:0] soft_sum;
  logic [1:0][PARTIAL_WEIGHTED_BITS-1:0] partial_weighted;
  logic [1:0][PARTIAL_PLAIN_BITS-1:0] partial_hard;
  logic [1:0][PARTIAL_PLAIN_BITS-1:0] partial_soft;
  logic [WEIGHTED_BITS-1:0] weighted_fresh;
  logic [PLAIN_BITS-1:0] hard_fresh;
  logic [PLAIN_BITS-1:0] soft_fresh;
  logic [WEIGHTED_BITS-1:0] weighted_more;
  logic [PLAIN_BITS-1:0] hard_more;
  logic [PLAIN_BITS-1:0] soft_more;

  row_control_t [COPIES:0] row_control;
  row_control_t partial_control;
  logic column_valid;
  logic column_phase_last;
  logic column_first_q;
  logic column_last_q;
  logic control_enable;
  logic partial_enable;
  logic column_enable;
  logic control_clk;
  logic partial_clk;
  logic column_clk;

  // row control pipeline
  assign control_enable = run | reset_active;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  assign row_control[0] = lane_control;

  // One copy for each lane stage and one for the partial sums. Valid and phase move on the common
  // gate, and the column fields load with the first row of a column on a gate of their own.
  for (genvar k = 1; k <= COPIES; k++) begin : g_copy
    logic valid_q;
    logic [PHASES-1:0] phase_q;
    logic first_q;
    logic last_q;
    logic [INDEX_BITS-1:0] index_q;
    logic field_enable;
    logic field_clk;

    always_ff @(posedge control_clk) begin
      if (reset_active) begin
        valid_q <= 1'b0;
        phase_q <= '0;
      end else begin
        valid_q <= row_control[k-1].valid;
        phase_q <= row_control[k-1].phase;
      end
    end

    assign field_enable = row_control[k-1].valid & row_control[k-1].phase[0] & run;

    clock_gate u_field_gate (
      .clk(clk),
      .enable(field_enable),
      .test_enable(test_enable),
      .gated_clk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      first_q <= row_control[k-1].first;
      last_q <= row_control[k-1].last;
      index_q <= row_control[k-1].index;
    end

    assign row_control[k] = '{valid: valid_q, phase: phase_q, first: first_q, last: last_q, index: index_q};
  end

  assign partial_control = row_control[COPIES];

  // column flags
  always_ff @(posedge control_clk) begin
    if (reset_active) begin
      column_valid <= 1'b0;
      column_phase_last <= 1'b0;
      column_first_q <= 1'b0;
      column_last_q <= 1'b0;
    end else begin
      column_valid <= partial_control.valid;
      column_phase_last <= partial_control.phase[PHASES-1];
      column_first_q <= partial_control.first;
      column_last_q <= partial_control.last;
    end
  end

  assign stage1_valid = row_control[1].valid;
  assign stage2_valid = row_control[2].valid;
  assign stage3_valid = row_control[3].valid;
  assign stage4_valid = row_control[4].valid;
  assign stage4_column_start = row_control[4].valid & row_control[4].phase[0];
  assign stage4_member = row_control[4].index[2:0];
  assign partial_valid = partial_control.valid;
  assign partial_column_start = partial_control.valid & partial_control.phase[0];
  assign partial_group = partial_control.index[INDEX_BITS-1:3];
  assign column_done = column_valid & column_phase_last;
  assign column_first = column_first_q;
  assign column_last = column_last_q;

  // four-lane sums
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      weighted_sum[h] = '0;
      hard_sum[h] = '0;
      soft_sum[h] = '0;
      for (int i = h * HALF; i < (h + 1) * HALF; i++) begin
        weighted_sum[h] = weighted_sum[h] + PARTIAL_WEIGHTED_BITS'(product[i]);
        hard_sum[h] = hard_sum[h] + PARTIAL_PLAIN_BITS'(hard_energy[i]);
        soft_sum[h] = soft_sum[h] + PARTIAL_PLAIN_BITS'(soft_energy[i]);
      end
    end
  end

  assign partial_enable = stage4_valid & run;

  clock_gate u_partial_gate (
    .clk(clk),
    .enable(partial_enable),
    .test_enable(test_enable),
    .gated_clk(partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_weighted <= weighted_sum;
    partial_hard <= hard_sum;
    partial_soft <= soft_sum;
  end

  // Column accumulators, restarted on phase 0. The restart picks between two sums rather than
  // clearing the feedback, which keeps the select off the adders' inputs.
  assign weighted_fresh = WEIGHTED_BITS'(partial_weighted[0]) + WEIGHTED_BITS'(partial_weighted[1]);
  assign hard_fresh = PLAIN_BITS'(partial_hard[0]) + PLAIN_BITS'(partial_hard[1]);
  assign soft_fresh = PLAIN_BITS'(partial_soft[0]) + PLAIN_BITS'(partial_soft[1]);
  assign weighted_more = column_weighted + WEIGHTED_BITS'(partial_weighted[0]) + WEIGHTED_BITS'(partial_weighted[1]);
  assign hard_more = column_hard + PLAIN_BITS'(partial_hard[0]) + PLAIN_BITS'(partial_hard[1]);
  assign soft_more = column_soft + PLAIN_BITS'(partial_soft[0]) + PLAIN_BITS'(partial_soft[1]);

  assign column_enable = partial_control.valid & run;

  clock_gate u_column_gate (
    .clk(clk),
    .enable(column_enable),
    .test_enable(test_enable),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_weighted <= partial_control.phase[0] ? weighted_fresh : weighted_more;
    column_hard <= partial_control.phase[0] ? hard_fresh : hard_more;
    column_soft <= partial_control.phase[0] ? soft_fresh : soft_more;
  end

endmodule
