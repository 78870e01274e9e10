// Missing transverse energy of one calorimeter event by the jets-without-jets method.
// Towers arrive one phi column a word and pass through the column history into eight window
// lanes, three rows each, one row a cycle. The lanes classify and weight every tower, the
// column sums are projected onto x and y with the table, and one result word per event leaves
// on the result stream. A stall freezes every pipeline register through the clock gates.
module bruchsal_met
  import met_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic tower_valid,
  input  logic tower_start,
  input  logic tower_config,
  input  logic [WORD_BITS-1:0] tower_data,
  output logic tower_ready,
  output logic result_valid,
  output logic result_readback,
  output logic [RESULT_BITS-1:0] result_data,
  input  logic result_stall,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // scan chains are stitched after placement
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  logic run;
  logic reset_active;
  logic port_reset;

  logic [WORD_BITS-1:0] word;
  logic [CONFIG_BITS-1:0] config_word;
  logic header0_load;
  logic header1_load;
  logic config_write;
  logic config_read;
  logic advance;
  logic [SLOT_BITS-1:0] slot;
  logic [1:0] phase;
  logic [LANES-1:0] fresh_column;
  logic [LANES-1:0] replay_first;
  logic [LANES-1:0] replay_second;

  logic [ROWS-1:0] row_mask;
  logic [ET_BITS-1:0] tower_floor;
  logic [ROWS-1:0] row_cut;
  logic [ROWS-1:0][VERTICAL_BITS-1:0] vertical_older;
  logic [ROWS-1:0][VERTICAL_BITS-1:0] vertical_centre;
  logic [ROWS-1:0][VERTICAL_BITS-1:0] vertical_newer;
  logic [ROWS-1:0][ET_BITS-1:0] energy_centre;
  row_control_t lane_control;
  logic bank_load;

  logic [ROWS-1:0][WEIGHT_BITS-1:0] hard_weight;
  logic [ROWS-1:0][WEIGHT_BITS-1:0] soft_weight;
  logic [LANES-1:0][THRESHOLD_BITS-1:0] threshold;
  logic [TAG_BITS-1:0] tag;

  logic [LANES-1:0][PRODUCT_BITS-1:0] product;
  logic [LANES-1:0][ET_BITS-1:0] hard_energy;
  logic [LANES-1:0][ET_BITS-1:0] soft_energy;

  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic stage4_column_start;
  logic [2:0] stage4_member;
  logic partial_valid;
  logic partial_column_start;
  logic [INDEX_BITS-4:0] partial_group;
  logic column_done;
  logic column_first;
  logic column_last;
  logic [WEIGHTED_BITS-1:0] column_weighted;
  logic [PLAIN_BITS-1:0] column_hard;
  logic [PLAIN_BITS-1:0] column_soft;

  logic [ENTRY_BITS-1:0] entry;
  logic readback_valid;
  logic [ENTRY_BITS+ADDRESS_BITS-1:0] readback_word;
  logic event_valid;
  logic [RESULT_BITS-1:0] event_word;

  assign scan_out = '0;

  freeze_control u_freeze_control (
    .clk(clk),
    .rst_n(rst_n),
    .result_stall(result_stall),
    .run(run),
    .reset_active(reset_active),
    .port_reset(port_reset)
  );

  stream_input u_stream_input (
    .clk(clk),
    .run(run),
    .reset_active(reset_active),
    .port_reset(port_reset),
    .test_enable(scan_en),
    .tower_valid(tower_valid),
    .tower_start(tower_start),
    .tower_config(tower_config),
    .tower_data(tower_data),
    .tower_ready(tower_ready),
    .row_mask(row_mask),
    .tower_floor(tower_floor),
    .result_offered(result_valid),
    .word(word),
    .row_cut(row_cut),
    .config_word(config_word),
    .header0_load(header0_load),
    .header1_load(header1_load),
    .config_write(config_write),
    .config_read(config_read),
    .advance(advance),
    .slot(slot),
    .phase(phase),
    .fresh_column(fresh_column),
    .replay_first(replay_first),
    .replay_second(replay_second)
  );

  column_history u_column_history (
    .clk(clk),
    .run(run),
    .reset_active(reset_active),
    .test_enable(scan_en),
    .word(word),
    .advance(advance),
    .slot(slot),
    .phase(phase),
    .fresh_column(fresh_column),
    .replay_first(replay_first),
    .replay_second(replay_second),
    .row_cut(row_cut),
    .vertical_older(vertical_older),
    .vertical_centre(vertical_centre),
    .vertical_newer(vertical_newer),
    .energy_centre(energy_centre),
    .lane_control(lane_control),
    .bank_load(bank_load)
  );

  event_header u_event_header (
    .clk(clk),
    .test_enable(scan_en),
    .word(word[HEADER_BITS-1:0]),
    .header0_load(header0_load),
    .header1_load(header1_load),
    .bank_load(bank_load),
    .hard_weight(hard_weight),
    .soft_weight(soft_weight),
    .threshold(threshold),
    .tag(tag)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    window_lane u_window_lane (
      .clk(clk),
      .run(run),
      .test_enable(scan_en),
      .row_valid(lane_control.valid),
      .row_phase(lane_control.phase),
      .stage1_valid(stage1_valid),
      .stage2_valid(stage2_valid),
      .stage3_valid(stage3_valid),
      .vertical_older(vertical_older[i*PHASES +: PHASES]),
      .vertical_centre(vertical_centre[i*PHASES +: PHASES]),
      .vertical_newer(vertical_newer[i*PHASES +: PHASES]),
      .energy_centre(energy_centre[i*PHASES +: PHASES]),
      .hard_weight(hard_weight[i*PHASES +: PHASES]),
      .soft_weight(soft_weight[i*PHASES +: PHASES]),
      .threshold(threshold[i]),
      .product(product[i]),
      .hard_energy(hard_energy[i]),
      .soft_energy(soft_energy[i])
    );
  end

  column_reduce u_column_reduce (
    .clk(clk),
    .run(run),
    .reset_active(reset_active),
    .test_enable(scan_en),
    .lane_control(lane_control),
    .product(product),
    .hard_energy(hard_energy),
    .soft_energy(soft_energy),
    .stage1_valid(stage1_valid),
    .stage2_valid(stage2_valid),
    .stage3_valid(stage3_valid),
    .stage4_valid(stage4_valid),
    .stage4_column_start(stage4_column_start),
    .stage4_member(stage4_member),
    .partial_valid(partial_valid),
    .partial_column_start(partial_column_start),
    .partial_group(partial_group),
    .column_done(column_done),
    .column_first(column_first),
    .column_last(column_last),
    .column_weighted(column_weighted),
    .column_hard(column_hard),
    .column_soft(column_soft)
  );

  config_store u_config_store (
    .clk(clk),
    .run(run),
    .reset_active(reset_active),
    .test_enable(scan_en),
    .word(config_word),
    .config_write(config_write),
    .config_read(config_read),
    .stage4_valid(stage4_valid),
    .stage4_column_start(stage4_column_start),
    .stage4_member(stage4_member),
    .partial_valid(partial_valid),
    .partial_column_start(partial_column_start),
    .partial_group(partial_group),
    .row_mask(row_mask),
    .tower_floor(tower_floor),
    .entry(entry),
    .readback_valid(readback_valid),
    .readback_word(readback_word)
  );

  projection u_projection (
    .clk(clk),
    .run(run),
    .reset_active(reset_active),
    .test_enable(scan_en),
    .column_done(column_done),
    .column_first(column_first),
    .column_last(column_last),
    .column_weighted(column_weighted),
    .column_hard(column_hard),
    .column_soft(column_soft),
    .entry(entry),
    .tag(tag),
    .event_valid(event_valid),
    .event_word(event_word)
  );

  result_output u_result_output (
    .clk(clk),
    .run(run),
    .reset_active(reset_active),
    .port_reset(port_reset),
    .test_enable(scan_en),
    .event_valid(event_valid),
    .event_word(event_word),
    .readback_valid(readback_valid),
    .readback_word(readback_word),
    .result_valid(result_valid),
    .result_readback(result_readback),
    .result_data(result_data)
  );

endmodule
