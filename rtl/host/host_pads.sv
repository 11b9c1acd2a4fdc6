// ============================================================================
// host_pads.sv
// Host bus I/O cells and their registers
// ============================================================================

module host_pads (
  input  logic        host_clk,
  input  logic        host_cs_n,
  input  logic        host_adv_n,
  input  logic        host_oe_n,
  input  logic        host_we_n,
  inout  wire  [15:0] host_ad,
  output logic        host_wait,
  output logic        host_irq,

  input  logic        arst,
  output logic        cs_q,
  output logic        adv_q,
  output logic        oe_q,
  output logic        we_q,
  output logic [15:0] ad_q,
  input  logic        wait_out,
  input  logic        drive,
  input  logic [15:0] dout,

  input  logic        dp_clk,
  input  logic        dp_rst,
  input  logic        irq
);

  // Every register of a pin shares the reset of its I/O cell, so all of them
  // take the board reset directly. Its release needs no synchronizer here,
  // because each register then loads the value it was reset to, or samples
  // a pin, until the bus side leaves its own reset two edges later.

  // ---- Inputs ----

  // The WE pin (AD3) sits in a bottom I/O tile whose I/O register has no
  // configuration in the bitstream database, so ecppack refuses it there.
  // That one register is therefore left in the fabric beside the pin.
  (* syn_useioff *) logic        cs_in, adv_in, oe_in;
  (* syn_useioff *) logic [15:0] ad_in;
  logic                          we_in;
  logic [15:0]                   ad_pin;

  always_ff @(posedge host_clk or posedge arst) begin
    if (arst) begin
      cs_in  <= 1'b1;
      adv_in <= 1'b1;
      oe_in  <= 1'b1;
      we_in  <= 1'b1;
      ad_in  <= '0;
    end else begin
      cs_in  <= host_cs_n;
      adv_in <= host_adv_n;
      oe_in  <= host_oe_n;
      we_in  <= host_we_n;
      ad_in  <= ad_pin;
    end
  end

  assign cs_q  = cs_in;
  assign adv_q = adv_in;
  assign oe_q  = oe_in;
  assign we_q  = we_in;
  assign ad_q  = ad_in;

  // ---- Outputs ----

  // AD is launched on the falling edge because the bus clock reaches the
  // fabric through general routing and a global buffer. A falling-edge stage
  // in the fabric gives the route to the pins a whole cycle, because the pins
  // lie at both ends of the bottom edge, and the host samples the data one
  // and a half cycles after the launch.
  logic        drive_mid;
  logic [15:0] dout_mid;

  always_ff @(negedge host_clk or posedge arst) begin
    if (arst) begin
      drive_mid <= 1'b0;
      dout_mid  <= '0;
    end else begin
      drive_mid <= drive;
      dout_mid  <= dout;
    end
  end

  // WAIT is launched on the falling edge, one and a half cycles before the
  // host samples it, because the bus clock reaches this register through
  // general routing and the global network and a rising-edge launch one
  // cycle ahead missed the host's setup. The host still samples the previous
  // value half a cycle after the launch, so the clock and output paths must
  // also take at least 5 ns, which the clock route alone gives.
  (* syn_useioff *) logic        wait_q;
  (* syn_useioff *) logic [15:0] ad_out;
  (* syn_useioff *) logic [15:0] release_q;

  always_ff @(negedge host_clk or posedge arst)
    if (arst) wait_q <= 1'b1;
    else      wait_q <= wait_out;

  // Each pin keeps its own registers, so that none is merged with another
  // pin's copy and every one can sit in its I/O cell.
  for (genvar i = 0; i < 16; i++) begin : g_ad
    (* keep *)
    always_ff @(negedge host_clk or posedge arst)
      if (arst) ad_out[i] <= 1'b0;
      else      ad_out[i] <= dout_mid[i];

    (* keep *)
    always_ff @(negedge host_clk or posedge arst)
      if (arst) release_q[i] <= 1'b1;
      else      release_q[i] <= !drive_mid;

    BB u_buffer (
      .I (ad_out[i]),
      .T (release_q[i]),
      .O (ad_pin[i]),
      .B (host_ad[i])
    );
  end

  assign host_wait = wait_q;

  // ---- Interrupt ----

  (* syn_useioff *) logic irq_q;

  always_ff @(posedge dp_clk or posedge dp_rst)
    if (dp_rst) irq_q <= 1'b0;
    else        irq_q <= irq;

  assign host_irq = irq_q;

endmodule
