// ============================================================================
// tb_capture.sv
// Self-checking unit testbench of the capture
// ============================================================================

`timescale 1ps / 1ps

module tb_capture;
  import hbs_pkg::*;

  localparam int DP_PERIOD_PS   = 10_870;
  localparam int HOST_PERIOD_PS = 10_000;

  localparam logic [14:0] CONTROL  = 15'h0080;
  localparam logic [14:0] STATUS   = 15'h0081;
  localparam logic [14:0] PRE      = 15'h0082;
  localparam logic [14:0] TRIGGERS = 15'h0083;
  localparam logic [14:0] CAUSE    = 15'h0084;
  localparam logic [14:0] TICK     = 15'h0088;

  localparam int IDLE = 0, ARMED = 1, TRIGGERED = 2, FROZEN = 3;

  // ---- Clocks and reset ----

  logic clk, host_clk, rst;
  int   cycle;

  initial begin
    clk = 1'b0;
    forever #(DP_PERIOD_PS / 2) clk = !clk;
  end

  initial begin
    host_clk = 1'b0;
    forever #(HOST_PERIOD_PS / 2) host_clk = !host_clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ---- Device under test ----

  logic [3:0]  cap_valid, switch_pulse, hit_pulse, alarm_rise;
  logic [31:0] cap_word [CARRIERS][2];
  logic [1:0]  fe_lost;
  logic        unit_access, unit_write, unit_hit;
  logic [14:0] unit_addr;
  logic [15:0] unit_wdata, unit_rdata;
  logic        frozen_event, frozen;
  logic [10:0] start [CARRIERS];
  logic        ram_read;
  logic [3:0]  ram_sel;
  logic [10:0] ram_addr;
  logic [15:0] ram_data;

  hbs_capture u_dut (
    .clk          (clk),
    .rst          (rst),
    .cap_valid    (cap_valid),
    .cap_word     (cap_word),
    .switch_pulse (switch_pulse),
    .hit_pulse    (hit_pulse),
    .fe_lost      (fe_lost),
    .alarm_rise   (alarm_rise),
    .unit_access  (unit_access),
    .unit_write   (unit_write),
    .unit_addr    (unit_addr),
    .unit_wdata   (unit_wdata),
    .unit_hit     (unit_hit),
    .unit_rdata   (unit_rdata),
    .frozen_event (frozen_event),
    .frozen       (frozen),
    .start        (start),
    .host_clk     (host_clk),
    .ram_read     (ram_read),
    .ram_sel      (ram_sel),
    .ram_addr     (ram_addr),
    .ram_data     (ram_data)
  );

  // ---- Lane stand-ins ----

  // Lane c offers an entry every 2 or 3 cycles, at random. Entry k of
  // stream s is {s, 0xA, k[23:0]}, and the cycle of every entry is kept.
  // A switch, HIT or alarm of a lane is offered with one of its entries.
  // After every reset lane c first offers UNSTARTED[c] entries without a VALID
  // branch, {s, 0x8, k[23:0]}, which TRIGGER_TICK leaves unnumbered.
  localparam int UNSTARTED [CARRIERS] = '{0, 7, 1300, 50000};

  int   ticks       [CARRIERS];
  int   gap         [CARRIERS];
  int   entry_cycle [CARRIERS][$];
  logic want_switch [CARRIERS];
  logic want_hit    [CARRIERS];
  int   event_tick  [CARRIERS];

  function automatic logic [31:0] entry_of(int stream, int k);
    return {4'(stream), k < UNSTARTED[stream / 2] ? 4'h8 : 4'hA, 24'(k)};
  endfunction

  function automatic logic [31:0] tick_number(int c, int k);
    return k < UNSTARTED[c] ? 32'hFFFF_FFFF : 32'(k - UNSTARTED[c]);
  endfunction

  always @(negedge clk) begin
    switch_pulse = '0;
    hit_pulse    = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      cap_valid[c] = 1'b0;
      if (rst) begin
        ticks[c] = 0;
        gap[c]   = c % 3;
        entry_cycle[c].delete();
      end else if (gap[c] == 0) begin
        cap_valid[c]   = 1'b1;
        cap_word[c][0] = entry_of(2 * c, ticks[c]);
        cap_word[c][1] = entry_of(2 * c + 1, ticks[c]);
        entry_cycle[c].push_back(cycle);
        if (want_switch[c] || want_hit[c]) begin
          switch_pulse[c] = 1'b1;
          hit_pulse[c]    = want_hit[c];
          event_tick[c]   = ticks[c];
          want_switch[c]  = 1'b0;
          want_hit[c]     = 1'b0;
        end
        ticks[c]++;
        gap[c] = $urandom_range(1, 2);
      end else begin
        gap[c]--;
      end
    end
  end

  // ---- Checks ----

  int errors, checks;

  task automatic expect_equal(string what, longint got, longint want);
    checks++;
    if (got != want) begin
      $error("%s: %0d, expected %0d", what, got, want);
      errors++;
    end
  endtask

  task automatic expect_true(string what, logic condition);
    checks++;
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endtask

  int frozen_events;
  initial frozen_events = 0;
  always @(posedge clk) if (frozen_event) frozen_events++;

  // ---- Register access ----

  // An access is carried out in the cycle of the next rising edge, whose
  // number is returned.
  task automatic reg_write(logic [14:0] addr, logic [15:0] data, output int at);
    @(negedge clk);
    unit_access = 1'b1;
    unit_write  = 1'b1;
    unit_addr   = addr;
    unit_wdata  = data;
    at          = cycle;
    @(negedge clk);
    unit_access = 1'b0;
    unit_write  = 1'b0;
  endtask

  task automatic reg_read(logic [14:0] addr, output logic [15:0] data);
    @(negedge clk);
    unit_addr = addr;
    #1;
    data = unit_rdata;
    expect_true("capture answers its own addresses", unit_hit);
  endtask

  function automatic int state_now();
    return int'(u_dut.state);
  endfunction

  task automatic wait_state(int want, int limit = 20_000);
    int waited;
    waited = 0;
    while (state_now() != want && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    expect_equal("capture state", state_now(), want);
  endtask

  task automatic wait_entries(int count);
    int target;
    target = ticks[3] + count;
    while (ticks[3] < target || ticks[0] < ticks[0]) @(posedge clk);
  endtask

  // First tick of lane c offered at or after cycle at
  function automatic int first_tick_from(int c, int at);
    for (int k = 0; k < entry_cycle[c].size(); k++)
      if (entry_cycle[c][k] >= at) return k;
    return -1;
  endfunction

  // ---- Capture contents ----

  // Reads stream s in sample order through the host port and checks sample
  // n against tick trigger - pre + n, from the sample first_n on. The
  // samples before it are left from before the arm.
  task automatic check_stream(int s, int trigger, int pre, int first_n);
    logic [15:0] low [2048], high [2048];
    int          c, wrong;
    c = s / 2;
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 2048 + 3; i++) begin
        @(negedge host_clk);
        ram_read = i < 2048;
        ram_sel  = 4'(2 * s + half);
        ram_addr = 11'(start[c] + 11'(i));
        if (i >= 3) begin
          if (half == 0) low[i - 3]  = ram_data;
          else           high[i - 3] = ram_data;
        end
      end
    end
    @(negedge host_clk);
    ram_read = 1'b0;
    wrong = 0;
    for (int n = first_n; n < 2048; n++)
      if ({high[n], low[n]} !== entry_of(s, trigger - pre + n)) begin
        if (wrong == 0)
          $error("stream %0d sample %0d: %08h, expected %08h", s, n, {high[n], low[n]},
                 entry_of(s, trigger - pre + n));
        wrong++;
      end
    checks++;
    errors += wrong;
  endtask

  // Expected trigger ticks for a trigger seen at cycle at, which takes the
  // entries offered from cycle from on. Checks TRIGGER_TICK and the short
  // flag for an arm at cycle armed.
  task automatic check_trigger(int from, int armed, int pre, output int trigger [CARRIERS],
                               output int first_n [CARRIERS]);
    logic [15:0] low, high, value;
    logic        short_pre;
    short_pre = 1'b0;
    for (int c = 0; c < CARRIERS; c++) begin
      int written;
      trigger[c] = first_tick_from(c, from);
      written    = trigger[c] - first_tick_from(c, armed);
      first_n[c] = written < pre ? pre - written : 0;
      short_pre  = short_pre || written < pre;
      reg_read(15'(TICK + 2 * c), low);
      reg_read(15'(TICK + 2 * c + 1), high);
      expect_equal($sformatf("TRIGGER_TICK of lane %0d", c), {high, low},
                   tick_number(c, trigger[c]));
    end
    reg_read(STATUS, value);
    expect_equal("short pre-trigger flag", value[3], short_pre);
  endtask

  task automatic check_contents(int trigger [CARRIERS], int pre, int first_n [CARRIERS]);
    for (int s = 0; s < 8; s++) check_stream(s, trigger[s / 2], pre, first_n[s / 2]);
  endtask

  // ---- Tests ----

  int trigger [CARRIERS];
  int first_n [CARRIERS];

  task automatic test_reset_values();
    logic [15:0] value;
    $display("[test] reset values and a host trigger while IDLE");
    reg_read(STATUS, value);
    expect_equal("STATUS", value, 0);
    reg_read(PRE, value);
    expect_equal("CAPTURE_PRE", value, 1024);
    reg_read(TRIGGERS, value);
    expect_equal("CAPTURE_TRIGGERS", value, 0);
    reg_read(CAUSE, value);
    expect_equal("CAPTURE_CAUSE", value, 0);
    reg_read(15'h008F, value);
    expect_equal("TRIGGER_TICK of lane 3", value, 0);
    reg_write(CONTROL, 16'h0002, first_n[0]);
    repeat (4) @(posedge clk);
    expect_equal("host trigger while IDLE", state_now(), IDLE);
    expect_true("not frozen", !frozen);
  endtask

  task automatic test_switch();
    logic [15:0] value;
    int          armed, at;
    $display("[test] switch trigger of lane 2, pre-trigger 1024");
    reg_write(PRE, 16'd1024, at);
    reg_write(TRIGGERS, 16'h0002, at);
    reg_write(CONTROL, 16'h0001, armed);
    wait_state(ARMED, 4);
    wait_entries(1500);

    // a disabled source is ignored
    want_switch[2] = 1'b1;
    repeat (10) @(posedge clk);
    expect_equal("switch while disabled", state_now(), ARMED);

    reg_write(TRIGGERS, 16'h0001, at);
    want_switch[2] = 1'b1;
    wait (state_now() == TRIGGERED);
    at = entry_cycle[2][event_tick[2]];
    reg_read(CAUSE, value);
    expect_equal("CAPTURE_CAUSE", value, 16'h0401);
    wait_state(FROZEN);
    repeat (4) @(posedge clk);
    expect_true("frozen flag raised", frozen);
    expect_equal("frozen interrupts", frozen_events, 1);
    check_trigger(at, armed, 1024, trigger, first_n);
    expect_equal("lane 2 triggers on its switching tick", trigger[2], event_tick[2]);
    check_contents(trigger, 1024, first_n);

    // a trigger while FROZEN is ignored
    want_switch[1] = 1'b1;
    reg_write(CONTROL, 16'h0002, at);
    repeat (10) @(posedge clk);
    expect_equal("trigger while FROZEN", state_now(), FROZEN);
    reg_read(CAUSE, value);
    expect_equal("CAPTURE_CAUSE kept", value, 16'h0401);
  endtask

  task automatic test_sources();
    logic [15:0] value;
    int          armed, at;
    $display("[test] HIT with pre-trigger 0, then front-end loss and alarm together");
    reg_write(PRE, 16'd0, at);
    reg_write(TRIGGERS, 16'h0002, at);
    reg_write(CONTROL, 16'h0001, armed);
    wait_entries(50);
    want_hit[0] = 1'b1;
    wait (state_now() == TRIGGERED);
    at = entry_cycle[0][event_tick[0]];
    reg_read(CAUSE, value);
    expect_equal("CAPTURE_CAUSE of a HIT", value, 16'h0102);
    wait_state(FROZEN);
    check_trigger(at, armed, 0, trigger, first_n);
    expect_equal("lane 0 triggers on its HIT tick", trigger[0], event_tick[0]);
    check_contents(trigger, 0, first_n);

    reg_write(PRE, 16'd2047, at);
    reg_write(TRIGGERS, 16'h000C, at);
    reg_write(CONTROL, 16'h0001, armed);
    wait_entries(2100);
    @(negedge clk);
    fe_lost    = 2'b10;
    alarm_rise = 4'b0100;
    at         = cycle;
    @(negedge clk);
    fe_lost    = '0;
    alarm_rise = '0;
    wait_state(TRIGGERED, 4);
    reg_read(CAUSE, value);
    expect_equal("CAPTURE_CAUSE of two sources", value, 16'h000C);
    wait_state(FROZEN);
    check_trigger(at, armed, 2047, trigger, first_n);
    check_contents(trigger, 2047, first_n);
  endtask

  task automatic test_short();
    logic [15:0] value;
    int          armed, at;
    $display("[test] short pre-trigger, arm while ARMED, arm and trigger in one write");
    reg_write(PRE, 16'd1024, at);
    reg_write(TRIGGERS, 16'h0001, at);
    reg_write(CONTROL, 16'h0001, armed);
    wait_entries(600);

    // the counts restart at the second arm
    reg_write(CONTROL, 16'h0001, armed);
    wait_entries(700);
    reg_write(CONTROL, 16'h0002, at);
    wait_state(FROZEN);
    check_trigger(at - 1, armed, 1024, trigger, first_n);
    reg_read(STATUS, value);
    expect_equal("STATUS of a short capture", value, 16'h000B);
    check_contents(trigger, 1024, first_n);

    // arm while TRIGGERED
    reg_write(PRE, 16'd0, at);
    reg_write(CONTROL, 16'h0001, armed);
    wait_entries(20);
    reg_write(CONTROL, 16'h0002, at);
    wait_state(TRIGGERED, 4);
    wait_entries(100);
    reg_write(CONTROL, 16'h0001, armed);
    repeat (2) @(posedge clk);
    expect_equal("arm while TRIGGERED", state_now(), ARMED);
    reg_read(STATUS, value);
    expect_equal("short flag cleared by the arm", value, 16'h0001);

    // arm and host trigger in one write
    reg_write(PRE, 16'd300, at);
    reg_write(CONTROL, 16'h0003, armed);
    repeat (2) @(posedge clk);
    expect_equal("arm and trigger at once", state_now(), TRIGGERED);
    wait_state(FROZEN);
    reg_read(CAUSE, value);
    expect_equal("CAPTURE_CAUSE of the host trigger", value, 16'h0010);
    check_trigger(armed, armed, 300, trigger, first_n);
    check_contents(trigger, 300, first_n);
  endtask

  task automatic test_dp_reset();
    logic [15:0] kept [64], seen [64], value;
    int          armed, at;
    $display("[test] dp_rst while FROZEN keeps the entries");
    for (int i = 0; i < 64; i++) begin
      @(negedge host_clk);
      ram_read = 1'b1;
      ram_sel  = 4'(i % 16);
      ram_addr = 11'(i * 31);
      repeat (3) @(negedge host_clk);
      ram_read = 1'b0;
      kept[i] = ram_data;
    end
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    expect_equal("IDLE after dp_rst", state_now(), IDLE);
    expect_true("frozen flag dropped by dp_rst", !frozen);
    reg_read(PRE, value);
    expect_equal("CAPTURE_PRE after dp_rst", value, 1024);
    for (int i = 0; i < 64; i++) begin
      @(negedge host_clk);
      ram_read = 1'b1;
      ram_sel  = 4'(i % 16);
      ram_addr = 11'(i * 31);
      repeat (3) @(negedge host_clk);
      ram_read = 1'b0;
      seen[i] = ram_data;
    end
    checks++;
    for (int i = 0; i < 64; i++)
      if (seen[i] !== kept[i]) begin
        $error("entry %0d changed by dp_rst", i);
        errors++;
      end

    // ticks count again from 0
    reg_write(TRIGGERS, 16'h0001, at);
    reg_write(CONTROL, 16'h0001, armed);
    wait_entries(1100);
    want_switch[3] = 1'b1;
    wait (state_now() == TRIGGERED);
    at = entry_cycle[3][event_tick[3]];
    wait_state(FROZEN);
    check_trigger(at, armed, 1024, trigger, first_n);
    expect_true("ticks restart after dp_rst", trigger[3] < 2000);
    check_contents(trigger, 1024, first_n);
  endtask

  // ---- Sequence ----

  initial begin
    errors      = 0;
    checks      = 0;
    rst         = 1'b1;
    unit_access = 1'b0;
    unit_write  = 1'b0;
    unit_addr   = '0;
    unit_wdata  = '0;
    fe_lost     = '0;
    alarm_rise  = '0;
    ram_read    = 1'b0;
    ram_sel     = '0;
    ram_addr    = '0;
    for (int c = 0; c < CARRIERS; c++) begin
      want_switch[c] = 1'b0;
      want_hit[c]    = 1'b0;
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;

    test_reset_values();
    test_switch();
    test_sources();
    test_short();
    test_dp_reset();

    $display("[done] %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "tb_capture failed");
    $finish;
  end

  initial begin
    #(20_000_000_000);
    $fatal(1, "tb_capture timed out");
  end

endmodule
