// Single-error correction and double-error detection of one table word, Hsiao (30,24) code.
// Bits 23 to 0 of a codeword are the data and bits 29 to 24 the check bits.
module secded_decoder (
  input  logic [29:0] codeword,
  output logic [23:0] data,
  output logic [29:0] corrected,
  output logic single_error,
  output logic uncorrectable
);

  // same columns as secded_encoder, data bit 23 first
  localparam logic [23:0][5:0] COLUMN = {
    6'b110111, 6'b111011, 6'b111101, 6'b111110,
    6'b111000, 6'b110100, 6'b101100, 6'b011100,
    6'b110010, 6'b101010, 6'b011010, 6'b100110,
    6'b010110, 6'b001110, 6'b110001, 6'b101001,
    6'b011001, 6'b100101, 6'b010101, 6'b001101,
    6'b100011, 6'b010011, 6'b001011, 6'b000111
  };

  logic [5:0] expected;
  logic [5:0] syndrome;
  logic [29:0] error;

  secded_encoder u_encoder (
    .data(codeword[23:0]),
    .check(expected)
  );

  assign syndrome = expected ^ codeword[29:24];

  // error position
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      error[i] = syndrome == COLUMN[i];
    end
    for (int j = 0; j < 6; j++) begin
      error[24+j] = syndrome == 6'(1 << j);
    end
  end

  // Every column has odd weight, so a double error leaves an even syndrome that matches none.
  assign single_error = |error;
  assign uncorrectable = (syndrome != '0) & !single_error;
  assign corrected = codeword ^ error;
  assign data = corrected[23:0];

endmodule
