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

  logic dp_rst_sync;

  reset_sync #(
    .STAGES (3)
  ) u_dp_rst (
    .clk  (dp_clk),
    .arst (board_rst || !dp_lock || dp_rst_req),
    .rst  (dp_rst_sync)
  );

  // The datapath reset reaches about 18,000 flip-flops over the whole die.
  // It is carried on a primary clock network, which reaches the set and
  // reset input of every slice, so it takes no general routing.
  DCCA u_dp_rst_buffer (
    .CLKI (dp_rst_sync),
    .CE   (1'b1),
    .CLKO (dp_rst)
  );

  // ---- Modem link ----

  reset_sync #(
    .STAGES (3)
  ) u_tx_rst (
    .clk  (tx_sclk),
    .arst (board_rst || !tx_ready || tx_rst_req),
    .rst  (tx_rst)
  );

endmodule
