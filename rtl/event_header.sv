// Header banks: the next event's weights, threshold and tag, and the active copies in each lane.
// The next bank loads from H0 and H1 as they leave the input register, and the lanes copy it in
// the cycle before the first block sum of that event reaches them. The threshold is limited to
// 16383 on its way in, so that the 14-bit copies compare exactly.
module event_header
  import met_pkg::*;
(
  input  logic clk,
  input  logic test_enable,
  input  logic [HEADER_BITS-1:0] word,
  input  logic header0_load,
  input  logic header1_load,
  input  logic bank_load,
  output logic [ROWS-1:0][WEIGHT_BITS-1:0] hard_weight,
  output logic [ROWS-1:0][WEIGHT_BITS-1:0] soft_weight,
  output logic [LANES-1:0][THRESHOLD_BITS-1:0] threshold,
  output logic [TAG_BITS-1:0] tag
);

  logic [THRESHOLD_BITS-1:0] next_threshold;
  logic [15:0] threshold_field;
  logic [THRESHOLD_BITS-1:0] threshold_limited;
  logic common_clk;

  // threshold limited to 14 bits
  assign threshold_field = word[THRESHOLD_LSB +: 16];
  assign threshold_limited = (threshold_field[15:14] != 2'd0) ? '1 : threshold_field[THRESHOLD_BITS-1:0];

  // next bank, threshold and tag
  clock_gate u_common_gate (
    .clk(clk),
    .enable(header0_load),
    .test_enable(test_enable),
    .gated_clk(common_clk)
  );

  always_ff @(posedge common_clk) begin
    next_threshold <= threshold_limited;
    tag <= word[TAG_LSB +: TAG_BITS];
  end

  // next bank weights and active bank, one group per lane
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic hard_clk;
    logic soft_clk;
    logic active_clk;
    logic [PHASES-1:0][WEIGHT_BITS-1:0] next_hard_q;
    logic [PHASES-1:0][WEIGHT_BITS-1:0] next_soft_q;
    logic [PHASES-1:0][WEIGHT_BITS-1:0] hard_q;
    logic [PHASES-1:0][WEIGHT_BITS-1:0] soft_q;
    logic [THRESHOLD_BITS-1:0] threshold_q;

    clock_gate u_hard_gate (
      .clk(clk),
      .enable(header0_load),
      .test_enable(test_enable),
      .gated_clk(hard_clk)
    );

    clock_gate u_soft_gate (
      .clk(clk),
      .enable(header1_load),
      .test_enable(test_enable),
      .gated_clk(soft_clk)
    );

    clock_gate u_active_gate (
      .clk(clk),
      .enable(bank_load),
      .test_enable(test_enable),
      .gated_clk(active_clk)
    );

    always_ff @(posedge hard_clk) begin
      next_hard_q <= word[i*PHASES*WEIGHT_BITS +: PHASES*WEIGHT_BITS];
    end

    always_ff @(posedge soft_clk) begin
      next_soft_q <= word[i*PHASES*WEIGHT_BITS +: PHASES*WEIGHT_BITS];
    end

    always_ff @(posedge active_clk) begin
      hard_q <= next_hard_q;
      soft_q <= next_soft_q;
      threshold_q <= next_threshold;
    end

    assign hard_weight[i*PHASES +: PHASES] = hard_q;
    assign soft_weight[i*PHASES +: PHASES] = soft_q;
    assign threshold[i] = threshold_q;
  end

endmodule
