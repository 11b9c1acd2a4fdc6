// ============================================================================
// tb_top.sv
// Self-checking top-level testbench of hbs_top
// ============================================================================

`timescale 1ps / 1ps

module tb_top
  import tb_top_pkg::*;
#(
  parameter int CARRIER_FRAME = 1024
);

  // ---- Pads ----

  logic        fe0_clk, fe1_clk;
  logic [7:0]  fe0_data, fe1_data;
  logic        ref_clk;
  logic        rst_n;
  logic        tx_clk;
  logic [7:0]  tx_data;
  logic        host_clk, host_cs_n, host_adv_n, host_oe_n, host_we_n;
  wire  [15:0] host_ad;
  logic        host_wait, host_irq;

  logic        fe0_done, fe1_done, host_done;
  int          received [CARRIERS];
  logic [3:0]  domain_reset;
  logic        dp_unlock, tx_unlock, board_reset;

  // ---- Front ends ----

  tb_link_source #(.BRANCH(0)) u_fe0 (.pad_clk(fe0_clk), .pad_data(fe0_data), .done(fe0_done));
  tb_link_source #(.BRANCH(1)) u_fe1 (.pad_clk(fe1_clk), .pad_data(fe1_data), .done(fe1_done));

  // ---- Board reference and reset ----

  real ref_half_ps;

  initial begin
    ref_clk = 1'b0;
    wait (started);
    ref_half_ps = 5000.0 / (1.0 + real'(case_int_default("ref_ppb", 0)) * 1.0e-9);
    forever begin
      #(ref_half_ps);
      ref_clk = ~ref_clk;
    end
  end

  // Raise the board reset 1 ps after time 0 so that every asynchronous reset
  // sees an edge. Verilator starts every variable at 0 and raises no edge for
  // a level held from time 0, and the host bus side has no clock during the
  // reset that could load it.
  initial begin
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    wait (started);
    #(real'(case_int_default("reset_ns", 200)) * 1000.0 - $realtime);
    rst_n = 1'b1;
  end

  // ---- Design ----

`ifdef TB_LOOPBACK
  // Front end 0 looped back, to test the checker itself
  assign tx_clk       = fe0_clk;
  assign tx_data      = fe0_data;
  assign host_wait    = 1'b0;
  assign host_irq     = 1'b0;
  assign domain_reset = '0;
`else
  hbs_top #(.CARRIER_FRAME(CARRIER_FRAME)) dut (
    .fe0_clk    (fe0_clk),
    .fe0_data   (fe0_data),
    .fe1_clk    (fe1_clk),
    .fe1_data   (fe1_data),
    .ref_clk    (ref_clk),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .host_clk   (host_clk),
    .host_cs_n  (host_cs_n),
    .host_adv_n (host_adv_n),
    .host_oe_n  (host_oe_n),
    .host_we_n  (host_we_n),
    .host_ad    (host_ad),
    .host_wait  (host_wait),
    .host_irq   (host_irq),
    .rst_n      (rst_n && !board_reset)
  );

  // Domain resets inside the design, for triggers only
  assign domain_reset = {`TB_TX_RST, `TB_DP_RST, `TB_FE1_RST, `TB_FE0_RST};

  // A PLL unlock is forced on the lock output of the PLL model.
  always @(dp_unlock)
    if (dp_unlock) force   `TB_DP_PLL_LOCK = 1'b0;
    else           release `TB_DP_PLL_LOCK;

  always @(tx_unlock)
    if (tx_unlock) force   `TB_TX_PLL_LOCK = 1'b0;
    else           release `TB_TX_PLL_LOCK;
`endif

  // ---- Modem link ----

  tb_link_sink u_sink (
    .pad_clk    (tx_clk),
    .pad_data   (tx_data),
    .link_reset (domain_reset[3]),
    .received   (received)
  );

  // ---- Host bus ----

  host_bfm u_host (
    .host_clk   (host_clk),
    .host_cs_n  (host_cs_n),
    .host_adv_n (host_adv_n),
    .host_oe_n  (host_oe_n),
    .host_we_n  (host_we_n),
    .host_ad    (host_ad),
    .host_wait  (host_wait)
  );

  task automatic bus_write(logic [15:0] addr, logic [15:0] data);
    u_host.write16(addr, data);
  endtask

  task automatic bus_read(logic [15:0] addr, output logic [15:0] data);
    u_host.read16(addr, data);
  endtask

  // A DMA burst leaves CSn high for one edge only, so that the next burst's
  // address phase follows at once. Returns the bus cycles it took.
  task automatic bus_burst(logic [15:0] addr, output logic [15:0] data [16], output int cycles);
    int first;
    first = u_host.edges;
    u_host.dma_burst(addr, data);
    cycles = u_host.edges - first;
  endtask

  tb_host_events u_events (
    .received     (received),
    .domain_reset (domain_reset),
    .host_irq     (host_irq),
    .dp_unlock    (dp_unlock),
    .tx_unlock    (tx_unlock),
    .board_reset  (board_reset),
    .done         (host_done)
  );

  // ---- Run control ----

  initial begin
    string  dir;
    real    duration_ps;

    errors   = 0;
    if (!$value$plusargs("vectors=%s", dir)) begin
      $display("ERROR no +vectors=<dir> given");
      $display("FAIL (no case)");
      $fatal(1);
    end
    read_case_from(dir);
    if (case_int_default("carrier_frame", CARRIER_FRAME) != CARRIER_FRAME)
      fail($sformatf("case wants carrier_frame %0d, built with %0d",
                     case_int_default("carrier_frame", 0), CARRIER_FRAME));
    duration_ps = real'(case_int("duration_ns")) * 1000.0;
    note($sformatf("case %s, %0.1f us", case_name, duration_ps * 1.0e-6));
    vector_dir = dir;
    started    = 1'b1;

    #(duration_ps);
    if (!fe0_done || !fe1_done) fail("front-end vectors not all sent by the end of the case");
    if (!host_done) fail("host events not all run by the end of the case");
    if (u_host.errors != 0) fail($sformatf("host bus model reported %0d errors", u_host.errors));
    u_sink.finish();
    if (errors == 0) begin
      $display("PASS %s", case_name);
      $finish;
    end else begin
      $display("FAIL %s (%0d errors)", case_name, errors);
      $fatal(1);
    end
  end

  function automatic void read_case_from(string dir);
    vector_dir = dir;
    read_case();
    case_name  = case_keys.exists("case") ? case_keys["case"] : dir;
  endfunction

  // ---- Watchdog ----

  initial begin
    #(1.0e12);
    $display("FAIL time-out at 1 s of simulated time");
    $fatal(1);
  end

endmodule
