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
  input  logic [35:0] state_copy0,
  input  logic [35:0] state_copy1,
  input  logic [35:0] state_copy2,
  output logic [35:0] state,
  output logic [7:0]  step
);

  logic [15:0] interval;
  logic        enable;
  logic [35:0] state_voted;
  logic [15:0] count;
  logic [15:0] next_offset;
  logic [3:0]  next_tile;
  logic [15:0] spacing;
  logic [16:0] count_plus_one;
  logic        interval_end;
  logic        hit;
  logic        all_tiles;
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
    .WIDTH (36)
  ) u_vote_state (
    .copy0   (state_copy0),
    .copy1   (state_copy1),
    .copy2   (state_copy2),
    .voted   (state_voted),
    .differs ()
  );

  assign count = state_voted[35:20];
  assign next_offset = state_voted[19:4];
  assign next_tile = state_voted[3:0];

  // Tile i steps at i * (interval / 8) cycles into the interval. The offsets
  // are accumulated one tile at a time, which avoids eight multipliers.
  assign spacing = {3'd0, interval[15:3]};
  assign count_plus_one = {1'b0, count} + 17'd1;
  assign interval_end = count_plus_one >= {1'b0, interval};
  assign hit = (count == next_offset) & ~next_tile[3];

  // Below an interval of 8 every offset is zero, so all tiles step together.
  assign all_tiles = (spacing == 16'd0) & (count == 16'd0);

  // decode the step of each tile
  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      step_next[tile] = enable & ((hit & (next_tile[2:0] == tile[2:0])) | all_tiles);
    end
  end

  // advance the interval count and the next offset
  always_ff @(posedge clk) begin
    if (reset | ~enable | interval_end) begin
      state <= 36'd0;
    end else if (hit) begin
      state <= {count_plus_one[15:0], next_offset + spacing, next_tile + 4'd1};
    end else begin
      state <= {count_plus_one[15:0], next_offset, next_tile};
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
