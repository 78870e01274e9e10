// Projection table, row mask, tower floor and their read port.
// The 72 entries are read in two registered steps, one of eight inside each of nine groups and
// then one of the nine groups, with the column index taken from the row control two stages ahead
// of the column sums, once a column. A configuration read uses the same steps while the pipeline
// is empty.
// Writes open only the gate of the addressed entry, and no reset touches the stored values.
module config_store
  import met_pkg::*;
(
  input  logic clk,
  input  logic run,
  input  logic reset_active,
  input  logic test_enable,
  input  logic [CONFIG_BITS-1:0] word,
  input  logic config_write,
  input  logic config_read,
  input  logic stage4_valid,
  input  logic stage4_column_start,
  input  logic [2:0] stage4_member,
  input  logic partial_valid,
  input  logic partial_column_start,
  input  logic [INDEX_BITS-4:0] partial_group,
  output logic [ROWS-1:0] row_mask,
  output logic [ET_BITS-1:0] tower_floor,
  output logic [ENTRY_BITS-1:0] entry,
  output logic readback_valid,
  output logic [ENTRY_BITS+ADDRESS_BITS-1:0] readback_word
);

  localparam int GROUPS = COLUMNS / 8;
  localparam int MASK_ADDRESS = COLUMNS;
  localparam int FLOOR_ADDRESS = COLUMNS + 1;

  logic [COLUMNS-1:0][ENTRY_BITS-1:0] table_entry;
  logic [ADDRESS_BITS-1:0] address;
  logic [ENTRY_BITS-1:0] data;
  logic [2:0] member_index;
  logic [INDEX_BITS-4:0] group_index;
  logic [GROUPS-1:0][ENTRY_BITS-1:0] group_pick;
  logic [GROUPS-1:0][ENTRY_BITS-1:0] group_entry;
  logic [ENTRY_BITS-1:0] entry_pick;
  logic [ENTRY_BITS-1:0] readback_data;

  logic read1_valid;
  logic [ADDRESS_BITS-1:0] read1_address;
  logic read2_valid;
  logic [ADDRESS_BITS-1:0] read2_address;

  logic mask_clk;
  logic floor_clk;
  logic group_enable;
  logic entry_enable;
  logic control_enable;
  logic group_clk;
  logic entry_clk;
  logic control_clk;

  assign address = word[ADDRESS_LSB +: ADDRESS_BITS];
  assign data = word[ENTRY_BITS-1:0];

  // table entries
  for (genvar e = 0; e < COLUMNS; e++) begin : g_entry
    logic write_enable;
    logic entry_clk_local;
    logic [ENTRY_BITS-1:0] value;

    assign write_enable = config_write & (address == ADDRESS_BITS'(e));

    clock_gate u_gate (
      .clk(clk),
      .enable(write_enable),
      .test_enable(test_enable),
      .gated_clk(entry_clk_local)
    );

    always_ff @(posedge entry_clk_local) begin
      value <= data;
    end

    assign table_entry[e] = value;
  end

  // row mask and tower floor
  clock_gate u_mask_gate (
    .clk(clk),
    .enable(config_write & (address == ADDRESS_BITS'(MASK_ADDRESS))),
    .test_enable(test_enable),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    row_mask <= data[ROWS-1:0];
  end

  clock_gate u_floor_gate (
    .clk(clk),
    .enable(config_write & (address == ADDRESS_BITS'(FLOOR_ADDRESS))),
    .test_enable(test_enable),
    .gated_clk(floor_clk)
  );

  always_ff @(posedge floor_clk) begin
    tower_floor <= data[ET_BITS-1:0];
  end

  // Read step 1: one entry in each group. A column's three rows share its index, and the table
  // holds still while a projection runs, so the step loads on the column's first row only.
  assign member_index = stage4_valid ? stage4_member : address[2:0];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_pick[g] = '0;
      for (int m = 0; m < 8; m++) begin
        if (member_index == 3'(m)) begin
          group_pick[g] = group_pick[g] | table_entry[g*8+m];
        end
      end
    end
  end

  assign group_enable = (stage4_column_start & run) | config_read;

  clock_gate u_group_gate (
    .clk(clk),
    .enable(group_enable),
    .test_enable(test_enable),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_entry <= group_pick;
  end

  // read step 2: one group
  assign group_index = partial_valid ? partial_group : read1_address[INDEX_BITS-1:3];

  always_comb begin
    entry_pick = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_index == 4'(g)) begin
        entry_pick = entry_pick | group_entry[g];
      end
    end
  end

  assign entry_enable = (partial_column_start | read1_valid) & run;

  clock_gate u_entry_gate (
    .clk(clk),
    .enable(entry_enable),
    .test_enable(test_enable),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= entry_pick;
  end

  // read requests
  assign control_enable = ((config_read | read1_valid | read2_valid) & run) | reset_active;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset_active) begin
      read1_valid <= 1'b0;
      read1_address <= '0;
      read2_valid <= 1'b0;
      read2_address <= '0;
    end else begin
      read1_valid <= config_read;
      read1_address <= address;
      read2_valid <= read1_valid;
      read2_address <= read1_address;
    end
  end

  // read-back data
  always_comb begin
    readback_data = '0;
    if (read2_address < ADDRESS_BITS'(COLUMNS)) begin
      readback_data = entry;
    end
    if (read2_address == ADDRESS_BITS'(MASK_ADDRESS)) begin
      readback_data = ENTRY_BITS'(row_mask);
    end
    if (read2_address == ADDRESS_BITS'(FLOOR_ADDRESS)) begin
      readback_data = ENTRY_BITS'(tower_floor);
    end
  end

  assign readback_valid = read2_valid;
  assign readback_word = {read2_address, readback_data};

endmodule
