// Scrub sequencer

module xbar_scrub_sequencer
  import xbar_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] interval_copy0,
  input  logic [15:0] interval_copy1,
  input  logic [15:0] interval_copy2,
  input  logic [2:0]  enable_copy,
  output logic [7:0]  scrub_step
);

  logic [34:0] state_copy0;
  logic [34:0] state_copy1;
  logic [34:0] state_copy2;
  logic [7:0]  step_copy0;
  logic [7:0]  step_copy1;
  logic [7:0]  step_copy2;

  // three copies of the interval count
  xbar_top_scrub_copy u_copy0 (
    .clk            (clk),
    .reset          (reset),
    .interval_copy0 (interval_copy0),
    .interval_copy1 (interval_copy1),
    .interval_copy2 (interval_copy2),
    .enable_copy    (enable_copy),
    .state_copy0    (state_copy0),
    .state_copy1    (state_copy1),
    .state_copy2    (state_copy2),
    .state          (state_copy0),
    .step           (step_copy0)
  );

  xbar_top_scrub_copy u_copy1 (
    .clk            (clk),
    .reset          (reset),
    .interval_copy0 (interval_copy0),
    .interval_copy1 (interval_copy1),
    .interval_copy2 (interval_copy2),
    .enable_copy    (enable_copy),
    .state_copy0    (state_copy0),
    .state_copy1    (state_copy1),
    .state_copy2    (state_copy2),
    .state          (state_copy1),
    .step           (step_copy1)
  );

  xbar_top_scrub_copy u_copy2 (
    .clk            (clk),
    .reset          (reset),
    .interval_copy0 (interval_copy0),
    .interval_copy1 (interval_copy1),
    .interval_copy2 (interval_copy2),
    .enable_copy    (enable_copy),
    .state_copy0    (state_copy0),
    .state_copy1    (state_copy1),
    .state_copy2    (state_copy2),
    .state          (state_copy2),
    .step           (step_copy2)
  );

  // vote the steps at the outputs
  xbar_voter #(
    .WIDTH (8)
  ) u_vote_step (
    .copy0   (step_copy0),
    .copy1   (step_copy1),
    .copy2   (step_copy2),
    .voted   (scrub_step),
    .differs ()
  );

endmodule
