// ============================================================================
// lane.sv
// One carrier lane: buffers, aligners, switch and control
// ============================================================================

module lane
  import hbs_pkg::*;
#(
  parameter int CARRIER_FRAME = 2048
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [35:0] fifo_data [2],
  input  logic [1:0]  fifo_empty,
  output logic [1:0]  fifo_pop,
  input  logic [1:0]  branch_down,
  input  lane_cfg_t   cfg_commit,
  input  logic        commit,
  output logic        loaded,
  output logic        out_valid,
  output logic [31:0] out_word,
  input  logic        out_full,
  output logic [7:0]  state,
  output logic [3:0]  acq_state,
  output logic        switch_pulse,
  output logic        hit_pulse,
  output logic [15:0] switch_count,
  output logic [15:0] hit_count,
  output logic [15:0] fill,

  output logic [1:0]  monitor_valid,
  output logic [16:0] monitor_index   [2],
  output logic [23:0] monitor_sample  [2],
  output logic [1:0]  monitor_restart,
  output logic [1:0]  monitor_hole,
  output logic [1:0]  monitor_up,
  output logic        monitor_update,
  output logic [7:0]  monitor_quality [2],
  output logic        cap_valid,
  output logic [31:0] cap_word [2],
  output logic [7:0]  snr [2]
);

  localparam int          TICK_LAG   = 8;
  localparam int          DEPTH      = 13;           // aligner stages to the decision

  // ---- Signals ----

  logic               tick;
  logic [1:0]         aligned;
  logic [56:0]        position [2];

  logic [7:0]         wr_en   [2];
  logic [8:0]         wr_row  [2][8];
  logic [24:0]        wr_word [2];
  logic [8:0]         rd_row  [2][8];
  logic [24:0]        rd_word [2][8];
