// ============================================================================
// hbs_capture.sv
// Switch-event capture of eight streams
// ============================================================================

module hbs_capture
  import hbs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  cap_valid,
  input  logic [31:0] cap_word     [CARRIERS][2],
  input  logic [3:0]  switch_pulse,
  input  logic [3:0]  hit_pulse,
  input  logic [1:0]  fe_lost,
  input  logic [3:0]  alarm_rise,

  input  logic        unit_access,
  input  logic        unit_write,
  input  logic [14:0] unit_addr,
  input  logic [15:0] unit_wdata,
  output logic        unit_hit,
  output logic [15:0] unit_rdata,

  output logic        frozen_event,
  output logic        frozen,
  output logic [10:0] start        [CARRIERS],

  input  logic        host_clk,
  input  logic        ram_read,
  input  logic [3:0]  ram_sel,
  input  logic [10:0] ram_addr,
  output logic [15:0] ram_data
);

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    ARMED     = 2'd1,
    TRIGGERED = 2'd2,
    FROZEN    = 2'd3
  } state_t;

  localparam logic [14:0] ADDR_CONTROL  = 15'h0080;
  localparam logic [14:0] ADDR_STATUS   = 15'h0081;
  localparam logic [14:0] ADDR_PRE      = 15'h0082;
  localparam logic [14:0] ADDR_TRIGGERS = 15'h0083;
  localparam logic [14:0] ADDR_CAUSE    = 15'h0084;
  localparam logic [10:0] LAST_ENTRY    = 11'd2047;

  // ---- Entry inputs ----

  // Every input is registered once, so that the triggers stay aligned with
  // the entries of their tick and the capture can sit far from the lanes.
  logic [3:0]  entry_valid, entry_switch, entry_hit;
  logic [31:0] entry_word [CARRIERS][2];
  logic [1:0]  entry_lost;
  logic [3:0]  entry_alarm;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      entry_valid  <= '0;
      entry_switch <= '0;
      entry_hit    <= '0;
      entry_lost   <= '0;
      entry_alarm  <= '0;
    end else begin
      entry_valid  <= cap_valid;
      entry_switch <= switch_pulse;
      entry_hit    <= hit_pulse;
      entry_lost   <= fe_lost;
      entry_alarm  <= alarm_rise;
    end
  end

  always_ff @(posedge clk)
    entry_word <= cap_word;

  // ---- Register writes ----

  logic        arm, host_trigger;
  logic [10:0] pre_setting;
  logic [3:0]  enable;

  assign arm          = unit_access && unit_write && unit_addr == ADDR_CONTROL && unit_wdata[0];
  assign host_trigger = unit_access && unit_write && unit_addr == ADDR_CONTROL && unit_wdata[1];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pre_setting <= 11'd1024;
      enable      <= '0;
    end else if (unit_access && unit_write) begin
      if (unit_addr == ADDR_PRE)      pre_setting <= unit_wdata[10:0];
      if (unit_addr == ADDR_TRIGGERS) enable      <= unit_wdata[3:0];
    end
  end

  logic unused;
  assign unused = ^unit_wdata[15:11];

  // ---- Triggers ----

  state_t     state;
  logic [4:0] sources;
  logic [3:0] source_lanes;
  logic       fire;

  assign sources      = {host_trigger, |entry_alarm && enable[3], |entry_lost && enable[2],
                         |entry_hit && enable[1], |entry_switch && enable[0]};
  assign source_lanes = (entry_switch & {4{enable[0]}}) | (entry_hit & {4{enable[1]}});
  assign fire         = state == ARMED && !arm && |sources;

  // ---- Lanes ----

  logic [10:0] pre;
  logic [31:0] tick         [CARRIERS];
  logic [31:0] entry_tick   [CARRIERS];
  logic [3:0]  numbered, entry_numbered;
  logic [31:0] trigger_tick [CARRIERS];
  logic [10:0] write_addr   [CARRIERS];
  logic [10:0] left         [CARRIERS];
  logic [3:0]  pending, triggered, stopped;
  logic [3:0]  write_en;
  logic        short_pre;

  always_comb
    for (int c = 0; c < CARRIERS; c++)
      write_en[c] = entry_valid[c] && (state == ARMED || state == TRIGGERED) && !stopped[c];

  // Ticks are numbered from the lane's first entry with a VALID branch,
  // because the count of idle ticks before its start depends on clock
  // phases. An earlier entry is numbered all ones.
  always_comb
    for (int c = 0; c < CARRIERS; c++) begin
      entry_numbered[c] = numbered[c] || entry_word[c][0][26:25] != 2'b00;
      entry_tick[c]     = entry_numbered[c] ? tick[c] : '1;
    end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pre       <= 11'd1024;
      pending   <= '0;
      triggered <= '0;
      stopped   <= '0;
      short_pre <= 1'b0;
      numbered  <= '0;
      for (int c = 0; c < CARRIERS; c++) begin
        tick[c]         <= '0;
        trigger_tick[c] <= '0;
        write_addr[c]   <= '0;
        left[c]         <= '0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (entry_valid[c] && entry_numbered[c]) begin
          tick[c]     <= tick[c] + 32'd1;
          numbered[c] <= 1'b1;
        end
        if (write_en[c])    write_addr[c] <= write_addr[c] + 11'd1;
      end

      // An entry in the arm cycle still belongs to the earlier capture. One
      // count per lane gives the entries still missing to PRE up to the
      // trigger entry, and the entries left to write after it.
      if (arm) begin
        pre       <= pre_setting;
        pending   <= {4{host_trigger}};
        triggered <= '0;
        stopped   <= '0;
        short_pre <= 1'b0;
        for (int c = 0; c < CARRIERS; c++) left[c] <= pre_setting;
      end else begin
        for (int c = 0; c < CARRIERS; c++) begin
          if (write_en[c] && !triggered[c] && (fire || pending[c])) begin
            trigger_tick[c] <= entry_tick[c];
            left[c]         <= LAST_ENTRY - pre;
            triggered[c]    <= 1'b1;
            pending[c]      <= 1'b0;
            if (pre == LAST_ENTRY) stopped[c] <= 1'b1;
            if (left[c] != '0)     short_pre  <= 1'b1;
          end else if (write_en[c] && (triggered[c] || left[c] != '0)) begin
            left[c] <= left[c] - 11'd1;
            if (triggered[c] && left[c] == 11'd1) stopped[c] <= 1'b1;
          end else if (fire) begin
            pending[c] <= 1'b1;
          end
        end
      end
    end
  end

  assign start = write_addr;

  // ---- State ----

  logic [4:0] cause;
  logic [3:0] cause_lanes;
  logic [1:0] quiet;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      cause        <= '0;
      cause_lanes  <= '0;
      frozen_event <= 1'b0;
    end else begin
      frozen_event <= 1'b0;
      if (arm) begin
        state <= host_trigger ? TRIGGERED : ARMED;
        if (host_trigger) begin
          cause       <= 5'b10000;
          cause_lanes <= '0;
        end
      end else if (fire) begin
        state       <= TRIGGERED;
        cause       <= sources;
        cause_lanes <= source_lanes;
      end else if (state == TRIGGERED && &stopped) begin
        state        <= FROZEN;
        frozen_event <= 1'b1;
      end
    end
  end

  // The flag seen by the bus side stays low for at least four cycles after
  // an arm, so that the bus side, whose clock runs during the arm's access,
  // always sees the capture leave FROZEN and drops its read-ahead.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frozen <= 1'b0;
      quiet  <= '0;
    end else begin
      if (arm)                quiet <= 2'd3;
      else if (quiet != 2'd0) quiet <= quiet - 2'd1;
      frozen <= state == FROZEN && !arm && quiet == 2'd0;
    end
  end

  // ---- Register reads ----

  assign unit_hit = unit_addr[14:4] == ADDR_CONTROL[14:4];

  always_comb begin
    unit_rdata = '0;
    unique case (unit_addr[3:0])
      ADDR_STATUS[3:0]:   unit_rdata = {12'h000, short_pre, 1'b0, state};
      ADDR_PRE[3:0]:      unit_rdata = {5'h00, pre_setting};
      ADDR_TRIGGERS[3:0]: unit_rdata = {12'h000, enable};
      ADDR_CAUSE[3:0]:    unit_rdata = {4'h0, cause_lanes, 3'h0, cause};
      4'h8, 4'h9, 4'hA, 4'hB, 4'hC, 4'hD, 4'hE, 4'hF:
        unit_rdata = unit_addr[0] ? trigger_tick[unit_addr[2:1]][31:16]
                                  : trigger_tick[unit_addr[2:1]][15:0];
      default: ;
    endcase
  end

  // ---- Memories ----

  // Stream 2c + x keeps its low half in memory 4c + 2x and its high half in
  // memory 4c + 2x + 1, all written at the lane's write address.
  logic [15:0] read_word  [16];
  logic [15:0] read_group [CARRIERS];

  for (genvar m = 0; m < 16; m++) begin : g_memory
    capture_ram u_ram (
      .wr_clk  (clk),
      .wr_en   (write_en[m / 4]),
      .wr_addr (write_addr[m / 4]),
      .wr_data (m % 2 == 1 ? entry_word[m / 4][(m / 2) % 2][31:16]
                           : entry_word[m / 4][(m / 2) % 2][15:0]),
      .rd_clk  (host_clk),
      .rd_en   (ram_read && ram_sel == 4'(m)),
      .rd_addr (ram_addr),
      .rd_data (read_word[m])
    );
  end

  // The read data is joined in two registered steps, one per lane and then
  // across the lanes, to keep the block RAM output off a long path.
  always_ff @(posedge host_clk) begin
    for (int c = 0; c < CARRIERS; c++)
      read_group[c] <= read_word[4*c] | read_word[4*c+1] | read_word[4*c+2] | read_word[4*c+3];
    ram_data <= read_group[0] | read_group[1] | read_group[2] | read_group[3];
  end

endmodule
