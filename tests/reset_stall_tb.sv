// Resets of bruchsal_met under a held result_stall, checked at the ports against the model's words

`timescale 1ns/1ps

module reset_stall_tb;
  import reset_stall_vectors::*;

  localparam int CYCLE_LIMIT = 12000;
  localparam int PROGRESS_LIMIT = 600;
  localparam int IDLE_CHECK = 24;
  localparam int READ_STALL_STARTS = 9;
  localparam int HOLD_BEFORE_RESET [3] = '{0, 3, 11};

  localparam int STALL_OFF = 0;
  localparam int STALL_ON = 1;
  localparam int STALL_ON_TAKE = 2;
  localparam int STALL_ON_OFFER = 3;

  logic clk;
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

  // A source word and the result-stream word that it owes once taken
  typedef struct packed {
    logic start;
    logic configuration;
    logic [239:0] data;
    logic owes;
    logic [80:0] owed;
  } source_word_t;

  real period_ns;
  string kind;
  string test_case;
  int release_after;
  int reset_cycles;

  source_word_t source [$];
  logic [80:0] expected [$];

  int cycle;
  int stall_mode;
  int reset_first;
  int reset_last;
  bit reset_open;
  bit quiet;
  int last_progress;
  bit previous_stall;
  bit previous_valid;
  logic [80:0] previous_word;

  int resets;
  int quiet_cycles;
  int first_words_on_time;
  int words_checked;

  function automatic string describe(logic [80:0] word);
    if (word[80])
      return $sformatf("read-back address %0d data %06h", word[31:24], word[23:0]);
    return $sformatf("result tag %02h met_x %0d met_y %0d hard_et %0d soft_et %0d", word[79:72],
                     $signed(word[17:0]), $signed(word[35:18]), word[53:36], word[71:54]);
  endfunction

  // cycle against the last reset, with a and b its first and last cycle of rst_n low
  function automatic string reset_position();
    if (cycle <= reset_last)
      return $sformatf("cycle a+%0d of the reset of cycles a = %0d to b = %0d", cycle - reset_first, reset_first,
                       reset_last);
    return $sformatf("cycle b+%0d after the reset of cycles a = %0d to b = %0d", cycle - reset_last, reset_first,
                     reset_last);
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL: %s, cycle %0d: %s", test_case, cycle, message);
    $fatal(1, "%s", message);
  endfunction

  // outputs of this cycle against the interface

  function automatic void check_outputs();
    logic [80:0] word;
    word = {result_readback, result_data};

    // from the first cycle after rst_n is sampled low to the first cycle after the reset
    if (cycle > reset_first && cycle <= reset_last + 2) begin
      if (tower_ready !== 1'b0 || result_valid !== 1'b0)
        fail($sformatf("tower_ready %b, result_valid %b in %s", tower_ready, result_valid, reset_position()));
      if (cycle == reset_last + 2 && word !== '0)
        fail($sformatf("result_data and result_readback not zero in the first cycle after reset: %h", word));
      return;
    end

    if ($isunknown({tower_ready, result_valid}))
      fail("tower_ready or result_valid unknown");
    if (previous_stall && tower_ready)
      fail("tower_ready high in the cycle after a stalled cycle");
    if (reset_open && cycle > reset_last + 2 && tower_ready !== !previous_stall)
      fail($sformatf("tower_ready %b after the reset with no word taken yet and the stall %b before", tower_ready,
                     previous_stall));

    if (previous_valid && previous_stall) begin
      if (!result_valid)
        fail($sformatf("word withdrawn under the stall: %s", describe(previous_word)));
      else if (word !== previous_word)
        fail($sformatf("word changed under the stall\n  was %s\n  now %s", describe(previous_word), describe(word)));
    end

    if (result_valid) begin
      if (quiet && (expected.size() == 0 || word !== expected[0] || word[80]))
        fail($sformatf("word offered in %s, before the new event's result: %s", reset_position(), describe(word)));
      if (expected.size() == 0)
        fail($sformatf("word offered with none owed: %s", describe(word)));
      if (word !== expected[0])
        fail($sformatf("result mismatch\n  expected %s\n  seen     %s", describe(expected[0]), describe(word)));
      quiet = 0;
    end else if (quiet) begin
      quiet_cycles++;
    end
  endfunction

  // one cycle: outputs are read and inputs driven at the falling edge

  task automatic step();
    bit offer;
    bit take;
    bit stall;
    source_word_t head;

    @(negedge clk);
    cycle++;
    if (cycle > CYCLE_LIMIT)
      fail("watchdog: run too long");
    if (cycle - last_progress > PROGRESS_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d words to send, %0d owed", PROGRESS_LIMIT,
                     source.size(), expected.size()));
    check_outputs();

    offer = source.size() > 0;
    take = offer && tower_ready === 1'b1;
    if (offer)
      head = source[0];
    else
      head = '{start: 1'($urandom), configuration: 1'($urandom), owes: 1'b0, owed: '0,
               data: 240'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom})};

    if (stall_mode == STALL_ON_TAKE && take)
      stall_mode = STALL_ON;
    if (stall_mode == STALL_ON_OFFER && result_valid)
      stall_mode = STALL_ON;
    stall = stall_mode == STALL_ON;

    if (take) begin
      if (reset_open && cycle == reset_last + 3)
        first_words_on_time++;
      reset_open = 0;
      void'(source.pop_front());
      if (head.owes)
        expected.push_back(head.owed);
      last_progress = cycle;
    end
    if (result_valid && !stall) begin
      void'(expected.pop_front());
      words_checked++;
      last_progress = cycle;
    end

    // Words not taken by the first reset cycle are lost.
    if (cycle == reset_first) begin
      expected.delete();
      quiet = 1;
      reset_open = 1;
      last_progress = cycle;
    end

    rst_n = !(cycle >= reset_first && cycle <= reset_last);
    tower_valid = offer;
    tower_start = head.start;
    tower_config = head.configuration;
    tower_data = head.data;
    result_stall = stall;
    previous_stall = stall;
    previous_valid = result_valid;
    previous_word = {result_readback, result_data};
  endtask

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  // script actions

  function automatic void send_write(logic [32:0] word);
    source.push_back('{start: 1'b0, configuration: 1'b1, data: 240'(word), owes: 1'b0, owed: '0});
  endfunction

  function automatic void send_read(int index);
    source.push_back('{start: 1'b0, configuration: 1'b1, data: 240'(READ_WORD[index]), owes: 1'b1,
                       owed: {1'b1, READ_RESULT[index]}});
  endfunction

  function automatic void send_event(int index);
    for (int w = 0; w < EVENT_WORDS; w++)
      source.push_back('{start: w == 0, configuration: 1'b0, data: EVENT_WORD[index][w], owes: w == EVENT_WORDS - 1,
                         owed: {1'b0, EVENT_RESULT[index]}});
  endfunction

  // rst_n low from the next cycle on, for the given number of cycles
  function automatic void reset_block(int cycles);
    reset_first = cycle + 1;
    reset_last = cycle + cycles;
    resets++;
  endfunction

  task automatic wait_taken();
    while (source.size() > 0)
      step();
  endtask

  task automatic drain();
    while (source.size() > 0 || expected.size() > 0)
      step();
    run(IDLE_CHECK);
  endtask

  // The stall stays high through the reset and falls release_after cycles after its last cycle, so
  // 1 releases it in the first cycle after reset. The event and the read are offered from the
  // second reset cycle on.
  task automatic reset_and_recover(int event_index, int read_index);
    reset_block(reset_cycles);
    step();
    send_event(event_index);
    send_read(read_index);
    while (cycle < reset_last + release_after)
      step();
    stall_mode = STALL_OFF;
    drain();
  endtask

  // A read is taken, the stall rises k cycles later and freezes the read wherever it is, from the
  // input register through the table read steps to the read-back word offered, and the block is
  // reset in the next cycle.
  task automatic read_under_stall();
    for (int k = 0; k < READ_STALL_STARTS; k++) begin
      send_read(2 * k);
      stall_mode = k == 0 ? STALL_ON_TAKE : STALL_OFF;
      wait_taken();
      if (k > 0) begin
        run(k - 1);
        stall_mode = STALL_ON;
        step();
      end
      reset_and_recover(k % EVENTS, 2 * k + 1);
    end
  endtask

  // An event's result is held by the stall from the cycle it appears, and the block is reset
  // after a hold of 0 to 11 further cycles.
  task automatic result_under_stall();
    for (int i = 0; i < 3; i++) begin
      send_event((2 * i) % EVENTS);
      stall_mode = STALL_ON_OFFER;
      while (stall_mode != STALL_ON)
        step();
      run(HOLD_BEFORE_RESET[i]);
      reset_and_recover((2 * i + 1) % EVENTS, 5 * i);
    end
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("case=%s", kind))
      kind = "read";
    if (!$value$plusargs("release=%d", release_after))
      release_after = 12;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles))
      reset_cycles = 2;
    if (release_after < 1 || reset_cycles < 2)
      $fatal(1, "release must be 1 or more and reset_cycles 2 or more");
    test_case = $sformatf("case %s, release %0d", kind, release_after);

    clk = 0;
    rst_n = 0;
    tower_valid = 0;
    tower_start = 0;
    tower_config = 0;
    tower_data = '0;
    result_stall = 0;
    scan_en = 0;
    scan_in = '0;
    cycle = 0;
    stall_mode = STALL_OFF;
    reset_first = 0;
    reset_last = reset_cycles - 1;
    reset_open = 1;
    quiet = 1;
    last_progress = 0;
    previous_stall = 0;
    previous_valid = 0;
    previous_word = '0;
    resets = 0;
    quiet_cycles = 0;
    first_words_on_time = 0;
    words_checked = 0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // cycle 0 is the first cycle of the power-up reset
    for (int w = 0; w < SETUP_WORDS; w++)
      send_write(SETUP_WORD[w]);
    send_event(EVENTS - 1);
    drain();

    if (kind == "read")
      read_under_stall();
    else if (kind == "result")
      result_under_stall();
    else
      $fatal(1, "unknown case %s", kind);

    if (resets == 0 || source.size() > 0 || expected.size() > 0)
      fail("the case ended early");
    $display("%s: %0d cycles, %0d resets under the stall, %0d words checked, %0d quiet cycles after resets",
             test_case, cycle, resets, words_checked, quiet_cycles);
    $display("%s: %0d first words taken in the first cycle that can take one", test_case, first_words_on_time);
    $display("BENCH PASS");
    $finish;
  end

endmodule
