// Bitwise two-of-three vote over the copies of a register, and a flag while they differ
module majority_vote #(
  parameter int WIDTH = 1
) (
  input  logic [2:0][WIDTH-1:0] copies,
  output logic [WIDTH-1:0] vote,
  output logic differ
);

  assign vote = (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
  assign differ = (copies[0] != copies[1]) | (copies[0] != copies[2]);

endmodule