`ifndef SYNTHESIS
  logic [7:0]         rd_collision [2];
`endif

  logic [1:0]         up, reopen, window_open;
  logic [16:0]        lim   [2];
  logic [11:0]        count [2];
  logic [1:0]         header_seen;
  logic [16:0]        header_index [2];
  logic [1:0]         header_odd;

  logic [1:0]         wr_valid, wr_restart, wr_hole;
  logic [16:0]        wr_index  [2];
  logic [23:0]        wr_sample [2];

  logic [1:0]         cmd_valid, cmd_set, cmd_ack;
  logic [56:0]        cmd_p     [2];
  logic [31:0]        cmd_r     [2];
  logic [31:0]        cmd_theta [2];
  logic [31:0]        cmd_omega [2];

  logic               start_valid, start_branch, start_ack;
  logic [16:0]        start_index;
  logic               frame_next;
  logic [1:0]         ready;
  logic [7:0]         quality [2];

  logic [1:0]         early, early_valid, done;
  logic signed [15:0] z_i [2], z_q [2];
  logic [1:0]         valid;
  logic [16:0]        read_index [2];

  lane_cfg_t          cfg;
  logic               active, lost, pair_ok;

  // ---- Branches ----

  for (genvar x = 0; x < 2; x++) begin : branch
    // Bits 34 to 24 of a FIFO word are not used by the lane.
    logic [24:0] entry;
    logic        entry_empty, entry_pop, entry_down;

    lane_intake #(.WIDTH(25)) u_intake (
      .clk, .rst,
      .fifo_data     ({fifo_data[x][35], fifo_data[x][23:0]}),
      .fifo_empty    (fifo_empty[x]),
      .fifo_pop      (fifo_pop[x]),
      .branch_down   (branch_down[x]),
      .q_data        (entry),
      .q_empty       (entry_empty),
      .q_pop         (entry_pop),
      .q_branch_down (entry_down));

    lane_writer u_writer (
      .clk, .rst,
      .fifo_data    ({entry[24], 11'd0, entry[23:0]}),
      .fifo_empty   (entry_empty),
      .fifo_pop     (entry_pop),
      .branch_down  (entry_down),
      .aligned      (aligned[x]),
      .wr_en        (wr_en[x]),
      .wr_row       (wr_row[x]),
      .wr_word      (wr_word[x]),
      .up           (up[x]),
      .reopen       (reopen[x]),
      .lim          (lim[x]),
      .count        (count[x]),
      .wr_valid     (wr_valid[x]),
      .wr_index     (wr_index[x]),
      .wr_sample    (wr_sample[x]),
      .wr_restart   (wr_restart[x]),
      .wr_hole      (wr_hole[x]),
      .header_seen  (header_seen[x]),
      .header_index (header_index[x]),
      .header_odd   (header_odd[x]));

    lane_buffer u_buffer (
      .clk,
      .wr_en        (wr_en[x]),
      .wr_row       (wr_row[x]),
      .wr_word      (wr_word[x]),
      .rd_row       (rd_row[x]),
      .rd_word      (rd_word[x])
`ifndef SYNTHESIS
      ,
      .rd_collision (rd_collision[x])
`endif
    );

    lane_aligner u_aligner (
      .clk, .rst, .tick,
      .cmd_valid      (cmd_valid[x]),
      .cmd_set        (cmd_set[x]),
      .cmd_p          (cmd_p[x]),
      .cmd_r          (cmd_r[x]),
      .cmd_theta      (cmd_theta[x]),
      .cmd_omega      (cmd_omega[x]),
      .cmd_ack        (cmd_ack[x]),
      .start_load     (start_ack && start_branch == 1'(x)),
      .start_index    (start_index),
      .drop_alignment (start_ack && start_branch != 1'(x)),
      .lim            (lim[x]),
      .count          (count[x]),
      .rd_row         (rd_row[x]),
      .rd_word        (rd_word[x]),
`ifndef SYNTHESIS
      .rd_collision   (rd_collision[x]),
`endif
      .aligned        (aligned[x]),
      .position       (position[x]),
      .early          (early[x]),
      .early_valid    (early_valid[x]),
      .done           (done[x]),
      .z_i            (z_i[x]),
      .z_q            (z_q[x]),
      .valid          (valid[x]),
      .read_index     (read_index[x]));
  end

  // The fall of up in the cycle before a window restarts is a loss for the
  // monitor only. The start and the control see the window open, because
  // in ticks it closes and opens at the same time.
  assign window_open = up | reopen;

  // ---- Start ----

  // A start is taken between strobes only, so the next strobe is the first
  // tick on the new timebase.
  logic [16:0] start_fill;
  logic        start_up;
  logic [11:0] start_count;
  logic        start_ok;
  logic        start_free;
  logic        start_mark;
  logic        idle;

  assign idle = aligned == 2'b00;

  // A locked-out branch can hold its alignment for good, so it never holds
  // a start back, and the start drops it.
  assign start_free = !aligned[start_branch] && !cfg.lockout[start_branch]
                      && (!aligned[!start_branch] || cfg.lockout[!start_branch]);

  // The fill and its tests take a cycle each, so a start is taken two
  // cycles after the fill allows it.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_fill  <= '0;
      start_up    <= 1'b0;
      start_count <= '0;
      start_ok    <= 1'b0;
    end else begin
      start_fill  <= (lim[start_branch] >= start_index)
                   ? lim[start_branch] - start_index
                   : 17'(18'(lim[start_branch]) + 18'(INDEX_SPAN) - 18'(start_index));
      start_up    <= start_valid && window_open[start_branch];
      start_count <= count[start_branch];
      start_ok    <= start_up && start_fill >= 17'(cfg.delay) && start_fill <= 17'(start_count);
    end
  end

  assign start_ack = start_ok && start_valid && start_free && !tick;

  // Samples refused by a full transmitter FIFO are counted there
  logic unused;
  assign unused = ^{out_full, early[1], done[1], cfg.enable, cfg.force_branch,
                    cfg.manual, cfg.quality_en, cfg.margin, cfg.hold};

  always_ff @(posedge clk) begin
    if (rst)            start_mark <= 1'b0;
    else if (start_ack) start_mark <= 1'b1;
    else if (tick)      start_mark <= 1'b0;
  end

  // ---- Averaged pilot SNR ----

  lane_snr u_snr (.clk, .rst, .tick, .frame_next, .quality, .snr,
                  .taken (monitor_quality), .updated (monitor_update));

  // ---- Tick side band to the decision ----

  typedef struct packed {
    logic [1:0] ready;
    logic [7:0] quality0;
    logic [7:0] quality1;
    logic       boundary;
    logic       start;
    logic       start_branch;
    logic       idle;
    logic [1:0] up;
  } band_t;

  band_t band [1:DEPTH];

  always_ff @(posedge clk) begin
    band[1] <= '{ready: ready, quality0: snr[0], quality1: snr[1],
                 boundary: frame_next || start_mark, start: start_mark,
                 start_branch: start_branch, idle: idle, up: window_open};
    for (int n = 2; n <= DEPTH; n++) band[n] <= band[n-1];
  end

  // ---- Switch ----

  // The switch decides in the cycle before the decision is due, so it takes
  // the band from stage DEPTH - 1, and the qualities from DEPTH - 3 for its
  // margin tests.
  logic [7:0] quality_band [2];
  assign quality_band[0] = band[DEPTH-3].quality0;
  assign quality_band[1] = band[DEPTH-3].quality1;

  lane_switch u_switch (
    .clk, .rst,
    .early              (early[0]),
    .early_valid        (early_valid),
    .early_quality      (quality_band),
    .ahead_ready        (band[DEPTH-1].ready),
    .ahead_boundary     (band[DEPTH-1].boundary),
    .ahead_start        (band[DEPTH-1].start),
    .ahead_start_branch (band[DEPTH-1].start_branch),
    .ahead_idle         (band[DEPTH-1].idle),
    .z_i                (z_i),
    .z_q                (z_q),
    .cfg_commit,
    .commit,
    .loaded,
    .cfg,
    .active,
    .lost,
    .out_valid,
    .out_word,
    .state,
    .pair_ok,
    .switch_pulse,
    .hit_pulse,
    .switch_count,
    .hit_count,
    .cap_valid,
    .cap_word);

  // ---- Pacer ----

  lane_pacer u_pacer (
    .clk, .rst, .tick,
    .start        (start_ack),
    .start_branch (start_branch),
    .running      (!idle && !lost),
    .active       (active),
    .pair_ok      (pair_ok),
    .delay        (cfg.delay),
    .header_seen  (header_seen),
    .header_index (header_index),
    .header_odd   (header_odd),
    .position     (position),
    .fill);

  // ---- Values for the control, TICK_LAG ticks late ----

  // The record of tick k is written the cycle after its decision and shown
  // from the strobe of tick k + TICK_LAG - 1 on. With ticks two cycles apart
  // that strobe falls in the cycle of the write, so the write is bypassed.
  typedef struct packed {
    logic [15:0] z0_i, z0_q, z1_i, z1_q;
    logic [1:0]  valid;
    logic [1:0]  up;
    logic [16:0] read0, read1;
  } result_t;

  typedef struct packed {
    result_t     result;
    logic        active;
    logic        lost;
    logic [1:0]  allowed;
  } record_t;

  record_t     record_ram [16];
  result_t     result;
  record_t     shown;
  logic        record_write;
  logic [3:0]  decided, ticked;
  logic [3:0]  ticks_seen;

  always_ff @(posedge clk) begin
    record_write <= done[0];
    if (done[0])
      result <= '{z0_i: z_i[0], z0_q: z_q[0], z1_i: z_i[1], z1_q: z_q[1], valid: valid,
                  up: band[DEPTH].up, read0: read_index[0], read1: read_index[1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decided    <= '0;
      ticked     <= '0;
      ticks_seen <= '0;
      shown      <= '{lost: 1'b1, allowed: 2'b11, default: '0};
    end else begin
      if (record_write) begin
        record_ram[decided] <= '{result: result, active: active, lost: lost,
                                 allowed: ~cfg.lockout};
        decided             <= decided + 4'd1;
      end
      if (tick) begin
        ticked <= ticked + 4'd1;
        if (ticks_seen != 4'(TICK_LAG - 1)) ticks_seen <= ticks_seen + 4'd1;
        else if (record_write && decided == 4'(ticked + 4'd1 - 4'(TICK_LAG)))
          shown <= '{result: result, active: active, lost: lost, allowed: ~cfg.lockout};
        else
          shown <= record_ram[4'(ticked + 4'd1 - 4'(TICK_LAG))];
      end
    end
  end

  // ---- Control ----

  logic signed [15:0] shown_z_i [2], shown_z_q [2];
  logic [16:0]        shown_read [2];

  assign shown_z_i[0]  = shown.result.z0_i;
  assign shown_z_q[0]  = shown.result.z0_q;
  assign shown_z_i[1]  = shown.result.z1_i;
  assign shown_z_q[1]  = shown.result.z1_q;
  assign shown_read[0] = shown.result.read0;
  assign shown_read[1] = shown.result.read1;

  lane_control #(.CARRIER_FRAME(CARRIER_FRAME)) u_control (
    .clk, .rst,
    .wr_valid, .wr_index, .wr_sample, .wr_restart, .wr_hole,
    .tick,
    .z_i          (shown_z_i),
    .z_q          (shown_z_q),
    .valid        (shown.result.valid),
    .up           (shown.result.up),
    .active       (shown.active),
    .lost         (shown.lost),
    .allowed      (shown.allowed),
    .read_index   (shown_read),
    .delay        (cfg.delay),
    .cmd_valid, .cmd_set, .cmd_p, .cmd_r, .cmd_theta, .cmd_omega, .cmd_ack,
    .start_valid, .start_branch, .start_index, .start_ack,
    .frame_next,
    .ready,
    .acq_state,
    .quality);

  // ---- Monitor taps ----

  assign monitor_valid   = wr_valid;
  assign monitor_index   = wr_index;
  assign monitor_sample  = wr_sample;
  assign monitor_restart = wr_restart;
  assign monitor_hole    = wr_hole;
  assign monitor_up      = up;

endmodule
