// Majority voter

module xbar_voter #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] copy0,
  input  logic [WIDTH-1:0] copy1,
  input  logic [WIDTH-1:0] copy2,
  output logic [WIDTH-1:0] voted,
  output logic [2:0]       differs
);

  assign voted = (copy0 & copy1) | (copy1 & copy2) | (copy0 & copy2);

  // flag each copy that disagrees with the vote on any bit
  assign differs[0] = |(copy0 ^ voted);
  assign differs[1] = |(copy1 ^ voted);
  assign differs[2] = |(copy2 ^ voted);

endmodule
