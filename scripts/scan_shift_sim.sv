// Scan shift testbench

`ifndef SCAN_DUT
`define SCAN_DUT xbar_tile
`endif

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int MAX_LENGTH = 8192;
  parameter int GUARD = 16;

  localparam int HISTORY = 4 * MAX_LENGTH + 8 * GUARD;

  logic              clk_core = 1'b0;
  logic              clk_ring = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs other than clocks and resets float, since shift
  // ignores them. The scan enable keeps every flop on its SI input.
  `SCAN_DUT u_dut (
    .clk_core   (clk_core),
    .clk_ring   (clk_ring),
    .rst_core_n (1'b1),
    .rst_ring_n (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk_core = ~clk_core;

  bit          history [CHAINS][HISTORY];
  int          length [CHAINS];
  bit          invert [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknowns [CHAINS];
  int          cycle;
  int          errors;
  int          walk;
  int          found;
  bit          record_rest;
  bit          measuring;
  logic        rest [CHAINS];
  logic [15:0] lfsr [CHAINS];

  // Drive one shift cycle: sample scan_out after the last rising edge, then
  // present the next bit on every scan_in. Bit n is captured at edge n+1.
  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge clk_core);
    for (int c = 0; c < CHAINS; c++) begin
      if (record_rest) begin
        rest[c] = scan_out[c];
        if ($isunknown(rest[c])) begin
          $display("scan_shift: chain %0d: scan_out is %b after the flush", c, rest[c]);
          errors++;
        end
      end else if (measuring && length[c] == 0 && scan_out[c] !== rest[c]) begin
        length[c] = cycle - walk;
        invert[c] = rest[c];
        found++;
        $display("scan_shift: chain %0d: %0d flops, %s", c, length[c],
                 invert[c] ? "inverting" : "not inverting");
      end
      if (length[c] > 0 && cycle >= length[c]) begin
        compared[c]++;
        if ($isunknown(scan_out[c])) begin
          unknowns[c]++;
          if (unknowns[c] <= 3)
            $display("scan_shift: chain %0d: unknown value at cycle %0d", c, cycle);
        end else if (scan_out[c] !== (history[c][cycle - length[c]] ^ invert[c])) begin
          mismatches[c]++;
          if (mismatches[c] <= 3)
            $display("scan_shift: chain %0d: scan_out %b at cycle %0d, expected %b", c, scan_out[c],
                     cycle, history[c][cycle - length[c]] ^ invert[c]);
        end
      end
    end
    if (cycle >= HISTORY) begin
      $display("scan_shift: history of %0d cycles exceeded", HISTORY);
      $fatal(1, "FAIL");
    end
    for (int c = 0; c < CHAINS; c++)
      history[c][cycle] = bits[c];
    scan_in = bits;
    cycle++;
  endtask

  initial begin
    int                longest;
    logic [CHAINS-1:0] bits;

    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      lfsr[c] = 16'hACE1 ^ 16'(c * 16'h1357);
    end
    cycle = 0;
    errors = 0;
    found = 0;
    record_rest = 1'b0;
    measuring = 1'b0;

    // Flush every chain with zeros
    $display("scan_shift: %0d chains, flushing %0d cycles with zeros", CHAINS, MAX_LENGTH + GUARD);
    repeat (MAX_LENGTH + GUARD) shift('0);

    // Walk a single one through every chain and time its arrival
    $display("scan_shift: walking one, at most %0d cycles", MAX_LENGTH);
    walk = cycle;
    record_rest = 1'b1;
    shift('1);
    record_rest = 1'b0;
    if (errors > 0)
      $fatal(1, "FAIL");
    measuring = 1'b1;
    while (found < CHAINS && cycle <= walk + MAX_LENGTH)
      shift('0);
    measuring = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $display("scan_shift: chain %0d: the walking one never reached scan_out[%0d]", c, c);
        errors++;
      end
    end
    if (errors > 0)
      $fatal(1, "FAIL");

    longest = 0;
    for (int c = 0; c < CHAINS; c++)
      longest = (length[c] > longest) ? length[c] : longest;

    // Shift an alternating pattern longer than the longest chain
    $display("scan_shift: alternating pattern, %0d cycles", longest + GUARD);
    for (int i = 0; i < longest + GUARD; i++)
      shift({CHAINS{i[0]}});

    // Shift a pseudo-random pattern, different on every chain
    $display("scan_shift: pseudo-random pattern, %0d cycles", longest + GUARD);
    for (int i = 0; i < longest + GUARD; i++) begin
      for (int c = 0; c < CHAINS; c++) begin
        bits[c] = lfsr[c][0];
        lfsr[c] = {1'b0, lfsr[c][15:1]} ^ (lfsr[c][0] ? 16'hB400 : 16'h0000);
      end
      shift(bits);
    end

    // Unload the last pattern with zeros behind it
    $display("scan_shift: unloading, %0d cycles", longest + 1);
    repeat (longest + 1) shift('0);

    // Report each chain
    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_shift: chain %0d length %0d inversions %s compared %0d mismatches %0d unknown %0d",
               c, length[c], invert[c] ? "odd" : "even", compared[c], mismatches[c], unknowns[c]);
      errors += mismatches[c] + unknowns[c];
    end
    if (errors > 0)
      $fatal(1, "FAIL");
    $display("scan_shift: every chain shifted clean");
    $finish;
  end

endmodule
