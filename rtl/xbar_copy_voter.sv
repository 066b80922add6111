// Feedback voter of one copy

module xbar_copy_voter #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] own,
  input  logic [WIDTH-1:0] peer1,
  input  logic [WIDTH-1:0] peer2,
  output logic [WIDTH-1:0] voted,
  output logic             differs
);

  assign voted = (own & peer1) | (peer1 & peer2) | (own & peer2);

  // flag this copy only, since each copy votes for itself
  assign differs = |(own ^ voted);

endmodule
