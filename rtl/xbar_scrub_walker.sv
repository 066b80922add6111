// Scrub walker of one port

module xbar_scrub_walker
  import xbar_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scrub_step,
  input  logic                         rx_valid,
  input  logic [FIFO_DEPTH-1:0]        occupied,
  output logic [SCRUB_STATE_WIDTH-1:0] state,
  input  logic [SCRUB_STATE_WIDTH-1:0] voted,
  output logic [FIFO_DEPTH-1:0]        select,
  output logic                         act
);

  localparam logic [FIFO_DEPTH-1:0] FIRST_SLOT = FIFO_DEPTH'(1);

  logic [FIFO_DEPTH-1:0] pointer;
  logic                  pending;
  logic [FIFO_DEPTH-1:0] voted_pointer;
  logic                  voted_pending;
  logic [FIFO_DEPTH-1:0] pointer_next;
  logic                  pending_next;
  logic                  ready;
  logic [FIFO_DEPTH-1:0] candidate;
  logic                  passed_empty;
  logic                  found;

  assign state = {pending, pointer};
  assign {voted_pending, voted_pointer} = voted;

  // Select the slot from registers alone, and let an incoming flit only
  // hold back the write, so that rx_valid stays off the read path.
  assign ready = voted_pending & ~reset;
  assign act = ready & ~rx_valid;

  // find the first occupied slot at or after the pointer
  always_comb begin
    for (int s = 0; s < FIFO_DEPTH; s++) begin
      candidate[s] = 1'b0;
      for (int distance = 0; distance < FIFO_DEPTH; distance++) begin
        passed_empty = 1'b1;
        for (int j = 1; j <= distance; j++) begin
          passed_empty = passed_empty & ~occupied[(s - j + FIFO_DEPTH) % FIFO_DEPTH];
        end
        candidate[s] = candidate[s] | (voted_pointer[(s - distance + FIFO_DEPTH) % FIFO_DEPTH] & passed_empty);
      end
      candidate[s] = candidate[s] & occupied[s];
    end
  end

  assign found = |candidate;
  assign select = {FIFO_DEPTH{ready}} & candidate;

  // move past the scrubbed slot, and end the step either way
  assign pointer_next = reset ? FIRST_SLOT : (act & found) ? {candidate[FIFO_DEPTH-2:0], candidate[FIFO_DEPTH-1]} : voted_pointer;
  assign pending_next = ~reset & (scrub_step | (voted_pending & ~act));

  always_ff @(posedge clk) begin
    pointer <= pointer_next;
    pending <= pending_next;
  end

endmodule
