// One lane: block sum, classification and weighted tower for three rows, one row a cycle.
// The block sum is compared by the sign of sum minus threshold, which saves the carry-propagate
// adder of the sum itself. The weight is picked in a stage of its own, and the 10x8 product is
// split by weight nibbles over the two stages after it.
module window_lane
  import met_pkg::*;
(
  input  logic clk,
  input  logic run,
  input  logic test_enable,
  input  logic row_valid,
  input  logic [PHASES-1:0] row_phase,
  input  logic stage1_valid,
  input  logic stage2_valid,
  input  logic stage3_valid,
  input  logic [PHASES-1:0][VERTICAL_BITS-1:0] vertical_older,
  input  logic [PHASES-1:0][VERTICAL_BITS-1:0] vertical_centre,
  input  logic [PHASES-1:0][VERTICAL_BITS-1:0] vertical_newer,
  input  logic [PHASES-1:0][ET_BITS-1:0] energy_centre,
  input  logic [PHASES-1:0][WEIGHT_BITS-1:0] hard_weight,
  input  logic [PHASES-1:0][WEIGHT_BITS-1:0] soft_weight,
  input  logic [THRESHOLD_BITS-1:0] threshold,
  output logic [PRODUCT_BITS-1:0] product,
  output logic [ET_BITS-1:0] hard_energy,
  output logic [ET_BITS-1:0] soft_energy
);

  localparam int MARGIN_BITS = THRESHOLD_BITS + 1;

  logic [VERTICAL_BITS-1:0] older;
  logic [VERTICAL_BITS-1:0] centre;
  logic [VERTICAL_BITS-1:0] newer;
  logic [ET_BITS-1:0] tower;
  logic [WEIGHT_BITS-1:0] hard_row;
  logic [WEIGHT_BITS-1:0] soft_row;
  logic [MARGIN_BITS-1:0] margin;

  logic stage1_hard;
  logic [ET_BITS-1:0] stage1_energy;
  logic [WEIGHT_BITS-1:0] stage1_hard_weight;
  logic [WEIGHT_BITS-1:0] stage1_soft_weight;

  logic stage2_hard;
  logic [ET_BITS-1:0] stage2_energy;
  logic [WEIGHT_BITS-1:0] stage2_weight;

  logic stage3_hard;
  logic [ET_BITS-1:0] stage3_energy;
  logic [HALF_PRODUCT_BITS-1:0] stage3_low;
  logic [HALF_PRODUCT_BITS-1:0] stage3_high;

  logic stage1_enable;
  logic stage2_enable;
  logic stage3_enable;
  logic stage4_enable;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;

  // row select
  always_comb begin
    older = '0;
    centre = '0;
    newer = '0;
    tower = '0;
    hard_row = '0;
    soft_row = '0;
    for (int k = 0; k < PHASES; k++) begin
      if (row_phase[k]) begin
        older = older | vertical_older[k];
        centre = centre | vertical_centre[k];
        newer = newer | vertical_newer[k];
        tower = tower | energy_centre[k];
        hard_row = hard_row | hard_weight[k];
        soft_row = soft_row | soft_weight[k];
      end
    end
  end

  // block sum minus threshold, hard when not negative
  assign margin = MARGIN_BITS'(older) + MARGIN_BITS'(centre) + MARGIN_BITS'(newer) + {1'b1, ~threshold} + MARGIN_BITS'(1);

  // stage 1: classification
  assign stage1_enable = row_valid & run;

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(stage1_enable),
    .test_enable(test_enable),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_hard <= !margin[MARGIN_BITS-1];
    stage1_energy <= tower;
    stage1_hard_weight <= hard_row;
    stage1_soft_weight <= soft_row;
  end

  // stage 2: weight
  assign stage2_enable = stage1_valid & run;

  clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage2_enable),
    .test_enable(test_enable),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_hard <= stage1_hard;
    stage2_energy <= stage1_energy;
    stage2_weight <= stage1_hard ? stage1_hard_weight : stage1_soft_weight;
  end

  // stage 3: nibble products
  assign stage3_enable = stage2_valid & run;

  clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage3_enable),
    .test_enable(test_enable),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_hard <= stage2_hard;
    stage3_energy <= stage2_energy;
    stage3_low <= HALF_PRODUCT_BITS'(stage2_energy) * HALF_PRODUCT_BITS'(stage2_weight[3:0]);
    stage3_high <= HALF_PRODUCT_BITS'(stage2_energy) * HALF_PRODUCT_BITS'(stage2_weight[7:4]);
  end

  // stage 4: weighted tower and the plain ET split
  assign stage4_enable = stage3_valid & run;

  clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage4_enable),
    .test_enable(test_enable),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    hard_energy <= stage3_hard ? stage3_energy : '0;
    soft_energy <= stage3_hard ? '0 : stage3_energy;
    product <= PRODUCT_BITS'(stage3_low) + {stage3_high, 4'd0};
  end

endmodule
