// ============================================================================
// host_bfm.sv
// Bus functional model of the synchronous multiplexed host
// ============================================================================

`timescale 1ps / 1ps

module host_bfm #(
  parameter int PERIOD_PS       = 10_000,
  parameter int WAIT_LIMIT      = 4_096,
  parameter int OUTPUT_DELAY_PS = 8_000
) (
  output logic        host_clk,
  output logic        host_cs_n,
  output logic        host_adv_n,
  output logic        host_oe_n,
  output logic        host_we_n,
  inout  wire  [15:0] host_ad,
  input  logic        host_wait
);

  localparam int HALF_PS = PERIOD_PS / 2;

  // The host drives its outputs after a falling edge and samples on the
  // rising edge. WAIT is 1 to hold the host. WAIT sampled low at one rising
  // edge completes a beat at the next, and the clock runs two cycles past
  // the last beat with CSn high before it stops.

  logic [15:0] drive_value;
  logic        driving;

  int          errors;
  int          edges;
  int          last_waits;
  int          last_cycles;

  assign host_ad = driving ? drive_value : 16'hzzzz;

  // The interface launches WAIT and read data on the falling edge and relies
  // on its clock and output paths to hold them past the next rising edge, so
  // the host samples copies delayed by those paths and the board flight
  // (7.1 to 9.2 ns with the routed design of e2af501 and the assumed tree).
  logic        wait_seen;
  logic [15:0] ad_seen;

  always @(host_wait) wait_seen <= #(OUTPUT_DELAY_PS) host_wait;
  always @(host_ad)   ad_seen   <= #(OUTPUT_DELAY_PS) host_ad;

  initial begin
    host_clk    = 1'b0;
    host_cs_n   = 1'b1;
    host_adv_n  = 1'b1;
    host_oe_n   = 1'b1;
    host_we_n   = 1'b1;
    driving     = 1'b0;
    drive_value = '0;
    errors      = 0;
    edges       = 0;
    last_waits  = 0;
    last_cycles = 0;
  end

  // ---- Clock ----

  task automatic rise();
    #(HALF_PS) host_clk = 1'b1;
    edges++;
  endtask

  task automatic fall();
    #(HALF_PS) host_clk = 1'b0;
  endtask

  task automatic idle_cycles(int count);
    for (int i = 0; i < count; i++) begin
      rise();
      fall();
    end
  endtask

  // ---- Access ----

  task automatic access(logic is_write, logic [15:0] addr, int beats,
                        ref logic [15:0] data [16], input int turnaround = 2);
    logic ready;
    logic done_now;
    logic sampled_wait;
    logic [15:0] sampled_ad;
    int   beat;
    int   cycles;
    int   held;

    // Address phase
    host_cs_n   = 1'b0;
    host_adv_n  = 1'b0;
    driving     = 1'b1;
    drive_value = addr;
    rise();
    fall();

    host_adv_n = 1'b1;
    if (is_write) begin
      host_we_n   = 1'b0;
      drive_value = data[0];
    end else begin
      host_oe_n = 1'b0;
      driving   = 1'b0;
    end

    // Data phase
    beat   = 0;
    ready  = 1'b0;
    cycles = 1;
    held   = 0;
    while (beat < beats) begin
      #(HALF_PS);
      sampled_wait = wait_seen;
      sampled_ad   = ad_seen;
      host_clk     = 1'b1;
      edges++;
      cycles++;

      // No access can serve its first beat before E3, so WAIT low at E1 or
      // E2 means that the interface missed its reset or lost its place.
      if (cycles <= 3 && sampled_wait !== 1'b1) begin
        $error("host_bfm: %s %04h saw WAIT low at E%0d", is_write ? "write" : "read",
               addr, cycles - 1);
        errors++;
      end

      if (beat < beats && !ready && sampled_wait !== 1'b0) held++;

      done_now = ready;
      if (ready) begin
        if (!is_write) data[beat] = sampled_ad;
        beat++;
      end
      ready = beat < beats && sampled_wait === 1'b0;

      fall();

      if (done_now && is_write && beat < beats) drive_value = data[beat];
      if (cycles > WAIT_LIMIT) begin
        $error("host_bfm: %s %04h held by WAIT for %0d cycles", is_write ? "write" : "read",
               addr, WAIT_LIMIT);
        errors++;
        break;
      end
    end

    // Turnaround
    host_cs_n = 1'b1;
    host_oe_n = 1'b1;
    host_we_n = 1'b1;
    driving   = 1'b0;
    idle_cycles(turnaround);

    last_cycles = cycles;
    last_waits  = held;
  endtask

  task automatic write16(logic [15:0] addr, logic [15:0] value);
    logic [15:0] data [16];
    data[0] = value;
    access(1'b1, addr, 1, data);
  endtask

  task automatic read16(logic [15:0] addr, output logic [15:0] value);
    logic [15:0] data [16];
    access(1'b0, addr, 1, data);
    value = data[0];
  endtask

  task automatic write_burst(logic [15:0] addr, int beats, logic [15:0] values [16]);
    logic [15:0] data [16];
    data = values;
    access(1'b1, addr, beats, data);
  endtask

  task automatic read_burst(logic [15:0] addr, int beats, output logic [15:0] values [16]);
    logic [15:0] data [16];
    access(1'b0, addr, beats, data);
    values = data;
  endtask

  // A DMA burst is followed by one edge with CSn high (assumed host setting
  // H6), so back-to-back bursts start every 21 cycles at best.
  task automatic dma_burst(logic [15:0] addr, output logic [15:0] values [16],
                           input int beats = 16);
    logic [15:0] data [16];
    access(1'b0, addr, beats, data, 1);
    values = data;
  endtask

endmodule
