// Upset injection beside the locked testbench, which runs unchanged as the other top
`timescale 1ns/1ps

module upset_bench;

  string plan_path;
  string trace_path;
  string inputs_path;
  real period_ns;
  int trace_file;
  int inputs_file;

  // planned flips: cycle, fraction of the period new_bit the falling edge, target, bit, and
  // whether the flip waits for a write-back cycle from its cycle on
  int flip_cycle [$];
  real flip_fraction [$];
  int flip_index [$];
  int flip_position [$];
  bit flip_on_writeback [$];

  logic [82:0] last_outputs;
  logic [23:0] last_status;
  logic [15:0] last_inputs;

  `include "upset_flip.svh"

  // Outputs, status and the testbench's drive, an eighth of a period new_bit the falling edge
  // where the testbench samples and drives. A line is written only when something changed.
  function automatic logic [15:0] input_state();
    logic take;
    take = met_tb.tower_valid === 1'b1 && met_tb.tower_ready === 1'b1;
    return {met_tb.rst_n === 1'b1, take, take && met_tb.tower_start === 1'b1, take && met_tb.tower_config === 1'b1,
            take && met_tb.tower_data[32] === 1'b1, met_tb.result_stall === 1'b1, met_tb.in_event, met_tb.words_owed > 0,
            take && met_tb.tower_config === 1'b1 ? met_tb.tower_data[31:24] : 8'd0};
  endfunction

  task automatic sample();
    logic [82:0] outputs;
    logic [23:0] status;
    logic [15:0] inputs;
    outputs = {met_tb.tower_ready, met_tb.result_valid, met_tb.result_readback, met_tb.result_data};
    status = status_word();
    if (outputs !== last_outputs || status !== last_status)
      $fdisplay(trace_file, "%0d %b %b %b %h %h", met_tb.cycle, outputs[82], outputs[81], outputs[80], outputs[79:0],
                status);
    last_outputs = outputs;
    last_status = status;
    if (inputs_file != 0) begin
      inputs = input_state();
      if (inputs !== last_inputs)
        $fdisplay(inputs_file, "%0d %b %h", met_tb.cycle, inputs[15:8], inputs[7:0]);
      last_inputs = inputs;
    end
  endtask

  function automatic bit writeback_cycle();
`ifdef UPSET_WRITEBACK
    return `UPSET_WRITEBACK === 1'b1;
`else
    return 1'b0;
`endif
  endfunction

  task automatic read_plan();
    int file;
    int fields;
    int cycle;
    real fraction;
    int index;
    int position;
    string condition;
    string line;
    file = $fopen(plan_path, "r");
    if (file == 0)
      $fatal(1, "UPSET BENCH FAIL: cannot open the plan %s", plan_path);
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      condition = "";
      fields = $sscanf(line, "%d %f %d %d %s", cycle, fraction, index, position, condition);
      if (fields < 4 || (fields == 5 && condition != "writeback"))
        $fatal(1, "UPSET BENCH FAIL: unreadable plan line: %s", line);
`ifndef UPSET_WRITEBACK
      if (fields == 5)
        $fatal(1, "UPSET BENCH FAIL: a flip waits for a write-back, which this RTL does not have");
`endif
      flip_cycle.push_back(cycle);
      flip_fraction.push_back(fraction);
      flip_index.push_back(index);
      flip_position.push_back(position);
      flip_on_writeback.push_back(fields == 5);
    end
    $fclose(file);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("upset_trace=%s", trace_path))
      $fatal(1, "UPSET BENCH FAIL: no +upset_trace");
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0)
      $fatal(1, "UPSET BENCH FAIL: cannot write %s", trace_path);
    inputs_file = 0;
    if ($value$plusargs("upset_inputs=%s", inputs_path))
      inputs_file = $fopen(inputs_path, "w");
    if ($value$plusargs("upset_plan=%s", plan_path))
      read_plan();
    last_outputs = 'x;
    last_status = 'x;
    last_inputs = 'x;
    $fdisplay(trace_file, "# cycle tower_ready result_valid result_readback result_data status");
    if (inputs_file != 0)
      $fdisplay(inputs_file, "# cycle reset_n,take,start,config,read,stall,in_event,owed address");
  end

  always @(negedge met_tb.clk) begin
    #(period_ns / 8.0);
    sample();
  end

  // Flips in plan order, each at its fraction of the period new_bit the falling edge that starts
  // its cycle in the testbench's count. The bit is logged before and after the flip.
  initial begin
    logic old_bit;
    logic new_bit;
    #0;
    for (int i = 0; i < flip_cycle.size(); i++) begin
      // The testbench counts the cycle at the same falling edge, so the count is read a little
      // later. Flips of one cycle, a strike on neighbours, go in at the same instant.
      if (i > 0 && flip_cycle[i] == flip_cycle[i - 1]) begin
        old_bit = target_bit(flip_index[i], flip_position[i]);
        flip_target(flip_index[i], flip_position[i]);
        new_bit = target_bit(flip_index[i], flip_position[i]);
        $fdisplay(trace_file, "FLIP %0d %0d %0d %b %b", met_tb.cycle, flip_index[i], flip_position[i], old_bit, new_bit);
        continue;
      end
      forever begin
        @(negedge met_tb.clk);
        #(period_ns / 100.0);
        if (met_tb.cycle >= flip_cycle[i] && (!flip_on_writeback[i] || writeback_cycle()))
          break;
      end
      #(period_ns * (flip_fraction[i] - 0.01));
      old_bit = target_bit(flip_index[i], flip_position[i]);
      flip_target(flip_index[i], flip_position[i]);
      new_bit = target_bit(flip_index[i], flip_position[i]);
      $fdisplay(trace_file, "FLIP %0d %0d %0d %b %b", met_tb.cycle, flip_index[i], flip_position[i], old_bit, new_bit);
    end
  end

`ifdef UPSET_COPY_FLIP
  // A flip request must invert its copy of every group at the next rising edge. The copies are
  // read after the flips of the cycle, which go in at 0.3 of the period, and compared just after
  // the edge. Bits still unknown are left out. A line gives the copy and the groups that missed.
  always @(negedge met_tb.clk) begin
    logic [COPY_BITS-1:0] saved;
    logic [COPY_BITS-1:0] now;
    logic [2:0] request;
    int copy;
    int cycle;
    string missed;
    string group;
    #(period_ns * 0.45);
    request = `UPSET_COPY_FLIP;
    if (met_tb.rst_n === 1'b1 && `UPSET_RESET === 1'b0 && !$isunknown(request) && $onehot(request)) begin
      copy = request[0] ? 0 : request[1] ? 1 : 2;
      cycle = met_tb.cycle;
      saved = copy_state(copy);
      @(posedge met_tb.clk);
      #(period_ns / 100.0);
      now = copy_state(copy);
      missed = "";
      group = "";
      for (int position = COPY_BITS - 1; position >= 0; position--) begin
        if (!$isunknown(saved[position]) && now[position] !== !saved[position] && copy_group(position) != group) begin
          group = copy_group(position);
          missed = {missed, missed == "" ? "" : ",", group};
        end
      end
      $fdisplay(trace_file, "COPYFLIP %0d %0d %s", cycle, copy, missed == "" ? "-" : missed);
    end
  end
`endif

  final begin
`ifdef UPSET_COPY_FLIP
    dump_table(trace_file);
`endif
    $fdisplay(trace_file, "END %0d %0d", met_tb.cycle, met_tb.errors);
    $fclose(trace_file);
    if (inputs_file != 0)
      $fclose(inputs_file);
  end

endmodule
