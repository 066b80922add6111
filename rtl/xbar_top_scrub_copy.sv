// Scrub sequencer copy

module xbar_top_scrub_copy
  import xbar_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] interval_copy0,
  input  logic [15:0] interval_copy1,
  input  logic [15:0] interval_copy2,
  input  logic [2:0]  enable_copy,
  input  logic [34:0] state_copy0,
  input  logic [34:0] state_copy1,
  input  logic [34:0] state_copy2,
  output logic [34:0] state,
  output logic [7:0]  step
);

  logic [15:0] interval;
  logic        enable;
  logic [34:0] state_voted;
  logic [15:0] cycles_left;
  logic [12:0] gap;
  logic [3:0]  next_tile;
  logic        interval_end;
  logic        gap_end;
  logic [12:0] spacing;
  logic [15:0] interval_last;
  logic        due;
  logic        all_tiles;
  logic [12:0] gap_next;
  logic        gap_end_next;
  logic [3:0]  tile_after;
  logic [7:0]  step_next;

  // vote the settings and the state
  xbar_voter #(
    .WIDTH (16)
  ) u_vote_interval (
    .copy0   (interval_copy0),
    .copy1   (interval_copy1),
    .copy2   (interval_copy2),
    .voted   (interval),
    .differs ()
  );

  xbar_voter #(
    .WIDTH (1)
  ) u_vote_enable (
    .copy0   (enable_copy[0]),
    .copy1   (enable_copy[1]),
    .copy2   (enable_copy[2]),
    .voted   (enable),
    .differs ()
  );

  xbar_voter #(
    .WIDTH (35)
  ) u_vote_state (
    .copy0   (state_copy0),
    .copy1   (state_copy1),
    .copy2   (state_copy2),
    .voted   (state_voted),
    .differs ()
  );

  assign cycles_left = state_voted[34:19];
  assign gap = state_voted[18:6];
  assign next_tile = state_voted[5:2];
  assign interval_end = state_voted[1];
  assign gap_end = state_voted[0];

  // Count down both the interval and the gap to the next tile. Their zero
  // flags are registered a cycle ahead, so no decision waits for a count.
  // Tile i then steps i * spacing cycles into the interval. An interval of 0
  // acts as 1.
  assign spacing = interval[15:3];
  assign interval_last = (interval == 16'd0) ? 16'd0 : interval - 16'd1;
  assign due = gap_end & ~next_tile[3];

  // Below an interval of 8 every offset is zero, so all tiles step together.
  assign all_tiles = spacing == 13'd0;

  // decode the step of each tile
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      step_next[tile] = enable & due & ((next_tile[2:0] == tile[2:0]) | all_tiles);
    end
  end

  // move to the next tile after a step
  assign tile_after = all_tiles ? 4'd8 : next_tile + 4'd1;
  assign gap_next = due ? spacing - 13'd1 : (gap_end ? gap : gap - 13'd1);
  assign gap_end_next = due ? (spacing == 13'd1) : (gap_end | (gap == 13'd1));

  // Hold the last cycle of an interval with every tile done while in reset or
  // disabled, so the first enabled cycle starts a new interval.
  always_ff @(posedge clk) begin
    if (reset | ~enable) begin
      state <= {16'd0, 13'd0, 4'd8, 1'b1, 1'b1};
    end else if (interval_end) begin
      state <= {interval_last, 13'd0, 4'd0, interval_last == 16'd0, 1'b1};
    end else if (due) begin
      state <= {cycles_left - 16'd1, gap_next, tile_after, cycles_left == 16'd1, gap_end_next};
    end else begin
      state <= {cycles_left - 16'd1, gap_next, next_tile, cycles_left == 16'd1, gap_end_next};
    end
  end

  // register the steps
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 8'd0;
    end else begin
      step <= step_next;
    end
  end

endmodule
