// ============================================================================
// hbs_resets.sv
// Per-domain reset sources and synchronizers
// ============================================================================

module hbs_resets (
  input  logic       rst_n,
  input  logic [1:0] fe_rst_req,
  input  logic       dp_rst_req,
  input  logic       tx_rst_req,

  input  logic       dp_clk,
  input  logic       dp_lock,
  input  logic       tx_sclk,
  input  logic       tx_ready,

  output logic       board_rst,
  output logic [1:0] fe_rst,
  output logic       dp_rst,
  output logic       tx_rst
);

  // Every reset below is asserted asynchronously. The front ends release
  // their own resets through their restart sequencers, and the others are
  // released on their own clock.
  assign board_rst = !rst_n;

  // ---- Front ends ----

  assign fe_rst = {2{board_rst}} | fe_rst_req;

  // ---- Datapath ----

  logic       dp_arst;
  logic       dp_rst_early;
  logic       dp_rst_sync;

  assign dp_arst = board_rst || !dp_lock || dp_rst_req;

  reset_sync #(
    .STAGES (2)
  ) u_dp_rst (
    .clk  (dp_clk),
    .arst (dp_arst),
    .rst  (dp_rst_early)
  );

  // The last stage is kept in five copies that change on the same edge.
  // Copy 4 drives the primary clock network below, and the floorplan script
  // gives the logic inputs of the reset in lane n the copy n, because one
  // register cannot sit near all of them.
  (* keep *) logic [4:0] dp_rst_stage;

  for (genvar n = 0; n < 5; n++) begin : g_dp_rst_copy
    always_ff @(posedge dp_clk or posedge dp_arst)
      if (dp_arst) dp_rst_stage[n] <= 1'b1;
      else         dp_rst_stage[n] <= dp_rst_early;
  end

  assign dp_rst_sync = dp_rst_stage[4];

  // The datapath reset reaches about 18,000 flip-flops over the whole die.
  // It is carried on a primary clock network, which reaches the set and
  // reset input of every slice, so it takes no general routing.
  DCCA u_dp_rst_buffer (
    .CLKI (dp_rst_sync),
    .CE   (1'b1),
    .CLKO (dp_rst)
  );

  logic unused;
  assign unused = ^dp_rst_stage[3:0];

  // ---- Modem link ----

  reset_sync #(
    .STAGES (3)
  ) u_tx_rst (
    .clk  (tx_sclk),
    .arst (board_rst || !tx_ready || tx_rst_req),
    .rst  (tx_rst)
  );

endmodule
