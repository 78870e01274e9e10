// Top-level testbench of bruchsal_met, driven by the scripts in tests/cases
//
// Design review findings and where they are checked
//   1 unregistered stall: result-port monitor, stall on first appearance (stalls, reset_stall)
//   2 224 cycles an event: event cycles net of stalls (workload, stalls, stall_patterns, every continuous run)
//   3 tag with the event: back-to-back distinct tags (random, workload, every run)
//   4 reset and calibration: read-back after reset, reset under held stall (reset, reset_stall)
//   5 framing after reset: tower_start recovery (framing, reset)
//   6 threshold saturation: 0, 9207, 9208, 16384, 65535 and random (threshold)
//   7 scan_en in the flow: sign-off timing in shift, no bench item (scan_en held low here)
//   8 latency: latency_cycles in every continuous run, 240 at most

`timescale 1ns/1ps

module met_tb;

  localparam int EVENT_CYCLES = 224;
  localparam int LATENCY_LIMIT = 240;
  localparam int DRAIN_CYCLES = 400;
  localparam int QUIET_LIMIT = 3000;
  localparam int CYCLE_LIMIT = 60000;
  localparam int ERROR_LIMIT = 20;

  // script opcodes, written by tests/gen_cases.py
  localparam bit [3:0] OP_EXPECT = 4'h4;
  localparam bit [3:0] OP_REPLAY = 4'h5;
  localparam bit [3:0] OP_IDLE = 4'h6;
  localparam bit [3:0] OP_RESET = 4'h7;
  localparam bit [3:0] OP_RESET_ON_TAKE = 4'h8;
  localparam bit [3:0] OP_SINK = 4'h9;
  localparam bit [3:0] OP_DRAIN = 4'ha;
  localparam bit [3:0] OP_WAIT_RESULT = 4'hb;
  localparam bit [3:0] OP_GAPS = 4'hc;
  localparam bit [3:0] OP_END = 4'hf;

  localparam int SINK_NONE = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_TOGGLE = 2;
  localparam int SINK_HOLD = 3;
  localparam int SINK_ON_APPEAR = 4;
  localparam int SINK_HOLD_ON_APPEAR = 5;
  localparam int SINK_BURSTS = 6;
  localparam int SINK_ON_TAKE = 7;
  localparam int SINK_PATTERN = 8;
  localparam int SINK_HEADER_PATTERN = 9;

  localparam int WAIT_NONE = 0;
  localparam int WAIT_DRAIN = 1;
  localparam int WAIT_RESULT = 2;
  localparam int WAIT_RESET = 3;

  // kinds of taken tower words
  localparam int KIND_NONE = 0;
  localparam int KIND_H0 = 1;
  localparam int KIND_H1 = 2;
  localparam int KIND_COLUMN = 3;
  localparam int KIND_LAST_COLUMN = 4;
  localparam int KIND_DROPPED = 5;
  localparam int KIND_CONFIG = 6;

  // what tower_ready must do in the cycles after a word is taken
  localparam int RULE_COUNT = 0;
  localparam int RULE_DUE = 1;
  localparam int RULE_CONFIG = 2;
  localparam int CONFIG_CYCLES = 8;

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

  // run settings
  real period_ns;
  string test_name;
  int unsigned seed;
  int initial_reset;
  bit verbose;

  // script
  bit [3:0] script_op [$];
  logic [239:0] script_data [$];
  int pc;
  int replay_pc;
  int replay_left;

  // source
  bit offering;
  bit offer_start;
  bit offer_config;
  logic [239:0] offer_data;
  int offer_since;
  int idle_left;
  int wait_kind;
  int gap_permille;
  int scramble_permille;
  bit script_done;
  bit reset_on_take_armed;
  int reset_on_take_length;
  bit [7:0] reset_on_take_flags;
  bit reset_offer_armed;
  int withdraw_cycle;

  // reset
  int reset_first;
  int reset_last;
  bit [7:0] reset_flags;
  bit [2:1] reset_history;
  int first_access_cycle;

  // sink
  int sink_mode;
  int sink_param;
  int sink_param2;
  int hold_left;
  int pattern_start;
  bit pattern_armed;

  // expected results
  logic [80:0] expected_word [$];
  bit expected_optional [$];
  int mandatory_pending;

  // stream tracker
  bit in_event;
  int event_index;
  int previous_kind;
  int previous_take;
  int config_gate;
  int words_owed;
  int ready_rule;
  int unstalled_left;
  int config_base;
  bit read_watch;
  bit read_seen;
  int read_left;
  bit [7:0] current_tag;
  bit event_continuous;
  int event_start;
  int event_start_stalls;
  bit last_event_continuous;
  int last_event_start;
  int last_event_start_stalls;
  int h0_cycle [256];
  int h0_stalls [256];
  bit h0_live [256];
  bit h0_continuous [256];

  // monitors
  int cycle;
  int stalls_before;
  int quiet_cycles;
  bit previous_ready;
  bit previous_valid_in;
  bit previous_stall;
  bit previous_result_valid;
  logic [80:0] previous_result;
  logic [80:0] held_result;
  int errors;
  int event_cycles_min;
  int event_cycles_max;
  int event_cycles_count;
  int latency_max;
  int latency_count;
  int events_taken;
  int words_taken;
  int results_taken;
  int resets_seen;
  int first_accesses;
  bit finishing;
  int finish_at;

  // sampled outputs and this cycle's drive
  bit ready_now;
  bit result_valid_now;
  logic [80:0] result_now;
  bit valid_in;
  bit scrambled;
  bit stall_now;
  bit rst_now;
  bit tower_take;
  bit result_take;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic string describe(logic [80:0] word);
    if (word[80])
      return $sformatf("read-back address %0d data %06h", word[31:24], word[23:0]);
    return $sformatf("tag %0d met_x %0d met_y %0d hard_et %0d soft_et %0d", word[79:72],
                     $signed(word[17:0]), $signed(word[35:18]), word[53:36], word[71:54]);
  endfunction

  // script file

  task automatic load_script(string path);
    int file;
    int fields;
    string text;
    logic [7:0] op;
    logic [239:0] data;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $fatal(1, "missing script %s", path);
    end
    while ($fgets(text, file) != 0) begin
      if (text.len() == 0 || text[0] == "#")
        continue;
      fields = $sscanf(text, "%h %h", op, data);
      if (fields != 2 || op > 8'h0f) begin
        $display("BENCH FAIL: unreadable line in %s: %s", path, text);
        $fatal(1, "unreadable script line");
      end
      script_op.push_back(op[3:0]);
      script_data.push_back(data);
    end
    $fclose(file);
    if (script_op.size() == 0)
      $fatal(1, "empty script %s", path);
  endtask

  function automatic int next_line();
    int index;
    if (replay_left > 0) begin
      index = replay_pc;
      replay_pc++;
      replay_left--;
      return index;
    end
    if (pc >= script_op.size())
      return -1;
    index = pc;
    pc++;
    return index;
  endfunction

  function automatic bit next_is_word();
    if (replay_left > 0)
      return 1;
    return pc < script_op.size() && script_op[pc] < 4'h4;
  endfunction

  function automatic void schedule_reset(int first, int length, bit [7:0] flags);
    reset_first = first;
    reset_last = first + length - 1;
    reset_flags = flags;
    reset_offer_armed = flags[3];
    if (!flags[0])
      wait_kind = WAIT_RESET;
  endfunction

  // source

  function automatic void run_script();
    int index;
    bit [3:0] op;
    logic [239:0] data;
    bit busy;
    busy = 0;
    while (!offering && !busy) begin
      if (idle_left > 0) begin
        idle_left--;
        busy = 1;
      end else if (wait_kind == WAIT_DRAIN && mandatory_pending > 0) begin
        busy = 1;
      end else if (wait_kind == WAIT_RESULT && result_valid_now != 1'b1) begin
        busy = 1;
      end else if (wait_kind == WAIT_RESET && reset_offer_armed && cycle == reset_first + 1) begin
        // The word is offered in the second reset cycle and held until the block could take it.
        reset_offer_armed = 0;
        index = next_line();
        if (index < 0 || script_op[index] > 4'h3) begin
          fail("no word to offer during the reset");
          script_done = 1;
          continue;
        end
        offering = 1;
        offer_start = script_op[index][0];
        offer_config = script_op[index][1];
        offer_data = script_data[index];
        offer_since = cycle;
        withdraw_cycle = reset_last + 3;
      end else if (wait_kind == WAIT_RESET && cycle <= reset_last) begin
        busy = 1;
      end else if (script_done) begin
        busy = 1;
      end else if (next_is_word() && gap_permille > 0 && $urandom_range(999, 0) < gap_permille) begin
        busy = 1;
      end else begin
        wait_kind = WAIT_NONE;
        index = next_line();
        if (index < 0) begin
          fail("script ends without its end line");
          script_done = 1;
          continue;
        end
        op = script_op[index];
        data = script_data[index];
        case (op)
          4'h0, 4'h1, 4'h2, 4'h3: begin
            offering = 1;
            offer_start = op[0];
            offer_config = op[1];
            offer_data = data;
            offer_since = cycle;
          end
          OP_EXPECT: begin
            expected_word.push_back(data[80:0]);
            expected_optional.push_back(data[81]);
            if (!data[81])
              mandatory_pending++;
          end
          OP_REPLAY: begin
            replay_pc = int'(data[15:0]);
            replay_left = int'(data[31:16]);
          end
          OP_IDLE:
            idle_left = int'(data[31:0]);
          OP_RESET:
            schedule_reset(cycle + int'(data[15:8]), int'(data[7:0]), data[23:16]);
          OP_RESET_ON_TAKE: begin
            reset_on_take_armed = 1;
            reset_on_take_length = int'(data[7:0]);
            reset_on_take_flags = data[23:16];
          end
          OP_SINK: begin
            sink_mode = int'(data[7:0]);
            sink_param = int'(data[23:8]);
            sink_param2 = int'(data[39:24]);
            hold_left = 0;
            pattern_start = -100;
            pattern_armed = 1;
          end
          OP_DRAIN:
            wait_kind = WAIT_DRAIN;
          OP_WAIT_RESULT:
            wait_kind = WAIT_RESULT;
          OP_GAPS: begin
            gap_permille = int'(data[15:0]);
            scramble_permille = int'(data[31:16]);
          end
          OP_END: begin
            script_done = 1;
            wait_kind = WAIT_DRAIN;
          end
          default: begin
            fail($sformatf("unknown script opcode %0h", op));
            script_done = 1;
          end
        endcase
      end
    end
  endfunction

  // sink

  function automatic bit takes_header0();
    return tower_take && !in_event && offer_start && !offer_config && !(!rst_now && reset_history[1]);
  endfunction

  function automatic bit sink_stall();
    bit appear;
    appear = result_valid_now && !(previous_result_valid && previous_stall);
    case (sink_mode)
      SINK_RANDOM:
        return $urandom_range(999, 0) < sink_param;
      SINK_TOGGLE:
        return !previous_stall;
      SINK_HOLD:
        return 1;
      SINK_ON_APPEAR: begin
        if (appear)
          hold_left = sink_param;
      end
      SINK_HOLD_ON_APPEAR: begin
        if (appear)
          sink_mode = SINK_HOLD;
        return sink_mode == SINK_HOLD;
      end
      SINK_BURSTS: begin
        if (hold_left == 0 && $urandom_range(999, 0) < sink_param)
          hold_left = $urandom_range(sink_param2, sink_param2 / 2);
      end
      SINK_ON_TAKE:
        return tower_take && $urandom_range(999, 0) < sink_param;
      SINK_PATTERN, SINK_HEADER_PATTERN: begin
        if (tower_take && pattern_armed && (sink_mode == SINK_PATTERN || takes_header0())) begin
          pattern_armed = 0;
          pattern_start = cycle + sink_param2;
        end
        return cycle >= pattern_start && cycle < pattern_start + 16 && sink_param[cycle - pattern_start];
      end
      default:
        return 0;
    endcase
    if (hold_left > 0) begin
      hold_left--;
      return 1;
    end
    return 0;
  endfunction

  // result checker

  function automatic void take_result();
    logic [80:0] word;
    int tag;
    int latency;
    word = result_now;
    results_taken++;
    if (words_owed == 0)
      fail("result word offered with no event or read ahead of it");
    else
      words_owed--;
    while (expected_word.size() > 0 && expected_optional[0] && expected_word[0] !== word) begin
      void'(expected_word.pop_front());
      void'(expected_optional.pop_front());
    end
    if (expected_word.size() == 0) begin
      fail($sformatf("extra result word: %s", describe(word)));
      return;
    end
    if (expected_word[0] !== word)
      fail($sformatf("result mismatch\n  expected %s\n  seen     %s", describe(expected_word[0]), describe(word)));
    if (!expected_optional[0])
      mandatory_pending--;
    void'(expected_word.pop_front());
    void'(expected_optional.pop_front());

    if (!word[80]) begin
      tag = int'(word[79:72]);
      if (h0_live[tag] && h0_continuous[tag]) begin
        latency = cycle - h0_cycle[tag] - (stalls_before - h0_stalls[tag]);
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("event with tag %0d took %0d cycles to its result", tag, latency));
      end
      h0_live[tag] = 0;
    end
  endfunction

  // tower stream tracker

  function automatic int unstalled_after(int kind);
    case (kind)
      KIND_COLUMN:
        return 3;
      KIND_LAST_COLUMN:
        return EVENT_CYCLES - 2 - 3 * 71;
      default:
        return 1;
    endcase
  endfunction

  function automatic void take_tower_word();
    int kind;
    int duration;
    words_taken++;

    // a word taken in the first reset cycle is lost
    if (!rst_now && reset_history[1]) begin
      in_event = 0;
      previous_kind = KIND_NONE;
      return;
    end

    if (in_event)
      kind = event_index == 73 ? KIND_LAST_COLUMN : event_index == 1 ? KIND_H1 : KIND_COLUMN;
    else if (offer_config)
      kind = KIND_CONFIG;
    else if (offer_start)
      kind = KIND_H0;
    else
      kind = KIND_DROPPED;

    // schedule
    if (first_access_cycle >= 0) begin
      first_accesses++;
      if (cycle != first_access_cycle)
        fail($sformatf("first word after reset taken in cycle %0d, expected %0d", cycle, first_access_cycle));
      first_access_cycle = -1;
    end
    if (read_watch && !read_seen && !result_valid_now)
      fail("word taken before the read-back word of the configuration read ahead of it");
    read_watch = 0;

    // the next word is due a fixed number of unstalled cycles after this one, this cycle included
    if (kind == KIND_CONFIG) begin
      ready_rule = RULE_CONFIG;
      config_gate = results_taken + words_owed;
      if (offer_data[32])
        words_owed++;
      config_base = results_taken >= config_gate ? cycle : -1;
      unstalled_left = CONFIG_CYCLES;
      read_watch = offer_data[32];
      read_seen = 0;
      read_left = CONFIG_CYCLES;
    end else begin
      ready_rule = RULE_COUNT;
      unstalled_left = unstalled_after(kind);
    end

    // events and their timing
    case (kind)
      KIND_H0: begin
        events_taken++;
        if (last_event_continuous && previous_kind == KIND_LAST_COLUMN && offer_since <= previous_take + 1) begin
          duration = cycle - last_event_start - (stalls_before - last_event_start_stalls);
          event_cycles_count++;
          if (duration < event_cycles_min)
            event_cycles_min = duration;
          if (duration > event_cycles_max)
            event_cycles_max = duration;
          if (duration != EVENT_CYCLES)
            fail($sformatf("event took %0d cycles net of stalls, expected %0d", duration, EVENT_CYCLES));
        end
        in_event = 1;
        event_index = 1;
        current_tag = offer_data[215:208];
        event_continuous = 1;
        event_start = cycle;
        event_start_stalls = stalls_before;
        h0_cycle[current_tag] = cycle;
        h0_stalls[current_tag] = stalls_before;
        h0_live[current_tag] = 1;
        h0_continuous[current_tag] = 0;
      end
      KIND_H1, KIND_COLUMN, KIND_LAST_COLUMN: begin
        if (offer_since > previous_take + 1)
          event_continuous = 0;
        event_index++;
        if (kind == KIND_LAST_COLUMN) begin
          words_owed++;
          in_event = 0;
          h0_continuous[current_tag] = event_continuous;
          last_event_continuous = event_continuous;
          last_event_start = event_start;
          last_event_start_stalls = event_start_stalls;
        end
      end
      default: ;
    endcase
    if (kind != KIND_LAST_COLUMN)
      last_event_continuous = 0;
    previous_kind = kind;
    previous_take = cycle;
  endfunction

  // unstalled cycles counted at the end of each cycle

  function automatic void count_unstalled();
    if (ready_rule == RULE_CONFIG && config_base < 0 && results_taken >= config_gate)
      config_base = cycle;
    if (stall_now)
      return;
    if (ready_rule == RULE_COUNT || (ready_rule == RULE_CONFIG && config_base >= 0))
      if (unstalled_left > 0)
        unstalled_left--;
    if (read_watch && config_base >= 0 && read_left > 0)
      read_left--;
  endfunction

  // reset bookkeeping in the first reset cycle

  function automatic void reset_begins();
    resets_seen++;
    if (mandatory_pending > 0)
      fail($sformatf("%0d expected results not taken before a reset", mandatory_pending));
    expected_word.delete();
    expected_optional.delete();
    mandatory_pending = 0;
    in_event = 0;
    previous_kind = KIND_NONE;
    last_event_continuous = 0;
    ready_rule = RULE_DUE;
    read_watch = 0;
    words_owed = 0;
    for (int tag = 0; tag < 256; tag++)
      h0_live[tag] = 0;
  endfunction

  // tower_ready against the schedule

  function automatic void check_ready();
    if (read_watch && config_base >= 0 && cycle > config_base && result_valid_now)
      read_seen = 1;
    if (read_watch && !read_seen && read_left == 0) begin
      fail($sformatf("read-back word not offered within %0d unstalled cycles of its turn", CONFIG_CYCLES));
      read_watch = 0;
    end
    case (ready_rule)
      RULE_COUNT: begin
        if (unstalled_left > 0) begin
          if (tower_ready !== 1'b0)
            fail($sformatf("tower_ready high with %0d unstalled cycles still due since the word of cycle %0d",
                           unstalled_left, previous_take));
        end else if (tower_ready !== !previous_stall) begin
          fail($sformatf("tower_ready %s after the word of cycle %0d", previous_stall ? "high" : "low", previous_take));
        end
      end
      RULE_DUE: begin
        if (tower_ready !== !previous_stall)
          fail($sformatf("tower_ready %s while the block waits for a word", previous_stall ? "high" : "low"));
      end
      RULE_CONFIG: begin
        if (config_base < 0) begin
          if (tower_ready !== 1'b0)
            fail("tower_ready high while a configuration word waits for the results ahead of it");
        end else if (unstalled_left == 0 && !previous_stall && tower_ready !== 1'b1) begin
          fail($sformatf("tower_ready not high again within %0d unstalled cycles of a configuration word",
                         CONFIG_CYCLES));
        end else if (tower_ready === 1'b1) begin
          ready_rule = RULE_DUE;
        end
      end
      default: ;
    endcase
  endfunction

  // output checks, on values that have been stable since the rising edge

  function automatic void check_outputs();
    bit window;
    window = !reset_history[1] || !reset_history[2];
    if (window) begin
      if (tower_ready !== 1'b0)
        fail("tower_ready not low during reset and the cycle after it");
      if (result_valid !== 1'b0)
        fail("result_valid not low during reset and the cycle after it");
      if (reset_history[1] && result_now !== '0)
        fail($sformatf("result_data and result_readback not zero after reset: %h", result_now));
      if (reset_history[1])
        held_result = '0;
      return;
    end

    if ($isunknown({tower_ready, result_valid}))
      fail("tower_ready or result_valid unknown");
    if (previous_stall && tower_ready !== 1'b0)
      fail("tower_ready high in the cycle after a stalled cycle");
    if (reset_history[1] && previous_ready && !previous_valid_in && !previous_stall && tower_ready !== 1'b1)
      fail("tower_ready fell with no word taken and no stall");
    check_ready();
    if (previous_result_valid && previous_stall && reset_history[1]) begin
      if (result_valid !== 1'b1)
        fail("stalled result word withdrawn");
      else if (result_now !== previous_result)
        fail($sformatf("stalled result word changed\n  was %s\n  now %s", describe(previous_result), describe(result_now)));
    end
    if (result_valid === 1'b1) begin
      if ($isunknown(result_now))
        fail("result word unknown while valid");
      held_result = result_now;
    end else if (result_now !== held_result) begin
      fail($sformatf("result_data or result_readback changed while result_valid is low: %h, last word %h",
                     result_now, held_result));
      held_result = result_now;
    end
  endfunction

  // one cycle, at the falling edge

  task automatic cycle_step();
    ready_now = tower_ready === 1'b1;
    result_valid_now = result_valid === 1'b1;
    result_now = {result_readback, result_data};
    check_outputs();

    if (offering && cycle == withdraw_cycle) begin
      offering = 0;
      withdraw_cycle = -1;
    end
    run_script();
    valid_in = offering;
    scrambled = offering && !ready_now && $urandom_range(999, 0) < scramble_permille;
    if (scrambled)
      valid_in = 1'($urandom);
    if (scrambled && !valid_in) begin
      event_continuous = 0;
      last_event_continuous = 0;
    end
    tower_take = valid_in && ready_now;

    if (tower_take && reset_on_take_armed) begin
      reset_on_take_armed = 0;
      schedule_reset(cycle, reset_on_take_length, reset_on_take_flags);
    end
    rst_now = !(cycle >= reset_first && cycle <= reset_last);
    if (!rst_now && reset_history[1] && reset_flags[1])
      first_access_cycle = reset_last + 3;
    if (reset_flags[2] && cycle == reset_last + 1)
      sink_mode = SINK_NONE;
    if (finishing)
      sink_mode = SINK_NONE;
    stall_now = sink_stall();
    result_take = result_valid_now && !stall_now;

    rst_n = rst_now;
    tower_valid = valid_in;
    if (valid_in && !scrambled) begin
      tower_start = offer_start;
      tower_config = offer_config;
      tower_data = offer_data;
    end else begin
      tower_start = 1'($urandom);
      tower_config = 1'($urandom);
      tower_data = 240'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end
    result_stall = stall_now;

    if (verbose)
      $display("cycle %0d rst %0b ready %0b valid %0b start %0b config %0b stall %0b rvalid %0b take %0b/%0b pending %0d pc %0d wait %0d", cycle,
               rst_now, ready_now, valid_in, tower_start, tower_config, stall_now, result_valid_now, tower_take,
               result_take, mandatory_pending, pc, wait_kind);
    if (result_take)
      take_result();
    if (tower_take) begin
      if (withdraw_cycle >= 0) begin
        fail($sformatf("word offered in the second reset cycle %0d taken", reset_first + 1));
        withdraw_cycle = -1;
      end
      take_tower_word();
      offering = 0;
    end
    count_unstalled();
    if (!rst_now && reset_history[1])
      reset_begins();

    if (tower_take || result_take)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    previous_ready = ready_now;
    previous_valid_in = valid_in;
    previous_stall = stall_now;
    previous_result_valid = result_valid_now;
    previous_result = result_now;
    if (stall_now)
      stalls_before++;
    reset_history = {reset_history[1], rst_now};
  endtask

  task automatic report();
    if (latency_count > 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    if (test_name == "workload") begin
      if (event_cycles_count == 0)
        fail("no back-to-back events measured");
      $display("FIGURE event_cycles_max %0d", event_cycles_max);
      $display("FIGURE event_cycles_min %0d", event_cycles_min);
    end
    $display("%s: %0d cycles, %0d stalled, %0d tower words, %0d events, %0d result words", test_name, cycle,
             stalls_before, words_taken, events_taken, results_taken);
    $display("%s: %0d events timed, %0d latencies, %0d resets in the run, %0d first words after reset timed", test_name,
             event_cycles_count, latency_count, resets_seen, first_accesses);
    if (errors == 0 && mandatory_pending == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    seed = 1;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");

    clk = 0;
    rst_n = 0;
    tower_valid = 0;
    tower_start = 0;
    tower_config = 0;
    tower_data = '0;
    result_stall = 0;
    scan_en = 0;
    scan_in = '0;

    pc = 0;
    replay_pc = 0;
    replay_left = 0;
    offering = 0;
    offer_start = 0;
    offer_config = 0;
    offer_data = '0;
    offer_since = 0;
    idle_left = 0;
    wait_kind = WAIT_NONE;
    gap_permille = 0;
    scramble_permille = 0;
    scrambled = 0;
    script_done = 0;
    reset_on_take_armed = 0;
    reset_on_take_length = 0;
    reset_on_take_flags = 0;
    reset_offer_armed = 0;
    withdraw_cycle = -1;
    initial_reset = 4;
    void'($value$plusargs("initial_reset=%d", initial_reset));
    reset_first = 0;
    reset_last = initial_reset - 1;
    reset_flags = 8'h02;
    reset_history = 2'b10;
    first_access_cycle = -1;
    sink_mode = SINK_NONE;
    sink_param = 0;
    sink_param2 = 0;
    hold_left = 0;
    pattern_start = -100;
    pattern_armed = 0;
    mandatory_pending = 0;
    in_event = 0;
    event_index = 0;
    previous_kind = KIND_NONE;
    previous_take = 0;
    ready_rule = RULE_DUE;
    unstalled_left = 0;
    config_base = 0;
    read_watch = 0;
    read_seen = 0;
    read_left = 0;
    config_gate = 0;
    words_owed = 0;
    current_tag = 0;
    event_continuous = 0;
    event_start = 0;
    event_start_stalls = 0;
    last_event_continuous = 0;
    last_event_start = 0;
    last_event_start_stalls = 0;
    for (int tag = 0; tag < 256; tag++) begin
      h0_cycle[tag] = 0;
      h0_stalls[tag] = 0;
      h0_live[tag] = 0;
      h0_continuous[tag] = 0;
    end
    cycle = 0;
    stalls_before = 0;
    quiet_cycles = 0;
    previous_ready = 0;
    previous_valid_in = 0;
    previous_stall = 0;
    previous_result_valid = 0;
    previous_result = '0;
    held_result = '0;
    errors = 0;
    event_cycles_min = 1 << 30;
    event_cycles_max = 0;
    event_cycles_count = 0;
    latency_max = 0;
    latency_count = 0;
    events_taken = 0;
    words_taken = 0;
    results_taken = 0;
    resets_seen = 0;
    first_accesses = 0;
    finishing = 0;
    finish_at = 0;

    load_script({"tests/cases/", test_name, ".txt"});

    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    // cycle 0 is the first reset cycle, set above
    forever begin
      @(negedge clk);
      cycle++;
      cycle_step();
      if (!finishing && script_done && wait_kind == WAIT_DRAIN && mandatory_pending == 0 && !offering) begin
        finishing = 1;
        finish_at = cycle + DRAIN_CYCLES;
      end
      if (finishing && cycle >= finish_at)
        break;
      if (quiet_cycles > QUIET_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d cycles, %0d results outstanding", QUIET_LIMIT, mandatory_pending));
        break;
      end
      if (cycle > CYCLE_LIMIT) begin
        fail("watchdog: run too long");
        break;
      end
    end
    report();
    $finish;
  end

endmodule
