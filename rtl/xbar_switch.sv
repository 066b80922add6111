// Switch copy

module xbar_switch
  import xbar_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   scan_en,
  input  logic                                   reset,
  input  logic [2:0]                             tile_id,
  input  logic                                   scrub_step,
  input  logic [PORTS-1:0]                       rx_valid,
  input  logic [PORTS-1:0][FLIT_WIDTH-1:0]       rx_flit,
  output logic [PORTS-1:0]                       rx_credit,
  output logic [PORTS-1:0]                       tx_valid,
  output logic [PORTS-1:0][FLIT_WIDTH-1:0]       tx_flit,
  input  logic [PORTS-1:0]                       tx_credit,
  input  logic [PORTS-1:0][FLIT_WIDTH-1:0]       voted_tx_flit,
  output logic [COPY_STATE_WIDTH-1:0]            state,
  input  logic [COPY_STATE_WIDTH-1:0]            peer1_state,
  input  logic [COPY_STATE_WIDTH-1:0]            peer2_state,
  output logic [PORTS-1:0][CONTROL_WIDTH-1:0]    control,
  input  logic [PORTS-1:0][CONTROL_WIDTH-1:0]    peer1_control,
  input  logic [PORTS-1:0][CONTROL_WIDTH-1:0]    peer2_control,
  output logic [PORTS-1:0][FLIT_WIDTH-1:0]       scrub_data,
  input  logic [PORTS-1:0][FLIT_WIDTH-1:0]       peer1_scrub_data,
  input  logic [PORTS-1:0][FLIT_WIDTH-1:0]       peer2_scrub_data,
  input  logic                                   route_write,
  input  logic [DEST_WIDTH-1:0]                  route_address,
  input  logic [1:0]                             route_data,
  output logic [ROUTE_STATE_WIDTH-1:0]           route_table,
  output logic                                   disagree
);

  logic [COPY_STATE_WIDTH-1:0]              voted_state;
  logic                                     state_differs;
  logic [PORTS-1:0][FIFO_STATE_WIDTH-1:0]   fifo_state;
  logic [PORTS-1:0][FIFO_STATE_WIDTH-1:0]   fifo_voted;
  logic [PORTS-1:0][SCRUB_STATE_WIDTH-1:0]  scrub_state;
  logic [PORTS-1:0][SCRUB_STATE_WIDTH-1:0]  scrub_voted;
  logic [PORTS-1:0][OUTPUT_STATE_WIDTH-1:0] output_state;
  logic [PORTS-1:0][OUTPUT_STATE_WIDTH-1:0] output_voted;
  logic [ROUTE_STATE_WIDTH-1:0]             route_state;
  logic [ROUTE_STATE_WIDTH-1:0]             route_voted;
  logic [START_WIDTH-1:0]                   start_state;
  logic [START_WIDTH-1:0]                   start_voted;
  logic                                     start_credit;
  logic [PORTS-1:0][FIFO_DEPTH-1:0]         occupancy;
  logic [PORTS-1:0]                         nonempty;
  logic [PORTS-1:0][FLIT_WIDTH-1:0]         oldest;
  logic [PORTS-1:0][CONTROL_WIDTH-1:0]      voted_control;
  logic [PORTS-1:0][FIFO_DEPTH-1:0]         scrub_select;
  logic [PORTS-1:0]                         scrub_act;
  logic [PORTS-1:0]                         fifo_disagree;
  logic [PORTS-1:0]                         head;
  logic [PORTS-1:0]                         tail;
  logic [PORTS-1:0][DEST_WIDTH-1:0]         dest;
  logic [PORTS-1:0][PORTS-1:0]              route;
  logic [PORTS-1:0][PORTS-1:0]              lock_owner;
  logic [PORTS-1:0]                         input_locked;
  logic [PORTS-1:0][PORTS-1:0]              head_request;
  logic [PORTS-1:0][PORTS-1:0]              grant;
  logic [PORTS-1:0]                         discard;
  logic [PORTS-1:0]                         pop;

  // vote every state register of the three copies
  assign state = {start_state, route_state, output_state, scrub_state, fifo_state};

  xbar_copy_voter #(
    .WIDTH (COPY_STATE_WIDTH)
  ) u_state_voter (
    .own     (state),
    .peer1   (peer1_state),
    .peer2   (peer2_state),
    .voted   (voted_state),
    .differs (state_differs)
  );

  assign {start_voted, route_voted, output_voted, scrub_voted, fifo_voted} = voted_state;
  assign route_table = route_voted;

  // register this copy's disagreement for the mismatch counter
  always_ff @(posedge clk) begin
    disagree <= ~reset & (state_differs | |fifo_disagree);
  end

  // input FIFOs
  xbar_input_fifo u_input0 (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset),
    .rx_valid         (rx_valid[0]),
    .rx_flit          (rx_flit[0]),
    .pop              (pop[0]),
    .start_credit     (start_credit),
    .rx_credit        (rx_credit[0]),
    .state            (fifo_state[0]),
    .voted            (fifo_voted[0]),
    .occupancy        (occupancy[0]),
    .nonempty         (nonempty[0]),
    .oldest           (oldest[0]),
    .control          (control[0]),
    .peer1_control    (peer1_control[0]),
    .peer2_control    (peer2_control[0]),
    .voted_control    (voted_control[0]),
    .scrub_select     (scrub_select[0]),
    .scrub_act        (scrub_act[0]),
    .scrub_data       (scrub_data[0]),
    .peer1_scrub_data (peer1_scrub_data[0]),
    .peer2_scrub_data (peer2_scrub_data[0]),
    .disagree         (fifo_disagree[0])
  );

  xbar_input_fifo u_input1 (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset),
    .rx_valid         (rx_valid[1]),
    .rx_flit          (rx_flit[1]),
    .pop              (pop[1]),
    .start_credit     (start_credit),
    .rx_credit        (rx_credit[1]),
    .state            (fifo_state[1]),
    .voted            (fifo_voted[1]),
    .occupancy        (occupancy[1]),
    .nonempty         (nonempty[1]),
    .oldest           (oldest[1]),
    .control          (control[1]),
    .peer1_control    (peer1_control[1]),
    .peer2_control    (peer2_control[1]),
    .voted_control    (voted_control[1]),
    .scrub_select     (scrub_select[1]),
    .scrub_act        (scrub_act[1]),
    .scrub_data       (scrub_data[1]),
    .peer1_scrub_data (peer1_scrub_data[1]),
    .peer2_scrub_data (peer2_scrub_data[1]),
    .disagree         (fifo_disagree[1])
  );

  xbar_input_fifo u_input2 (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset),
    .rx_valid         (rx_valid[2]),
    .rx_flit          (rx_flit[2]),
    .pop              (pop[2]),
    .start_credit     (start_credit),
    .rx_credit        (rx_credit[2]),
    .state            (fifo_state[2]),
    .voted            (fifo_voted[2]),
    .occupancy        (occupancy[2]),
    .nonempty         (nonempty[2]),
    .oldest           (oldest[2]),
    .control          (control[2]),
    .peer1_control    (peer1_control[2]),
    .peer2_control    (peer2_control[2]),
    .voted_control    (voted_control[2]),
    .scrub_select     (scrub_select[2]),
    .scrub_act        (scrub_act[2]),
    .scrub_data       (scrub_data[2]),
    .peer1_scrub_data (peer1_scrub_data[2]),
    .peer2_scrub_data (peer2_scrub_data[2]),
    .disagree         (fifo_disagree[2])
  );

  xbar_input_fifo u_input3 (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset),
    .rx_valid         (rx_valid[3]),
    .rx_flit          (rx_flit[3]),
    .pop              (pop[3]),
    .start_credit     (start_credit),
    .rx_credit        (rx_credit[3]),
    .state            (fifo_state[3]),
    .voted            (fifo_voted[3]),
    .occupancy        (occupancy[3]),
    .nonempty         (nonempty[3]),
    .oldest           (oldest[3]),
    .control          (control[3]),
    .peer1_control    (peer1_control[3]),
    .peer2_control    (peer2_control[3]),
    .voted_control    (voted_control[3]),
    .scrub_select     (scrub_select[3]),
    .scrub_act        (scrub_act[3]),
    .scrub_data       (scrub_data[3]),
    .peer1_scrub_data (peer1_scrub_data[3]),
    .peer2_scrub_data (peer2_scrub_data[3]),
    .disagree         (fifo_disagree[3])
  );

  // scrub walkers
  xbar_scrub_walker u_scrub0 (
    .clk        (clk),
    .reset      (reset),
    .scrub_step (scrub_step),
    .rx_valid   (rx_valid[0]),
    .occupied   (occupancy[0]),
    .state      (scrub_state[0]),
    .voted      (scrub_voted[0]),
    .select     (scrub_select[0]),
    .act        (scrub_act[0])
  );

  xbar_scrub_walker u_scrub1 (
    .clk        (clk),
    .reset      (reset),
    .scrub_step (scrub_step),
    .rx_valid   (rx_valid[1]),
    .occupied   (occupancy[1]),
    .state      (scrub_state[1]),
    .voted      (scrub_voted[1]),
    .select     (scrub_select[1]),
    .act        (scrub_act[1])
  );

  xbar_scrub_walker u_scrub2 (
    .clk        (clk),
    .reset      (reset),
    .scrub_step (scrub_step),
    .rx_valid   (rx_valid[2]),
    .occupied   (occupancy[2]),
    .state      (scrub_state[2]),
    .voted      (scrub_voted[2]),
    .select     (scrub_select[2]),
    .act        (scrub_act[2])
  );

  xbar_scrub_walker u_scrub3 (
    .clk        (clk),
    .reset      (reset),
    .scrub_step (scrub_step),
    .rx_valid   (rx_valid[3]),
    .occupied   (occupancy[3]),
    .state      (scrub_state[3]),
    .voted      (scrub_voted[3]),
    .select     (scrub_select[3]),
    .act        (scrub_act[3])
  );

  // initial credits
  xbar_credit_start u_credit_start (
    .clk    (clk),
    .reset  (reset),
    .state  (start_state),
    .voted  (start_voted),
    .window (start_credit)
  );

  // route lookup on the voted control bits
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      head[i] = voted_control[i][CONTROL_WIDTH-1];
      tail[i] = voted_control[i][CONTROL_WIDTH-2];
      dest[i] = voted_control[i][DEST_WIDTH-1:0];
    end
  end

  xbar_route_table u_route (
    .clk           (clk),
    .reset         (reset),
    .tile_id       (tile_id),
    .write         (route_write),
    .write_address (route_address),
    .write_data    (route_data),
    .state         (route_state),
    .voted         (route_voted),
    .dest          (dest),
    .route         (route)
  );

  // offer each head to its routed output, and drop a body or tail without a lock
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      input_locked[i] = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        input_locked[i] = input_locked[i] | lock_owner[q][i];
      end
      discard[i] = nonempty[i] & ~head[i] & ~input_locked[i];
    end
    for (int q = 0; q < PORTS; q++) begin
      for (int i = 0; i < PORTS; i++) begin
        head_request[q][i] = nonempty[i] & head[i] & ~input_locked[i] & route[i][q];
      end
    end
  end

  // outputs
  xbar_output u_output0 (
    .clk          (clk),
    .reset        (reset),
    .tx_credit    (tx_credit[0]),
    .valid        (nonempty),
    .head_request (head_request[0]),
    .tail         (tail),
    .flit         (oldest),
    .voted_flit   (voted_tx_flit[0]),
    .state        (output_state[0]),
    .voted        (output_voted[0]),
    .lock_owner   (lock_owner[0]),
    .grant        (grant[0]),
    .tx_valid     (tx_valid[0]),
    .tx_flit      (tx_flit[0])
  );

  xbar_output u_output1 (
    .clk          (clk),
    .reset        (reset),
    .tx_credit    (tx_credit[1]),
    .valid        (nonempty),
    .head_request (head_request[1]),
    .tail         (tail),
    .flit         (oldest),
    .voted_flit   (voted_tx_flit[1]),
    .state        (output_state[1]),
    .voted        (output_voted[1]),
    .lock_owner   (lock_owner[1]),
    .grant        (grant[1]),
    .tx_valid     (tx_valid[1]),
    .tx_flit      (tx_flit[1])
  );

  xbar_output u_output2 (
    .clk          (clk),
    .reset        (reset),
    .tx_credit    (tx_credit[2]),
    .valid        (nonempty),
    .head_request (head_request[2]),
    .tail         (tail),
    .flit         (oldest),
    .voted_flit   (voted_tx_flit[2]),
    .state        (output_state[2]),
    .voted        (output_voted[2]),
    .lock_owner   (lock_owner[2]),
    .grant        (grant[2]),
    .tx_valid     (tx_valid[2]),
    .tx_flit      (tx_flit[2])
  );

  xbar_output u_output3 (
    .clk          (clk),
    .reset        (reset),
    .tx_credit    (tx_credit[3]),
    .valid        (nonempty),
    .head_request (head_request[3]),
    .tail         (tail),
    .flit         (oldest),
    .voted_flit   (voted_tx_flit[3]),
    .state        (output_state[3]),
    .voted        (output_voted[3]),
    .lock_owner   (lock_owner[3]),
    .grant        (grant[3]),
    .tx_valid     (tx_valid[3]),
    .tx_flit      (tx_flit[3])
  );

  // free a slot for every flit sent or dropped
  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      pop[i] = discard[i];
      for (int q = 0; q < PORTS; q++) begin
        pop[i] = pop[i] | grant[q][i];
      end
    end
  end

endmodule
