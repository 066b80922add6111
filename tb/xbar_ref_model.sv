// Fabric reference model

package xbar_ref_model;

  localparam int PORTS = 4;
  localparam int AGENTS = 16;
  localparam int TILES = 8;
  localparam int FIFO_DEPTH = 5;
  localparam int CREDIT_LIMIT = 7;

  // initial credits are registered at edges R+8 to R+12
  localparam int CREDIT_FIRST = 8;
  localparam int CREDIT_LAST = 12;

  typedef logic [65:0] flit_t;
  typedef logic [47:0] frame_t;

  // frame status
  localparam logic [1:0] STATUS_IDLE = 2'd0;
  localparam logic [1:0] STATUS_REQUEST = 2'd1;
  localparam logic [1:0] STATUS_DONE = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // idle frame: status 0 and the parity bit set, so its parity is wrong
  localparam logic [47:0] FRAME_IDLE = 48'h1000_0000_0000;

  // register map
  localparam int ADDR_ROUTE_LAST = 8'h0F;
  localparam int ADDR_MISMATCH0 = 8'h10;
  localparam int ADDR_MISMATCH2 = 8'h12;
  localparam int ADDR_TILE_INFO = 8'h13;
  localparam int NODE_TOP = 8;
  localparam int ADDR_SCRUB_INTERVAL = 8'h00;
  localparam int ADDR_SCRUB_ENABLE = 8'h01;

  // Flit fields

  function automatic bit flit_head(flit_t flit);
    return flit[65] === 1'b1;
  endfunction

  function automatic bit flit_tail(flit_t flit);
    return flit[64] === 1'b1;
  endfunction

  function automatic int flit_dest(flit_t flit);
    return int'(flit[3:0]);
  endfunction

  function automatic int flit_source(flit_t flit);
    return int'(flit[7:4]);
  endfunction

  function automatic int flit_serial(flit_t flit);
    return int'(flit[23:8]);
  endfunction

  // Ring frames

  function automatic frame_t frame_make(logic [1:0] status, bit write, int node, int addr,
                                        logic [31:0] data);
    frame_t frame;
    frame = {status, write, 1'b0, 4'(node), 8'(addr), data};
    frame[44] = ^frame[45:0];
    return frame;
  endfunction

  function automatic bit frame_parity_ok(frame_t frame);
    return (^frame[45:0]) === 1'b0;
  endfunction

  function automatic logic [1:0] frame_status(frame_t frame);
    return frame[47:46];
  endfunction

  function automatic bit frame_write(frame_t frame);
    return frame[45];
  endfunction

  function automatic int frame_node(frame_t frame);
    return int'(frame[43:40]);
  endfunction

  function automatic int frame_addr(frame_t frame);
    return int'(frame[39:32]);
  endfunction

  function automatic string frame_text(frame_t frame);
    string status_name[4] = '{"idle", "request", "done", "error"};
    string kind;
    string parity;
    if ($isunknown(frame))
      return $sformatf("frame %h", frame);
    kind = frame[45] ? "write" : "read";
    parity = frame_parity_ok(frame) ? "good" : "bad";
    return $sformatf("%s %s node %0d addr 0x%02h data 0x%08h parity %s",
                     status_name[frame[47:46]], kind, frame[43:40], frame[39:32], frame[31:0],
                     parity);
  endfunction

  // Route table after a core reset

  function automatic int reset_route(int tile, int agent);
    int agent_tile;
    agent_tile = agent / 2;
    if (agent == 2 * tile)
      return 1;
    if (agent == 2 * tile + 1)
      return 2;
    if (tile == 7 && agent_tile == 0)
      return 3;
    if (tile == 0 && agent_tile == 7)
      return 0;
    if (agent_tile > tile)
      return 3;
    return 0;
  endfunction

  function automatic logic [31:0] tile_info(int tile);
    return 32'(tile) | (32'(FIFO_DEPTH) << 8);
  endfunction

  // Packet and its expected flits

  class xbar_packet;
    int source;
    int dest;
    int serial;
    flit_t flits[$];
    longint sent_edge[$];
    longint queued_edge;

    function new(int source, int dest, int serial);
      this.source = source;
      this.dest = dest;
      this.serial = serial;
    endfunction

    function int length();
      return flits.size();
    endfunction

    function string name();
      return $sformatf("packet %0d->%0d #%0d (%0d flits)", source, dest, serial, flits.size());
    endfunction
  endclass

  // Delivery scoreboard
  //
  // Packets are expected per source and destination in the order they were queued.
  // Each receiving link must carry a packet's flits back to back.

  class xbar_scoreboard;
    xbar_packet pending[int][$];
    bit reorder[int];
    xbar_packet active[int];
    int active_index[int];
    longint packets_delivered;
    longint flits_delivered;
    longint packets_expected;
    int last_source;

    function int key(int source, int dest);
      return source * AGENTS + dest;
    endfunction

    function void expect_packet(xbar_packet packet);
      pending[key(packet.source, packet.dest)].push_back(packet);
      packets_expected++;
    endfunction

    // Packets of this pair may overtake each other, for example across a route change
    function void allow_reorder(int source, int dest, bit allow);
      reorder[key(source, dest)] = allow;
    endfunction

    // Check one delivered flit; returns an error text or ""
    function string deliver(int link, flit_t flit, output longint sent_edge);
      xbar_packet packet;
      int index;
      int pair;
      int found;
      sent_edge = -1;

      // continue a packet in progress on this link
      if (active.exists(link)) begin
        packet = active[link];
        index = active_index[link];
        if (flit !== packet.flits[index]) begin
          if (flit_head(flit) && !$isunknown(flit))
            return $sformatf("link %0d: head %h interleaved into %s at flit %0d", link, flit,
                             packet.name(), index);
          return $sformatf("link %0d: %s flit %0d expected %h got %h", link, packet.name(),
                           index, packet.flits[index], flit);
        end
        sent_edge = packet.sent_edge.size() > index ? packet.sent_edge[index] : -1;
        last_source = packet.source;
        flits_delivered++;
        if (index + 1 == packet.flits.size()) begin
          active.delete(link);
          active_index.delete(link);
          packets_delivered++;
        end else begin
          active_index[link] = index + 1;
        end
        return "";
      end

      // start a packet
      if ($isunknown(flit))
        return $sformatf("link %0d: unknown flit %h", link, flit);
      if (!flit_head(flit))
        return $sformatf("link %0d: %s flit %h outside any packet", link,
                         flit_tail(flit) ? "tail" : "body", flit);
      pair = key(flit_source(flit), flit_dest(flit));
      if (!pending.exists(pair) || pending[pair].size() == 0)
        return $sformatf("link %0d: unexpected head %h (no packet %0d->%0d pending)", link, flit,
                         flit_source(flit), flit_dest(flit));
      found = -1;
      if (reorder.exists(pair) && reorder[pair]) begin
        foreach (pending[pair][i])
          if (found < 0 && pending[pair][i].flits[0] === flit)
            found = i;
      end else if (pending[pair][0].flits[0] === flit) begin
        found = 0;
      end
      if (found < 0)
        return $sformatf("link %0d: head %h out of order, expected %s head %h", link, flit,
                         pending[pair][0].name(), pending[pair][0].flits[0]);
      packet = pending[pair][found];
      pending[pair].delete(found);
      sent_edge = packet.sent_edge.size() > 0 ? packet.sent_edge[0] : -1;
      last_source = packet.source;
      flits_delivered++;
      if (packet.flits.size() > 1) begin
        active[link] = packet;
        active_index[link] = 1;
      end else begin
        packets_delivered++;
      end
      return "";
    endfunction

    // The flits of the packet in progress on a link and every pending packet are lost
    function void clear();
      pending.delete();
      active.delete();
      active_index.delete();
    endfunction

    function int outstanding();
      int count;
      count = active.num();
      foreach (pending[pair])
        count += pending[pair].size();
      return count;
    endfunction

    function string first_outstanding();
      foreach (active[link])
        return $sformatf("%s in progress on link %0d", active[link].name(), link);
      foreach (pending[pair])
        if (pending[pair].size() > 0)
          return $sformatf("%s not delivered", pending[pair][0].name());
      return "";
    endfunction
  endclass

  // Tile model
  //
  // Cycle model of one tile's switch and its register map. step() takes the inputs
  // sampled at an edge and gives what the tile loads into its output registers at that
  // edge, seen at the pins in the following cycle.

  class xbar_tile_model;
    int tile_id;
    flit_t fifo[PORTS][$];
    longint fifo_edge[PORTS][$];
    int lock[PORTS];
    int pointer[PORTS];
    int credit[PORTS];
    logic [1:0] route[AGENTS];
    flit_t last_flit[PORTS];
    int edges_since_reset;

    // pending route write, either not yet or already in effect
    bit pending;
    int pending_dest;
    logic [1:0] pending_port;
    bit pending_applied;

    // outputs loaded at the last edge
    logic [PORTS-1:0] out_valid;
    logic [PORTS-1:0][65:0] out_flit;
    logic [PORTS-1:0] out_credit;
    int out_source[PORTS];
    longint out_written[PORTS];
    logic [PORTS-1:0] out_discard;
    string breach;

    function new(int tile_id);
      this.tile_id = tile_id;
      reset();
      pending = 0;
    endfunction

    function void reset();
      for (int port = 0; port < PORTS; port++) begin
        fifo[port].delete();
        fifo_edge[port].delete();
        lock[port] = -1;
        pointer[port] = 0;
        credit[port] = 0;
        last_flit[port] = '0;
        out_source[port] = -1;
        out_written[port] = -1;
      end
      for (int agent = 0; agent < AGENTS; agent++)
        route[agent] = 2'(reset_route(tile_id, agent));
      edges_since_reset = 0;
      out_valid = '0;
      out_flit = '0;
      out_credit = '0;
      out_discard = '0;
      breach = "";
    endfunction

    function xbar_tile_model clone();
      xbar_tile_model copy;
      copy = new(tile_id);
      copy.fifo = fifo;
      copy.fifo_edge = fifo_edge;
      copy.lock = lock;
      copy.pointer = pointer;
      copy.credit = credit;
      copy.route = route;
      copy.last_flit = last_flit;
      copy.edges_since_reset = edges_since_reset;
      copy.pending = pending;
      copy.pending_dest = pending_dest;
      copy.pending_port = pending_port;
      copy.pending_applied = pending_applied;
      copy.out_valid = out_valid;
      copy.out_flit = out_flit;
      copy.out_credit = out_credit;
      copy.out_source = out_source;
      copy.out_written = out_written;
      copy.out_discard = out_discard;
      copy.breach = breach;
      return copy;
    endfunction

    function bit holds_lock(int input_port);
      foreach (lock[output_port])
        if (lock[output_port] == input_port)
          return 1;
      return 0;
    endfunction

    function int occupancy(int input_port);
      return fifo[input_port].size();
    endfunction

    function bit idle();
      foreach (fifo[port])
        if (fifo[port].size() > 0 || lock[port] >= 0)
          return 0;
      return 1;
    endfunction

    // One clk_core edge
    function void step(logic [PORTS-1:0] rx_valid, logic [PORTS-1:0][65:0] rx_flit,
                       logic [PORTS-1:0] tx_credit, longint edge_number);
      int lock_before[PORTS];
      bit locked_input[PORTS];
      bit dequeue[PORTS];
      bit full_before[PORTS];
      int winner;
      int candidate;
      flit_t front;

      edges_since_reset++;
      breach = "";
      lock_before = lock;
      out_valid = '0;
      out_credit = '0;
      out_discard = '0;
      for (int port = 0; port < PORTS; port++) begin
        locked_input[port] = 0;
        dequeue[port] = 0;
        out_source[port] = -1;
        out_written[port] = -1;
        full_before[port] = fifo[port].size() >= FIFO_DEPTH;
      end
      foreach (lock_before[output_port])
        if (lock_before[output_port] >= 0)
          locked_input[lock_before[output_port]] = 1;

      // discard body and tail flits at inputs without a lock
      for (int port = 0; port < PORTS; port++)
        if (fifo[port].size() > 0 && !flit_head(fifo[port][0]) && !locked_input[port]) begin
          dequeue[port] = 1;
          out_discard[port] = 1;
        end

      // arbitrate each output
      for (int output_port = 0; output_port < PORTS; output_port++) begin
        winner = -1;
        if (lock_before[output_port] >= 0) begin
          if (fifo[lock_before[output_port]].size() > 0)
            winner = lock_before[output_port];
        end else begin
          for (int offset = 0; offset < PORTS && winner < 0; offset++) begin
            candidate = (pointer[output_port] + offset) % PORTS;
            if (fifo[candidate].size() > 0 && !locked_input[candidate] && !dequeue[candidate]) begin
              front = fifo[candidate][0];
              if (flit_head(front) && route[flit_dest(front)] == output_port)
                winner = candidate;
            end
          end
        end

        if (winner >= 0 && credit[output_port] + int'(tx_credit[output_port]) > 0) begin
          front = fifo[winner][0];
          out_valid[output_port] = 1'b1;
          out_flit[output_port] = front;
          out_source[output_port] = winner;
          out_written[output_port] = fifo_edge[winner][0];
          dequeue[winner] = 1;
          if (lock_before[output_port] < 0) begin
            pointer[output_port] = (winner + 1) % PORTS;
            if (!flit_tail(front))
              lock[output_port] = winner;
          end else if (flit_tail(front)) begin
            lock[output_port] = -1;
          end
          credit[output_port] += int'(tx_credit[output_port]) - 1;
        end else begin
          out_flit[output_port] = last_flit[output_port];
          credit[output_port] += int'(tx_credit[output_port]);
        end
        if (credit[output_port] > CREDIT_LIMIT)
          breach = $sformatf("credit counter of output %0d above %0d", output_port, CREDIT_LIMIT);
        last_flit[output_port] = out_flit[output_port];
      end

      // free the slots and return their credits
      for (int port = 0; port < PORTS; port++)
        if (dequeue[port]) begin
          void'(fifo[port].pop_front());
          void'(fifo_edge[port].pop_front());
          out_credit[port] = 1'b1;
        end
      if (edges_since_reset >= CREDIT_FIRST && edges_since_reset <= CREDIT_LAST)
        out_credit = '1;

      // write the incoming flits
      for (int port = 0; port < PORTS; port++)
        if (rx_valid[port] === 1'b1) begin
          if (full_before[port]) begin
            breach = $sformatf("flit written into full FIFO %0d", port);
          end else begin
            fifo[port].push_back(rx_flit[port]);
            fifo_edge[port].push_back(edge_number);
          end
        end
    endfunction

    // Pending route write

    function void route_write_begin(int dest, logic [1:0] port);
      pending = 1;
      pending_dest = dest;
      pending_port = port;
      pending_applied = 0;
    endfunction

    function xbar_tile_model with_pending_applied();
      xbar_tile_model copy;
      copy = clone();
      copy.route[pending_dest] = pending_port;
      copy.pending_applied = 1;
      return copy;
    endfunction

    function bit route_write_open();
      return pending && !pending_applied;
    endfunction

    function void route_write_end(bit error);
      if (pending && !error)
        route[pending_dest] = pending_port;
      pending = 0;
      pending_applied = 0;
    endfunction

    // Register access as the tile answers it; applies a write without error
    function bit access(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata);
      rdata = '0;
      if (addr <= ADDR_ROUTE_LAST) begin
        if (write)
          route[addr] = wdata[1:0];
        else
          rdata = 32'(route[addr]);
        return 0;
      end
      if (addr >= ADDR_MISMATCH0 && addr <= ADDR_MISMATCH2)
        return 0;
      if (addr == ADDR_TILE_INFO) begin
        if (write)
          return 1;
        rdata = tile_info(tile_id);
        return 0;
      end
      return 1;
    endfunction
  endclass

  // Fabric model of the top: route tables, registers and paths

  class xbar_fabric_model;
    xbar_tile_model tiles[TILES];
    logic [15:0] scrub_interval;
    bit scrub_enable;

    function new();
      for (int tile = 0; tile < TILES; tile++)
        tiles[tile] = new(tile);
      reset_core();
    endfunction

    function void reset_core();
      foreach (tiles[tile])
        tiles[tile].reset();
      scrub_interval = 16'd256;
      scrub_enable = 1'b1;
    endfunction

    // Expected answer to a host request
    function bit access(bit write, int node, int addr, logic [31:0] wdata,
                        output logic [31:0] rdata);
      rdata = '0;
      if (node < TILES)
        return tiles[node].access(write, addr, wdata, rdata);
      if (node != NODE_TOP)
        return 1;
      if (addr == ADDR_SCRUB_INTERVAL) begin
        if (write)
          scrub_interval = wdata[15:0];
        else
          rdata = 32'(scrub_interval);
        return 0;
      end
      if (addr == ADDR_SCRUB_ENABLE) begin
        if (write)
          scrub_enable = wdata[0];
        else
          rdata = 32'(scrub_enable);
        return 0;
      end
      return 1;
    endfunction

    // Tiles crossed from one agent to another, or 0 where the tables loop or lose it
    function int tiles_crossed(int source, int dest);
      int tile;
      int port;
      tile = source / 2;
      for (int count = 1; count <= TILES; count++) begin
        port = tiles[tile].route[dest];
        if (port == 1 || port == 2)
          return (2 * tile + port - 1 == dest) ? count : 0;
        tile = (port == 3) ? (tile + 1) % TILES : (tile + TILES - 1) % TILES;
      end
      return 0;
    endfunction
  endclass

endpackage
