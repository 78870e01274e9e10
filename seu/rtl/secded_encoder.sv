// Check bits of one table word, Hsiao (30,24) code
module secded_encoder (
  input  logic [23:0] data,
  output logic [5:0] check
);

  // Columns of the check matrix, data bit 23 first. Bits 0 to 19 take the twenty columns of
  // weight three and bits 20 to 23 four of weight five, which keeps every row at 13 or 14 inputs.
  localparam logic [23:0][5:0] COLUMN = {
    6'b110111, 6'b111011, 6'b111101, 6'b111110,
    6'b111000, 6'b110100, 6'b101100, 6'b011100,
    6'b110010, 6'b101010, 6'b011010, 6'b100110,
    6'b010110, 6'b001110, 6'b110001, 6'b101001,
    6'b011001, 6'b100101, 6'b010101, 6'b001101,
    6'b100011, 6'b010011, 6'b001011, 6'b000111
  };

  always_comb begin
    check = '0;
    for (int i = 0; i < 24; i++) begin
      check = check ^ (COLUMN[i] & {6{data[i]}});
    end
  end

endmodule
