// Spine link stage

module xbar_link_stage
  import xbar_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  in_valid,
  input  logic [FLIT_WIDTH-1:0] in_flit,
  output logic                  out_valid,
  output logic [FLIT_WIDTH-1:0] out_flit,
  input  logic                  in_credit,
  output logic                  out_credit
);

  logic                  copy0_valid;
  logic                  copy1_valid;
  logic                  copy2_valid;
  logic [FLIT_WIDTH-1:0] copy0_flit;
  logic [FLIT_WIDTH-1:0] copy1_flit;
  logic [FLIT_WIDTH-1:0] copy2_flit;
  logic                  copy0_credit;
  logic                  copy1_credit;
  logic                  copy2_credit;

  // Load the flit copies every cycle without reset. The sender holds its flit
  // while valid is low and clears it in reset, so the stage follows it.
  always_ff @(posedge clk) begin
    copy0_flit <= in_flit;
    copy1_flit <= in_flit;
    copy2_flit <= in_flit;
  end

  // register valid and credit
  always_ff @(posedge clk) begin
    if (reset) begin
      copy0_valid <= 1'b0;
      copy1_valid <= 1'b0;
      copy2_valid <= 1'b0;
      copy0_credit <= 1'b0;
      copy1_credit <= 1'b0;
      copy2_credit <= 1'b0;
    end else begin
      copy0_valid <= in_valid;
      copy1_valid <= in_valid;
      copy2_valid <= in_valid;
      copy0_credit <= in_credit;
      copy1_credit <= in_credit;
      copy2_credit <= in_credit;
    end
  end

  // vote at the outputs
  xbar_voter #(
    .WIDTH (1)
  ) u_vote_valid (
    .copy0   (copy0_valid),
    .copy1   (copy1_valid),
    .copy2   (copy2_valid),
    .voted   (out_valid),
    .differs ()
  );

  xbar_voter #(
    .WIDTH (FLIT_WIDTH)
  ) u_vote_flit (
    .copy0   (copy0_flit),
    .copy1   (copy1_flit),
    .copy2   (copy2_flit),
    .voted   (out_flit),
    .differs ()
  );

  xbar_voter #(
    .WIDTH (1)
  ) u_vote_credit (
    .copy0   (copy0_credit),
    .copy1   (copy1_credit),
    .copy2   (copy2_credit),
    .voted   (out_credit),
    .differs ()
  );

endmodule
