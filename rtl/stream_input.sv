// Input register, word framing, event sequencer and tower_ready.
// Each word is classified as it is taken. A header word moves on to the next header bank in the
// following cycle whatever the stall, so the register is free for H1 right behind H0, while
// column and configuration words wait there until they are used. The sequencer walks two header
// steps and 74 slots of three phases, and tower_ready is raised in the cycle before each step
// that takes a word, so every stall delays the stream by exactly one cycle.
module stream_input
  import met_pkg::*;
(
  input  logic clk,
  input  logic run,
  input  logic reset_active,
  input  logic port_reset,
  input  logic test_enable,
  input  logic tower_valid,
  input  logic tower_start,
  input  logic tower_config,
  input  logic [WORD_BITS-1:0] tower_data,
  output logic tower_ready,
  input  logic [ROWS-1:0] row_mask,
  input  logic [ET_BITS-1:0] tower_floor,
  input  logic result_offered,
  output logic [WORD_BITS-1:0] word,
  output logic [ROWS-1:0] row_cut,
  output logic [CONFIG_BITS-1:0] config_word,
  output logic header0_load,
  output logic header1_load,
  output logic config_write,
  output logic config_read,
  output logic advance,
  output logic [SLOT_BITS-1:0] slot,
  output logic [1:0] phase,
  output logic [LANES-1:0] fresh_column,
  output logic [LANES-1:0] replay_first,
  output logic [LANES-1:0] replay_second
);

  localparam int SLICES = LANES;
  localparam int SLICE_BITS = WORD_BITS / SLICES;
  localparam int SLICE_ROWS = ROWS / SLICES;

  logic ready_q;
  logic take;
  logic framer_between;
  logic framer_header1;
  logic framer_columns;
  logic [SLOT_BITS-1:0] column_count;
  logic held_valid;
  logic held_config;
  logic column_stalled;
  logic header0_q;
  logic header1_q;
  logic header0_token;
  logic header1_token;
  logic heading0;
  logic heading1;
  logic [1:0] pending;
  logic readback_due;

  logic take_config;
  logic take_header0;
  logic take_header1;
  logic take_column;
  logic last_column;
  logic between_next;
  logic header1_next;
  logic columns_next;

  logic in_slots;
  logic replay;
  logic column_wanted;
  logic column_present;
  logic sequencer_wait;
  logic step;
  logic consume_column;
  logic config_due;
  logic consume;
  logic owed_more;
  logic heading0_step;
  logic heading1_step;
  logic [SLOT_BITS-1:0] slot_step;
  logic [1:0] phase_step;
  logic replay_first_step;
  logic replay_second_step;
  logic heading0_following;
  logic heading1_following;
  logic [SLOT_BITS-1:0] slot_following;
  logic [1:0] phase_following;
  logic held_free_next;
  logic word_wanted;
  logic ready_next;
  logic sequencer_enable;
  logic slot_enable;
  logic control_enable;
  logic [CONFIG_BITS:0] config_q;
  logic config_clk;
  logic sequencer_clk;
  logic slot_clk;
  logic control_clk;

  assign tower_ready = ready_q & !port_reset;
  assign take = tower_valid & tower_ready;

  // word kinds at the pins
  assign take_config = take & framer_between & tower_config;
  assign take_header0 = take & framer_between & !tower_config & tower_start;
  assign take_header1 = take & framer_header1;
  assign take_column = take & framer_columns;
  assign last_column = column_count == SLOT_BITS'(COLUMNS - 1);

  // framing state after this cycle
  assign between_next = (framer_between & !take_header0) | (take_column & last_column);
  assign header1_next = take_header0 | (framer_header1 & !take_header1);
  assign columns_next = take_header1 | (framer_columns & !(take_column & last_column));

  // Input register, outside the freeze. The row mask and floor are applied as the word is taken
  // and kept as one flag a row, which takes the comparators out of the vertical sums' stage. A
  // flag means nothing on a header or configuration word.
  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    logic slice_clk;
    logic [SLICE_BITS-1:0] slice_q;
    logic [SLICE_ROWS-1:0] cut_next;
    logic [SLICE_ROWS-1:0] cut_q;

    always_comb begin
      for (int k = 0; k < SLICE_ROWS; k++) begin
        cut_next[k] = row_mask[i*SLICE_ROWS+k] | (tower_data[(i*SLICE_ROWS+k)*ET_BITS +: ET_BITS] < tower_floor);
      end
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(take),
      .test_enable(test_enable),
      .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_q <= tower_data[i*SLICE_BITS +: SLICE_BITS];
      cut_q <= cut_next;
    end

    assign word[i*SLICE_BITS +: SLICE_BITS] = slice_q;
    assign row_cut[i*SLICE_ROWS +: SLICE_ROWS] = cut_q;
  end

  // A configuration word is also kept in a register of its own, which spares the history's
  // path from the input register the load of the 74 table and setting registers.
  clock_gate u_config_gate (
    .clk(clk),
    .enable(take_config),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    config_q <= tower_data[CONFIG_BITS:0];
  end

  assign config_word = config_q[CONFIG_BITS-1:0];

  // sequencer
  assign in_slots = !heading0 & !heading1;
  assign replay = replay_first[0] | replay_second[0];
  assign column_wanted = in_slots & (phase == 2'd0) & !replay;
  // A column taken in a stalled cycle while its slot already waits is held back for one unstalled
  // cycle, because the cycle it was taken in does not count towards the three of the slot.
  assign column_present = held_valid & !held_config & !column_stalled;
  assign sequencer_wait = (heading0 & !header0_token) | (heading1 & !header1_token) | (column_wanted & !column_present);
  assign step = run & !sequencer_wait;
  assign advance = step & in_slots;
  assign consume_column = step & column_wanted;

  always_comb begin
    heading0_step = 1'b0;
    heading1_step = heading0;
    phase_step = phase + 2'd1;
    slot_step = slot;
    if (!in_slots) begin
      phase_step = 2'd0;
    end else if (phase == 2'd2) begin
      phase_step = 2'd0;
      slot_step = slot + SLOT_BITS'(1);
      if (slot == SLOT_BITS'(LAST_SLOT)) begin
        heading0_step = 1'b1;
        slot_step = '0;
      end
    end
  end

  assign replay_first_step = in_slots & ((phase == 2'd2) ? (slot == SLOT_BITS'(COLUMNS - 1)) : (slot == SLOT_BITS'(COLUMNS)));
  assign replay_second_step = in_slots & ((phase == 2'd2) ? (slot == SLOT_BITS'(COLUMNS)) : (slot == SLOT_BITS'(LAST_SLOT)));

  assign heading0_following = sequencer_wait ? heading0 : heading0_step;
  assign heading1_following = sequencer_wait ? heading1 : heading1_step;
  assign slot_following = sequencer_wait ? slot : slot_step;
  assign phase_following = sequencer_wait ? phase : phase_step;

  // configuration words run once no result is owed
  assign config_due = held_valid & held_config & (pending == 2'd0) & !reset_active;
  assign config_write = config_due & !config_q[READ_FLAG];
  assign config_read = config_due & config_q[READ_FLAG] & run;
  assign consume = consume_column | config_write | config_read;

  // Words owed to the result stream: one for each event from its column 0 and for each read.
  // The register is frozen by its clock gate, so its input leaves out the stall and a word
  // offered counts as taken.
  assign owed_more = (column_wanted & column_present & (slot == '0)) | (config_due & config_q[READ_FLAG]);

  // Ready for the cycle after this one, which the stall clears at the end. A read keeps the input
  // closed until its word reaches the result register, so no later word overtakes it.
  assign held_free_next = take ? !(take_config | take_column) : ((!held_valid | (column_wanted & column_present) | config_write) & !readback_due);

  // the step after the next one takes a word
  always_comb begin
    word_wanted = heading0_following | heading1_following;
    if (!heading0_following & !heading1_following) begin
      if ((phase_following == 2'd0) & !(slot_following[SLOT_BITS-1] & slot_following[3])) begin
        word_wanted = 1'b1;
      end
      if ((phase_following == 2'd2) & (slot_following != SLOT_BITS'(COLUMNS - 1)) & (slot_following != SLOT_BITS'(COLUMNS))) begin
        word_wanted = 1'b1;
      end
    end
  end

  assign ready_next = run & !reset_active & held_free_next & word_wanted;

  // input side state, outside the freeze
  always_ff @(posedge clk) begin
    if (reset_active) begin
      ready_q <= 1'b0;
      framer_between <= 1'b1;
      framer_header1 <= 1'b0;
      framer_columns <= 1'b0;
      column_count <= '0;
      held_valid <= 1'b0;
      held_config <= 1'b0;
      column_stalled <= 1'b0;
      header0_q <= 1'b0;
      header1_q <= 1'b0;
      header0_token <= 1'b0;
      header1_token <= 1'b0;
    end else begin
      ready_q <= ready_next;
      framer_between <= between_next;
      framer_header1 <= header1_next;
      framer_columns <= columns_next;
      if (take_header1) begin
        column_count <= '0;
      end else if (take_column) begin
        column_count <= column_count + SLOT_BITS'(1);
      end
      held_valid <= take_config | take_column | (held_valid & !consume);
      column_stalled <= !run & (take_column | column_stalled);
      if (take) begin
        held_config <= framer_between;
      end
      header0_q <= take_header0;
      header1_q <= take_header1;
      header0_token <= take_header0 | (header0_token & !(step & heading0));
      header1_token <= take_header1 | (header1_token & !(step & heading1));
    end
  end

  assign header0_load = header0_q & !reset_active;
  assign header1_load = header1_q & !reset_active;

  // header steps and phase
  assign sequencer_enable = step | reset_active;

  clock_gate u_sequencer_gate (
    .clk(clk),
    .enable(sequencer_enable),
    .test_enable(test_enable),
    .gated_clk(sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (reset_active) begin
      heading0 <= 1'b1;
      heading1 <= 1'b0;
      phase <= 2'd0;
    end else begin
      heading0 <= heading0_step;
      heading1 <= heading1_step;
      phase <= phase_step;
    end
  end

  // slot and column source, which change only in the step out of phase 2
  assign slot_enable = (step & (phase == 2'd2)) | reset_active;

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_enable),
    .test_enable(test_enable),
    .gated_clk(slot_clk)
  );

  // The column source is decoded one step ahead, one copy a lane, for the wide column select.
  always_ff @(posedge slot_clk) begin
    if (reset_active) begin
      slot <= '0;
      fresh_column <= '1;
      replay_first <= '0;
      replay_second <= '0;
    end else begin
      slot <= slot_step;
      fresh_column <= {LANES{!(replay_first_step | replay_second_step)}};
      replay_first <= {LANES{replay_first_step}};
      replay_second <= {LANES{replay_second_step}};
    end
  end

  // Words owed and the read in flight. A read makes its word owed in the step that raises
  // readback_due, so the gate is open then.
  assign control_enable = ((owed_more | result_offered | readback_due) & run) | reset_active;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset_active) begin
      pending <= 2'd0;
      readback_due <= 1'b0;
    end else begin
      pending <= pending + 2'(owed_more) - 2'(result_offered);
      readback_due <= config_read;
    end
  end

endmodule
