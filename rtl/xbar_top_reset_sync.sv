// Triplicated reset synchronizer

module xbar_top_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic [2:0] synced;
  logic       released;

  // sample the pin in three copies
  xbar_sync2 u_sync0 (
    .clk (clk),
    .d   (reset_n),
    .q   (synced[0])
  );

  xbar_sync2 u_sync1 (
    .clk (clk),
    .d   (reset_n),
    .q   (synced[1])
  );

  xbar_sync2 u_sync2 (
    .clk (clk),
    .d   (reset_n),
    .q   (synced[2])
  );

  xbar_voter #(
    .WIDTH (1)
  ) u_vote (
    .copy0   (synced[0]),
    .copy1   (synced[1]),
    .copy2   (synced[2]),
    .voted   (released),
    .differs ()
  );

  assign reset = ~released;

endmodule
