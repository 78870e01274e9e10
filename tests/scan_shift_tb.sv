// Scan shift through every chain of a netlist, against the chain order that the stitch wrote
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 416;
  localparam int SHOWN_ERRORS = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic tower_valid = 1'b0;
  logic tower_start = 1'b0;
  logic tower_config = 1'b0;
  logic [239:0] tower_data = '0;
  logic tower_ready;
  logic result_valid;
  logic result_readback;
  logic [79:0] result_data;
  // Every functional clock gate enable is held off, so the chains shift only if the gates
  // open on their test enable.
  logic result_stall = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];

  // Alternating bits, a walking one, a walking zero and a pseudo-random tail, each placed
  // differently in every chain, so that two chains crossed over do not shift the same bits.
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
      for (int k = 0; k < PATTERN_BITS; k++) begin
        if (k < 32) begin
          pattern[chain][k] = (k[0] ^ chain[0]);
        end else if (k < 96) begin
          pattern[chain][k] = (k == 40 + 3 * chain);
        end else if (k < 160) begin
          pattern[chain][k] = (k != 104 + 3 * chain);
        end else begin
          lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
          pattern[chain][k] = lfsr[0];
        end
      end
    end
  endfunction

  // Chain table: "chain INDEX SCAN_IN SCAN_OUT LENGTH INVERSIONS" lines
  function automatic int read_chains(string path);
    int file;
    int found = 0;
    string line;
    string scan_in_name;
    string scan_out_name;
    int index;
    int length;
    int inversions;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot read the chain table %s", path);
      return -1;
    end
    foreach (chain_length[chain]) chain_length[chain] = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d %s %s %d %d", index, scan_in_name, scan_out_name, length, inversions) == 5) begin
        if (index < 0 || index >= CHAINS || length <= 0) begin
          $display("SCAN SHIFT FAIL: chain table line not understood: %s", line);
          return -1;
        end
        chain_length[index] = length;
        chain_inverts[index] = inversions[0];
        found++;
      end
    end
    $fclose(file);
    return found;
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    string chains_path;
    int found;
    int longest;
    int flops;
    int failed;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE given");
      $fatal(1);
    end
    found = read_chains(chains_path);
    if (found != CHAINS) begin
      $display("SCAN SHIFT FAIL: %0d chains in %s, expected %0d", found, chains_path, CHAINS);
      $fatal(1);
    end
    longest = 0;
    flops = 0;
    foreach (chain_length[chain]) begin
      if (chain_length[chain] == 0) begin
        $display("SCAN SHIFT FAIL: chain %0d missing from %s", chain, chains_path);
        $fatal(1);
      end
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      flops += chain_length[chain];
    end
    make_patterns();

    // shift
    // Bit k enters at the edge after negedge k and leaves at scan_out after LENGTH edges.
    for (int edge_count = 0; edge_count < PATTERN_BITS + longest; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int leaving = edge_count - chain_length[chain];
        if (leaving >= 0 && leaving < PATTERN_BITS) begin
          automatic logic expected = pattern[chain][leaving] ^ chain_inverts[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < SHOWN_ERRORS) begin
              $display("chain %0d: bit %0d left as %b after %0d edges, expected %b",
                       chain, leaving, scan_out[chain], edge_count, expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = (edge_count < PATTERN_BITS) ? pattern[chain][edge_count] : 1'b0;
      end
    end

    // verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0 || checked[chain] != PATTERN_BITS) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, chain_length[chain],
                 errors[chain], checked[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains do not shift their pattern", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits through each", CHAINS, flops, PATTERN_BITS);
    $finish;
  end

endmodule
