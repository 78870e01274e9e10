// Result register and the valid/stall handshake
module result_output
  import met_pkg::*;
(
  input  logic clk,
  input  logic run,
  input  logic reset_active,
  input  logic port_reset,
  input  logic test_enable,
  input  logic event_valid,
  input  logic [RESULT_BITS-1:0] event_word,
  input  logic readback_valid,
  input  logic [ENTRY_BITS+ADDRESS_BITS-1:0] readback_word,
  output logic result_valid,
  output logic result_readback,
  output logic [RESULT_BITS-1:0] result_data
);

  logic valid_q;
  logic load;
  logic word_enable;
  logic valid_enable;
  logic word_clk;
  logic valid_clk;

  assign load = event_valid | readback_valid;

  // word and read-back flag, kept while nothing new arrives
  assign word_enable = (load & run) | reset_active;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(word_enable),
    .test_enable(test_enable),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (reset_active) begin
      result_data <= '0;
      result_readback <= 1'b0;
    end else if (readback_valid) begin
      result_data <= RESULT_BITS'(readback_word);
      result_readback <= 1'b1;
    end else begin
      result_data <= event_word;
      result_readback <= 1'b0;
    end
  end

  // valid, which changes only when a word is loaded or while one is offered
  assign valid_enable = ((load | valid_q) & run) | reset_active;

  clock_gate u_valid_gate (
    .clk(clk),
    .enable(valid_enable),
    .test_enable(test_enable),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset_active) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load;
    end
  end

  assign result_valid = valid_q & !port_reset;

endmodule
