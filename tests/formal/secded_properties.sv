// Correction and detection of the table word code over every data word and error position
module secded_properties (
  input logic [23:0] data,
  input logic [4:0] first,
  input logic [4:0] second
);

  logic [5:0] check;
  logic [29:0] codeword;
  logic [29:0] single;
  logic [29:0] double;

  logic [23:0] clean_data;
  logic [29:0] clean_word;
  logic clean_single;
  logic clean_uncorrectable;
  logic [23:0] single_data;
  logic [29:0] single_word;
  logic single_single;
  logic single_uncorrectable;
  logic [23:0] double_data;
  logic [29:0] double_word;
  logic double_single;
  logic double_uncorrectable;

  secded_encoder u_encoder (
    .data(data),
    .check(check)
  );

  assign codeword = {check, data};
  assign single = codeword ^ (30'(1) << first);
  assign double = single ^ (30'(1) << second);

  secded_decoder u_clean (
    .codeword(codeword),
    .data(clean_data),
    .corrected(clean_word),
    .single_error(clean_single),
    .uncorrectable(clean_uncorrectable)
  );

  secded_decoder u_single (
    .codeword(single),
    .data(single_data),
    .corrected(single_word),
    .single_error(single_single),
    .uncorrectable(single_uncorrectable)
  );

  secded_decoder u_double (
    .codeword(double),
    .data(double_data),
    .corrected(double_word),
    .single_error(double_single),
    .uncorrectable(double_uncorrectable)
  );

  always_comb begin
    // no error
    assert (clean_data == data);
    assert (clean_word == codeword);
    assert (!clean_single && !clean_uncorrectable);

    // one error, at any of the 30 positions
    if (first < 5'd30) begin
      assert (single_data == data);
      assert (single_word == codeword);
      assert (single_single && !single_uncorrectable);
    end

    // two errors at different positions: flagged, and passed as they came
    if (first < 5'd30 && second < 5'd30 && first != second) begin
      assert (double_uncorrectable && !double_single);
      assert (double_data == double[23:0]);
      assert (double_word == double);
    end
  end

endmodule
