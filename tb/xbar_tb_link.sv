// Link partners and agents of the testbenches

package xbar_tb_link;

  import xbar_ref_model::*;

  // Random numbers of the benches' own, repeatable in every simulator

  class xbar_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // uniform in [low, high]
    function int range(int low, int high);
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Build a packet: the head carries destination, source and serial number

  function automatic xbar_packet make_packet(xbar_random rng, int source, int dest, int serial,
                                             int length);
    xbar_packet packet;
    logic [63:0] payload;
    packet = new(source, dest, serial);
    for (int index = 0; index < length; index++) begin
      payload = rng.next();
      if (index == 0) begin
        payload[3:0] = 4'(dest);
        payload[7:4] = 4'(source);
        payload[23:8] = 16'(serial);
      end
      packet.flits.push_back({index == 0, index == length - 1, payload});
    end
    return packet;
  endfunction

  // The power-virus packet: head P and tail ~P, so every bit toggles each cycle
  function automatic xbar_packet make_virus_packet(int source, int dest, int serial,
                                                   logic [63:0] pattern);
    xbar_packet packet;
    flit_t head;
    packet = new(source, dest, serial);
    head = {2'b10, pattern[63:8], 4'(source), 4'(dest)};
    packet.flits.push_back(head);
    packet.flits.push_back(~head);
    return packet;
  endfunction

  // Link end
  //
  // One side of a link as the interface requires of an agent: it spends a credit in the
  // cycle in which it arrives, writes an arriving flit at that edge, holds exactly
  // FIFO_DEPTH slots and returns a credit for each slot it frees. After leaving reset it
  // grants its slots at the same edges as a tile.

  class xbar_link_end;
    string name;
    xbar_random rng;

    // sending side
    int credits;
    xbar_packet send_queue[$];
    int send_index;
    int idle_percent;
    bit stall;
    logic out_valid;
    flit_t out_flit;
    longint flits_sent;

    // receiving side
    flit_t slots[$];
    int drain_percent;
    bit hold_slots;
    logic out_credit;
    longint flits_received;
    int edges_since_reset;

    bit in_reset;
    string error;

    function new(string name, longint seed);
      this.name = name;
      rng = new(seed);
      idle_percent = 0;
      drain_percent = 100;
      stall = 0;
      hold_slots = 0;
      out_flit = '0;
      flits_sent = 0;
      flits_received = 0;
      set_reset(1);
    endfunction

    function void set_reset(bit active);
      if (active) begin
        in_reset = 1;
        credits = 0;
        slots.delete();
        send_queue.delete();
        send_index = 0;
        out_valid = 1'b0;
        out_credit = 1'b0;
        edges_since_reset = 0;
      end else begin
        in_reset = 0;
      end
    endfunction

    function void queue(xbar_packet packet);
      send_queue.push_back(packet);
    endfunction

    function int flits_waiting();
      int count;
      count = -send_index;
      foreach (send_queue[i])
        count += send_queue[i].flits.size();
      return count;
    endfunction

    function bit sending();
      return send_queue.size() > 0;
    endfunction

    // Send a flit that belongs to no packet (a body or tail without head)
    function void queue_raw(flit_t flit, int source);
      xbar_packet packet;
      packet = new(source, flit_dest(flit), -1);
      packet.flits.push_back(flit);
      send_queue.push_back(packet);
    endfunction

    // One clk_core edge, with the inputs as they are sampled at it. The flit written at
    // this edge is returned in arrived and arrived_flit for the scoreboard.
    function void step(logic credit_in, logic valid_in, flit_t flit_in, longint edge_number,
                       output bit arrived, output flit_t arrived_flit);
      int available;
      xbar_packet packet;
      arrived = 0;
      arrived_flit = flit_in;
      error = "";
      if (in_reset) begin
        out_valid = 1'b0;
        out_credit = 1'b0;
        return;
      end
      edges_since_reset++;

      // send, spending a credit that arrives in this cycle
      available = credits + int'(credit_in === 1'b1);
      out_valid = 1'b0;
      if (available > 0 && send_queue.size() > 0 && !stall &&
          !(idle_percent > 0 && rng.chance(idle_percent))) begin
        packet = send_queue[0];
        out_valid = 1'b1;
        out_flit = packet.flits[send_index];
        packet.sent_edge.push_back(edge_number);
        flits_sent++;
        available--;
        send_index++;
        if (send_index == packet.flits.size()) begin
          void'(send_queue.pop_front());
          send_index = 0;
        end
      end
      credits = available;
      if (credits > FIFO_DEPTH)
        error = $sformatf("%s holds %0d credits for %0d slots", name, credits, FIFO_DEPTH);

      // free a slot, then write the arriving flit
      out_credit = 1'b0;
      if (edges_since_reset >= CREDIT_FIRST && edges_since_reset <= CREDIT_LAST)
        out_credit = 1'b1;
      if (slots.size() > 0 && !hold_slots &&
          (drain_percent >= 100 || rng.chance(drain_percent))) begin
        if (out_credit === 1'b1)
          error = $sformatf("%s received a flit before granting its slots", name);
        void'(slots.pop_front());
        out_credit = 1'b1;
      end
      if (valid_in === 1'b1) begin
        if (slots.size() >= FIFO_DEPTH) begin
          error = $sformatf("%s received flit %h with all %0d slots full", name, flit_in,
                            FIFO_DEPTH);
        end else begin
          slots.push_back(flit_in);
          arrived = 1;
          flits_received++;
        end
      end else if (valid_in !== 1'b0) begin
        error = $sformatf("%s sees valid %b", name, valid_in);
      end
    endfunction
  endclass

endpackage
