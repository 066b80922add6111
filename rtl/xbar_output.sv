// Output port: arbiter, lock, credits and crossbar column

module xbar_output
  import xbar_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               tx_credit,
  input  logic [PORTS-1:0]                   valid,
  input  logic [PORTS-1:0]                   head_request,
  input  logic [PORTS-1:0]                   tail,
  input  logic [PORTS-1:0][FLIT_WIDTH-1:0]   flit,
  input  logic [FLIT_WIDTH-1:0]              voted_flit,
  output logic [OUTPUT_STATE_WIDTH-1:0]      state,
  input  logic [OUTPUT_STATE_WIDTH-1:0]      voted,
  output logic [PORTS-1:0]                   lock_owner,
  output logic [PORTS-1:0]                   grant,
  output logic                               tx_valid,
  output logic [FLIT_WIDTH-1:0]              tx_flit
);

  localparam logic [PORTS-1:0] FIRST_INPUT = PORTS'(1);

  logic [PORTS-1:0]        lock;
  logic [PORTS-1:0]        round_robin;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic                    credit_available;
  logic [PORTS-1:0]        voted_lock;
  logic [PORTS-1:0]        voted_round_robin;
  logic [CREDIT_WIDTH-1:0] voted_credit_count;
  logic                    voted_credit_available;
  logic                    locked;
  logic [PORTS-1:0]        request;
  logic [PORTS-1:0]        chosen;
  logic                    passed_idle;
  logic [PORTS-1:0]        winner;
  logic                    can_send;
  logic                    sent;
  logic                    winner_tail;
  logic [FLIT_WIDTH-1:0]   winner_flit;
  logic [CREDIT_WIDTH-1:0] count_up;
  logic [CREDIT_WIDTH-1:0] count_down;
  logic [PORTS-1:0]        lock_next;
  logic [PORTS-1:0]        round_robin_next;
  logic [CREDIT_WIDTH-1:0] credit_count_next;
  logic                    up_available;
  logic                    down_available;
  logic                    credit_available_next;

  assign state = {credit_available, credit_count, round_robin, lock};
  assign {voted_credit_available, voted_credit_count, voted_round_robin, voted_lock} = voted;
  assign lock_owner = voted_lock;

  // compete with a free head, or hold the output for the locked input
  assign locked = |voted_lock;
  assign request = (voted_lock & valid) | (head_request & {PORTS{~locked}});

  // pick the first request at or after the round-robin pointer
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      chosen[i] = 1'b0;
      for (int distance = 0; distance < PORTS; distance++) begin
        passed_idle = 1'b1;
        for (int j = 1; j <= distance; j++) begin
          passed_idle = passed_idle & ~request[(i - j + PORTS) % PORTS];
        end
        chosen[i] = chosen[i] | (voted_round_robin[(i - distance + PORTS) % PORTS] & passed_idle);
      end
    end
  end

  assign winner = request & chosen;

  // send only with a credit, counting a credit that arrives now
  assign can_send = voted_credit_available | tx_credit;
  assign sent = |winner & can_send;
  assign grant = winner & {PORTS{can_send}};

  // switch the winner's flit, ahead of the credit
  always_comb begin
    winner_flit = '0;
    for (int i = 0; i < PORTS; i++) begin
      winner_flit = winner_flit | ({FLIT_WIDTH{winner[i]}} & flit[i]);
    end
  end

  assign winner_tail = |(winner & tail);

  // take the lock with a head and release it with the tail
  assign lock_next = reset ? '0 : sent ? (winner_tail ? '0 : winner) : voted_lock;

  // move the pointer past a granted head
  assign round_robin_next = reset ? FIRST_INPUT : (sent & ~locked) ? {winner[PORTS-2:0], winner[PORTS-1]} : voted_round_robin;

  // count credits in and flits out
  assign count_up = voted_credit_count + 1'b1;
  assign count_down = voted_credit_count - 1'b1;

  always_comb begin
    credit_count_next = voted_credit_count;
    if (tx_credit & ~sent) begin
      credit_count_next = count_up;
    end
    if (sent & ~tx_credit) begin
      credit_count_next = count_down;
    end
    if (reset) begin
      credit_count_next = '0;
    end
  end

  // Derive the next credit flag from the voted count ahead of the grant, so
  // that only a select follows the late send decision.
  assign up_available = |count_up;
  assign down_available = |count_down;

  always_comb begin
    credit_available_next = voted_credit_available;
    if (tx_credit & ~sent) begin
      credit_available_next = up_available;
    end
    if (sent & ~tx_credit) begin
      credit_available_next = down_available;
    end
    if (reset) begin
      credit_available_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    lock <= lock_next;
    round_robin <= round_robin_next;
    credit_count <= credit_count_next;
    credit_available <= credit_available_next;
  end

  // register the beat, holding the voted flit while idle
  always_ff @(posedge clk) begin
    tx_valid <= sent & ~reset;
    if (reset) begin
      tx_flit <= '0;
    end else if (sent) begin
      tx_flit <= winner_flit;
    end else begin
      tx_flit <= voted_flit;
    end
  end

endmodule
