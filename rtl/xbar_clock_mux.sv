// Test clock mux

module xbar_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;
  logic func_leg_n;
  logic test_leg_n;

  // Build the mux from kit gates so that case analysis on test_mode turns
  // one leg into a constant and the timer sees only the selected clock.
  INVx2_ASAP7_75t_L u_select_inverter (
    .A  (test_mode),
    .Y  (test_mode_n)
  );

  NAND2x1_ASAP7_75t_L u_func_leg (
    .A  (clk_func),
    .B  (test_mode_n),
    .Y  (func_leg_n)
  );

  NAND2x1_ASAP7_75t_L u_test_leg (
    .A  (clk_test),
    .B  (test_mode),
    .Y  (test_leg_n)
  );

  NAND2x2_ASAP7_75t_L u_output (
    .A  (func_leg_n),
    .B  (test_leg_n),
    .Y  (clk_out)
  );

endmodule
