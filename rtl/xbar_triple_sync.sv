// Triplicated synchronizer

module xbar_triple_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [2:0] synced;
  logic [2:0] unused_differs;

  xbar_sync2 u_sync0 (
    .clk (clk),
    .d   (d),
    .q   (synced[0])
  );

  xbar_sync2 u_sync1 (
    .clk (clk),
    .d   (d),
    .q   (synced[1])
  );

  xbar_sync2 u_sync2 (
    .clk (clk),
    .d   (d),
    .q   (synced[2])
  );

  // The flags stay out of the mismatch count because the three copies can
  // sample an asynchronous edge a cycle apart.
  xbar_voter #(
    .WIDTH (1)
  ) u_voter (
    .copy0   (synced[0]),
    .copy1   (synced[1]),
    .copy2   (synced[2]),
    .voted   (q),
    .differs (unused_differs)
  );

endmodule
