// Input FIFO of one port

module xbar_input_fifo
  import xbar_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        reset,
  input  logic                        rx_valid,
  input  logic [FLIT_WIDTH-1:0]       rx_flit,
  input  logic                        pop,
  input  logic                        start_credit,
  output logic                        rx_credit,
  output logic [FIFO_STATE_WIDTH-1:0] state,
  input  logic [FIFO_STATE_WIDTH-1:0] voted,
  output logic [FIFO_DEPTH-1:0]       occupancy,
  output logic                        nonempty,
  output logic [FLIT_WIDTH-1:0]       oldest,
  output logic [CONTROL_WIDTH-1:0]    control,
  input  logic [CONTROL_WIDTH-1:0]    peer1_control,
  input  logic [CONTROL_WIDTH-1:0]    peer2_control,
  output logic [CONTROL_WIDTH-1:0]    voted_control,
  input  logic [FIFO_DEPTH-1:0]       scrub_select,
  input  logic                        scrub_act,
  output logic [FLIT_WIDTH-1:0]       scrub_data,
  input  logic [FLIT_WIDTH-1:0]       peer1_scrub_data,
  input  logic [FLIT_WIDTH-1:0]       peer2_scrub_data,
  output logic                        disagree
);

  localparam logic [FIFO_DEPTH-1:0] FIRST_SLOT = FIFO_DEPTH'(1);

  logic [FIFO_DEPTH-1:0]                 write_pointer;
  logic [FIFO_DEPTH-1:0]                 read_pointer;
  logic [FIFO_DEPTH-1:0]                 occupied;
  logic [FIFO_DEPTH-1:0]                 voted_write_pointer;
  logic [FIFO_DEPTH-1:0]                 voted_read_pointer;
  logic [FIFO_DEPTH-1:0]                 voted_occupied;
  logic [FIFO_DEPTH-1:0]                 write_pointer_next;
  logic [FIFO_DEPTH-1:0]                 read_pointer_next;
  logic [FIFO_DEPTH-1:0]                 occupied_next;
  logic                                  full;
  logic                                  push;
  logic [FLIT_WIDTH-1:0]                 write_data;
  logic [FIFO_DEPTH-1:0]                 slot_enable;
  logic [FIFO_DEPTH-1:0][FLIT_WIDTH-1:0] slot;
  logic [FLIT_WIDTH-1:0]                 scrub_vote;
  logic                                  scrub_write;
  logic                                  control_differs;
  logic                                  scrub_differs;

  assign state = {occupied, read_pointer, write_pointer};
  assign {voted_occupied, voted_read_pointer, voted_write_pointer} = voted;
  assign occupancy = voted_occupied;

  // take an arriving flit unless the FIFO is full
  assign full = &voted_occupied;
  assign push = rx_valid & ~full & ~reset;
  assign nonempty = |voted_occupied;

  // advance the one-hot pointers
  assign write_pointer_next = reset ? FIRST_SLOT : push ? {voted_write_pointer[FIFO_DEPTH-2:0], voted_write_pointer[FIFO_DEPTH-1]} : voted_write_pointer;
  assign read_pointer_next = reset ? FIRST_SLOT : pop ? {voted_read_pointer[FIFO_DEPTH-2:0], voted_read_pointer[FIFO_DEPTH-1]} : voted_read_pointer;

  // mark slots filled and freed
  assign occupied_next = reset ? '0 : (voted_occupied & ~({FIFO_DEPTH{pop}} & voted_read_pointer)) | ({FIFO_DEPTH{push}} & voted_write_pointer);

  always_ff @(posedge clk) begin
    write_pointer <= write_pointer_next;
    read_pointer <= read_pointer_next;
    occupied <= occupied_next;
    rx_credit <= ~reset & (pop | start_credit);
  end

  // Every slot of a FIFO sees the same write data, and only the clock gates
  // choose the slot. The data is zero in reset, when every gate opens.
  assign scrub_write = scrub_act & |scrub_select;
  assign write_data = ({FLIT_WIDTH{push}} & rx_flit) | ({FLIT_WIDTH{scrub_write}} & scrub_vote);
  assign slot_enable = {FIFO_DEPTH{reset}} | ({FIFO_DEPTH{push}} & voted_write_pointer) | ({FIFO_DEPTH{scrub_act}} & scrub_select);

  for (genvar s = 0; s < FIFO_DEPTH; s++) begin : g_slot
    xbar_fifo_slot u_slot (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (slot_enable[s]),
      .write_data (write_data),
      .flit       (slot[s])
    );
  end

  // read the oldest flit and the scrubbed slot
  always_comb begin
    oldest = '0;
    scrub_data = '0;
    for (int s = 0; s < FIFO_DEPTH; s++) begin
      oldest = oldest | ({FLIT_WIDTH{voted_read_pointer[s]}} & slot[s]);
      scrub_data = scrub_data | ({FLIT_WIDTH{scrub_select[s]}} & slot[s]);
    end
  end

  // vote head, tail and destination before route lookup
  assign control = {oldest[FLIT_HEAD], oldest[FLIT_TAIL], oldest[DEST_WIDTH-1:0]};

  xbar_copy_voter #(
    .WIDTH (CONTROL_WIDTH)
  ) u_control_voter (
    .own     (control),
    .peer1   (peer1_control),
    .peer2   (peer2_control),
    .voted   (voted_control),
    .differs (control_differs)
  );

  // The vote is written back into every copy. Where a copy already agrees the
  // write changes nothing, and the enable need not wait for the flag.
  xbar_copy_voter #(
    .WIDTH (FLIT_WIDTH)
  ) u_scrub_voter (
    .own     (scrub_data),
    .peer1   (peer1_scrub_data),
    .peer2   (peer2_scrub_data),
    .voted   (scrub_vote),
    .differs (scrub_differs)
  );

  // An empty FIFO still shows a stale slot at its read pointer, so its
  // control bits count only while a flit waits there. The scrub slot is read
  // while a step waits for a cycle without a flit, and counts only when written.
  assign disagree = (nonempty & control_differs) | (scrub_write & scrub_differs);

endmodule
