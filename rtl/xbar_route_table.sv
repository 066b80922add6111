// Route table

module xbar_route_table
  import xbar_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic [2:0]                           tile_id,
  input  logic                                 write,
  input  logic [DEST_WIDTH-1:0]                write_address,
  input  logic [1:0]                           write_data,
  output logic [ROUTE_STATE_WIDTH-1:0]         state,
  input  logic [ROUTE_STATE_WIDTH-1:0]         voted,
  input  logic [PORTS-1:0][DEST_WIDTH-1:0]     dest,
  output logic [PORTS-1:0][PORTS-1:0]          route
);

  logic [AGENTS-1:0][1:0]    entry;
  logic [AGENTS-1:0][1:0]    voted_entry;
  logic [AGENTS-1:0][1:0]    entry_next;
  logic [AGENTS-1:0][1:0]    reset_entry;
  logic [2:0]                pair;

  assign state = entry;
  assign voted_entry = voted;

  // derive the reset contents from the tile number
  always_comb begin
    for (int d = 0; d < AGENTS; d++) begin
      pair = 3'(d / 2);
      if (pair == tile_id) begin
        reset_entry[d] = (d % 2 == 0) ? 2'd1 : 2'd2;
      end else if (pair > tile_id) begin
        reset_entry[d] = (tile_id == 3'd0 && pair == 3'd7) ? 2'd0 : 2'd3;
      end else begin
        reset_entry[d] = (tile_id == 3'd7 && pair == 3'd0) ? 2'd3 : 2'd0;
      end
    end
  end

  // load the reset contents, a ring write, or the vote
  always_comb begin
    for (int d = 0; d < AGENTS; d++) begin
      if (reset) begin
        entry_next[d] = reset_entry[d];
      end else if (write && write_address == DEST_WIDTH'(d)) begin
        entry_next[d] = write_data;
      end else begin
        entry_next[d] = voted_entry[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
  end

  // look up the voted destination of each input's oldest flit
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int q = 0; q < PORTS; q++) begin
        route[i][q] = voted_entry[dest[i]] == 2'(q);
      end
    end
  end

endmodule
