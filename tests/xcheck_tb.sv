// Four-state run from power-up: reset of the minimum length, idle, then configuration words
`timescale 1ns / 1ps

module xcheck_tb;

  localparam int RESET_FIRST = 2;
  localparam int RESET_LAST = RESET_FIRST + 1;
  localparam int IDLE_CYCLES = 20;
  localparam int WORD_TIMEOUT = 100;

  logic clk = 1'b0;
  logic rst_n;
  logic tower_valid;
  logic tower_start;
  logic tower_config;
  logic [239:0] tower_data;
  logic tower_ready;
  logic result_valid;
  logic result_readback;
  logic [79:0] result_data;
  logic result_stall;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  bruchsal_met dut (
    .clk(clk),
    .rst_n(rst_n),
    .tower_valid(tower_valid),
    .tower_start(tower_start),
    .tower_config(tower_config),
    .tower_data(tower_data),
    .tower_ready(tower_ready),
    .result_valid(result_valid),
    .result_readback(result_readback),
    .result_data(result_data),
    .result_stall(result_stall),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = !clk;

  int cycle = -1;
  int unknown = 0;
  int reset_errors = 0;
  int words_taken = 0;
  int readbacks_taken = 0;
  int unknown_data = 0;

  // Inputs are driven and outputs sampled at the falling edge, so a value set here is
  // taken at the end of the cycle.
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
  endtask

  // With rst_n low in cycles a and b, the reset register gates the handshake outputs from
  // a+1, and result_readback is zero from b+2, the first cycle after reset.
  function automatic void check_outputs();
    if (cycle > RESET_FIRST) begin
      if ($isunknown({tower_ready, result_valid})) begin
        report_unknown($sformatf("tower_ready %b, result_valid %b", tower_ready, result_valid));
      end
      if (cycle <= RESET_LAST + 2 && (tower_ready !== 1'b0 || result_valid !== 1'b0)) begin
        $display("cycle %0d: tower_ready %b, result_valid %b in reset, expected 0", cycle, tower_ready,
                 result_valid);
        reset_errors++;
      end
    end
    if (cycle >= RESET_LAST + 2 && $isunknown(result_readback)) begin
      report_unknown($sformatf("result_readback %b", result_readback));
    end
  endfunction

  function automatic void report_unknown(string values);
    if (unknown < 10) begin
      $display("cycle %0d: %s", cycle, values);
    end
    unknown++;
  endfunction

  // Idle inputs: everything that the block must ignore is unknown.
  task automatic idle();
    tower_valid = 1'b0;
    tower_start = 1'bx;
    tower_config = 1'bx;
    tower_data = 'x;
    result_stall = (cycle % 7 == 3);
    scan_en = 1'b0;
    scan_in = 'x;
  endtask

  // One configuration word, held until it is taken; the bits it does not use stay unknown.
  task automatic configure(input logic read, input logic [7:0] address, input logic [23:0] data);
    int waited = 0;
    tower_valid = 1'b1;
    tower_config = 1'b1;
    tower_start = 1'bx;
    tower_data = 'x;
    tower_data[32] = read;
    tower_data[31:24] = address;
    if (!read) begin
      tower_data[23:0] = data;
    end
    while (tower_ready !== 1'b1) begin
      next_cycle();
      result_stall = (cycle % 7 == 3);
      count_results();
      waited++;
      if (waited > WORD_TIMEOUT) begin
        $display("configuration word to address %0d not taken in %0d cycles", address, WORD_TIMEOUT);
        verdict();
      end
    end
    words_taken++;
    next_cycle();
    idle();
    count_results();
  endtask

  // result word taken at the end of this cycle
  function automatic void count_results();
    if (result_valid === 1'b1 && result_stall === 1'b0) begin
      if (result_readback === 1'b1) begin
        readbacks_taken++;
      end
      if ($isunknown(result_data)) begin
        $display("cycle %0d: result word taken with unknown bits %h", cycle, result_data);
        unknown_data++;
      end
    end
  endfunction

  task automatic verdict();
    if (unknown > 0 || reset_errors > 0 || unknown_data > 0 || words_taken != 6 || readbacks_taken != 3) begin
      $display("XCHECK FAIL: %0d unknown control output samples, %0d reset errors, %0d unknown result words, %0d of 6 words and %0d of 3 read-backs taken",
               unknown, reset_errors, unknown_data, words_taken, readbacks_taken);
      $fatal(1);
    end
    $display("XCHECK PASS: %0d cycles from reset with tower_ready, result_valid and result_readback known, %0d configuration words, %0d read-backs",
             cycle - RESET_FIRST, words_taken, readbacks_taken);
    $finish;
  endtask

  initial begin
    // power-up: every input unknown
    rst_n = 1'bx;
    tower_valid = 1'bx;
    tower_start = 1'bx;
    tower_config = 1'bx;
    tower_data = 'x;
    result_stall = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
    next_cycle();
    while (cycle < RESET_FIRST) begin
      next_cycle();
    end

    // reset for the minimum two cycles
    rst_n = 1'b0;
    tower_valid = 1'b0;
    result_stall = 1'b0;
    scan_en = 1'b0;
    while (cycle <= RESET_LAST) begin
      next_cycle();
    end
    rst_n = 1'b1;
    idle();
    repeat (IDLE_CYCLES) begin
      next_cycle();
      idle();
      count_results();
    end

    // configuration
    configure(1'b0, 8'd0, 24'h3ff_400);
    configure(1'b0, 8'd72, 24'h000_000);
    configure(1'b0, 8'd73, 24'hfff_015);
    configure(1'b1, 8'd73, 'x);
    configure(1'b1, 8'd0, 'x);
    configure(1'b1, 8'd200, 'x);
    repeat (IDLE_CYCLES) begin
      next_cycle();
      idle();
      count_results();
    end

    verdict();
  end

endmodule
