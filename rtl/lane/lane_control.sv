// ============================================================================
// lane_control.sv
// Pilot search, acquisition and tracking loop of one lane
// ============================================================================

module lane_control #(
  parameter int    CARRIER_FRAME = 2048,
  parameter string REF_FILE      = "rtl/lane/pilot_ref.hex"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [1:0]         wr_valid,
  input  logic [16:0]        wr_index  [2],
  input  logic [23:0]        wr_sample [2],
  input  logic [1:0]         wr_restart,
  input  logic [1:0]         wr_hole,
  input  logic               tick,
  // the correlator works on the top 12 bits, the output samples' precision
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [15:0] z_i [2],
  input  logic signed [15:0] z_q [2],
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]         valid,
  input  logic [1:0]         up,
  input  logic               active,
  input  logic               lost,
  input  logic [1:0]         allowed,
  input  logic [16:0]        read_index [2],
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]        delay,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]         cmd_valid,
  output logic [1:0]         cmd_set,
  output logic [56:0]        cmd_p     [2],
  output logic [31:0]        cmd_r     [2],
  output logic [31:0]        cmd_theta [2],
  output logic [31:0]        cmd_omega [2],
  input  logic [1:0]         cmd_ack,
  output logic               start_valid,
  output logic               start_branch,
  output logic [16:0]        start_index,
  input  logic               start_ack,
  output logic               frame_next,
  output logic [1:0]         ready,
  output logic [3:0]         acq_state,
  output logic [7:0]         quality   [2]
);

  // ---- Constants ----

  localparam int          LOG2_FRAME   = $clog2(CARRIER_FRAME);
  localparam logic [16:0] INDEX_SPAN   = 17'd79872;
  localparam int          TICK_LAG     = 8;
  localparam int          SET_LEAD     = 2;
  localparam int          COMMAND_TICK = 384;
  localparam int          DECIDE_LEAD  = 4;
  localparam int          SET_CHECK    = SET_LEAD + 1 + TICK_LAG + DECIDE_LEAD;
  localparam int          DECIDE_TICK  = COMMAND_TICK - 1 - TICK_LAG - DECIDE_LEAD;
  localparam int          WINDOW_LAST  = 129;
  localparam int          DEPTH        = 8;
  localparam int          START_LEAD   = 256;
  localparam int          BUFFER_LEN   = 3072;
  localparam int          TOLERANCE    = CARRIER_FRAME / 4;
  localparam int          FRAME_SLIP   = 24576;
  localparam int          SLIP_LOW     = 32768 - FRAME_SLIP + 1;
  localparam int          SPAN         = 79872;
  localparam int          RETURN_SHIFT = 8;
  localparam int          READY_FRAMES = 4;
  localparam int          MISS_FRAMES  = 4;
  localparam int          BAD_FRAMES   = 2;
  localparam int          LOCK_GEARS   = 2;
  localparam int          READY_GEAR   = 4;
  localparam logic [1:0]  LOOP_STAGE   = 2'd2;
  localparam logic [1:0]  RELOCK_STAGE = 2'd3;
  localparam int          GEAR_P       [5] = '{0, 1, 2, 3, 4};
  localparam int          GEAR_R       [5] = '{2, 4, 6, 8, 10};
  localparam int          GEAR_FRAMES  [5] = '{8, 8, 8, 12, 0};

  localparam logic [1:0]  DOWN = 2'd0, SEARCH = 2'd1, LOCK = 2'd2, TRACK = 2'd3;

  // Lock and hold bounds, and the least step in LOCK, as powers of two
  localparam int          LOCK_TIMING_LOG2      = 10;
  localparam int          HOLD_TIMING_LOG2      = 12;
  localparam int          LOCK_STEP_TIMING_LOG2 = 13;
  localparam int          LOCK_PHASE_LOG2       = 25;
  localparam int          HOLD_PHASE_LOG2       = 26;
  localparam int          LOCK_STEP_PHASE_LOG2  = 27;

  // Step test: the least bounds (3/128 sample, 0.75 degree), the pilot
  // quality average (16 dB) and the least quality of the four frames
  // (13 dB) that a test needs, and the shifts of the spread and baseline
  // averages. Above its least value a bound is the sum of
  // spread >> (k + i) over the bits i of STEP_TERMS that are set, counted
  // from the left, with k = STEP_SHIFT for timing and 0 for phase.
  localparam int          STEP_TIMING      = 768;
  localparam int          STEP_PHASE       = 17 << 19;
  localparam int          STEP_QUALITY     = 64;
  localparam int          STEP_GATE        = 52;
  localparam int          SPREAD_RISE      = 2;
  localparam int          SPREAD_FALL      = 4;
  localparam int          BASELINE_SHIFT   = 4;
  localparam int          STEP_SHIFT       = 14;
  localparam logic [3:0]  STEP_TERMS       = 4'b1011;
  localparam int          PULL_GEAR        = 2;

  // Least spreads below the qualities 76, 68 and 56 (19, 17 and 14 dB)
  localparam int          FLOOR_QUALITY    [3] = '{76, 68, 56};
  localparam int          FLOOR_SPREAD     [3] = '{1 << 23, 1 << 24, 3 << 23};

  // Every bound term grows with the spread, so the least spread is applied
  // as a least bound of its own, one per floor level (the number of
  // FLOOR_QUALITY values above the frames' least quality).
  function automatic int least_bound(int level, int shift, int least);
    int spread, bound;
    spread = 0;
    for (int i = 0; i < level; i++)
      if (FLOOR_SPREAD[i] > spread) spread = FLOOR_SPREAD[i];
    bound = 0;
    for (int i = 0; i < 4; i++)
      if (STEP_TERMS[3-i]) bound += spread >> (shift + i);
    return (bound > least) ? bound : least;
  endfunction

  localparam int          LEAST_TIMING     [4] = '{STEP_TIMING,
                                                   least_bound(1, STEP_SHIFT, STEP_TIMING),
                                                   least_bound(2, STEP_SHIFT, STEP_TIMING),
                                                   least_bound(3, STEP_SHIFT, STEP_TIMING)};
  localparam int          LEAST_PHASE      [4] = '{STEP_PHASE,
                                                   least_bound(1, 0, STEP_PHASE),
                                                   least_bound(2, 0, STEP_PHASE),
                                                   least_bound(3, 0, STEP_PHASE)};

  // ---- Comparisons with constants ----

  // A comparison with a constant is written bit by bit, so that it maps to
  // a few LUTs instead of a carry chain of the full width.
  function automatic logic at_least(logic [39:0] v, logic [39:0] c);
    logic ge;
    ge = 1'b1;
    for (int i = 0; i < 40; i++) ge = c[i] ? (v[i] && ge) : (v[i] || ge);
    return ge;
  endfunction

  // |v| >= 2^k and |v| <= 2^k of a signed value, from its bits alone
  function automatic logic size_at_least(logic [32:0] v, int k);
    logic [32:0] low, high;
    low  = (33'd1 << k) - 33'd1;
    high = ~low;
    return v[32] ? ((v & high) != high || (v & low) == '0) : (v & high) != '0;
  endfunction

  function automatic logic size_at_most(logic [32:0] v, int k);
    logic [32:0] low, high;
    low  = (33'd1 << k) - 33'd1;
    high = ~low;
    return v[32] ? (v & high) == high : ((v & high) == '0 || v == (33'd1 << k));
  endfunction

  // the lower of two pilot qualities
  function automatic logic [6:0] lower(logic [6:0] a, logic [6:0] b);
    return at_least(40'(a), 40'(b)) ? b : a;
  endfunction

  // ---- Index arithmetic ----

  function automatic logic [16:0] index_add(logic [16:0] a, logic [16:0] b);
    logic [17:0] s;
    s = {1'b0, a} + {1'b0, b};
    return at_least(40'(s), 40'(INDEX_SPAN)) ? 17'(s - {1'b0, INDEX_SPAN}) : s[16:0];
  endfunction

  function automatic logic [16:0] index_sub(logic [16:0] a, logic [16:0] b);
    logic [17:0] d;
    d = {1'b0, a} - {1'b0, b};
    return d[17] ? 17'(d + {1'b0, INDEX_SPAN}) : d[16:0];
  endfunction

  // An offset (a - b) mod 79,872 is kept as the raw 17-bit difference and
  // its borrow. Below zero the offset is the raw value less WRAP_BASE.
  localparam logic [16:0] WRAP_BASE = 17'(131072 - 79872);

  function automatic logic offset_at_least(logic borrow, logic [16:0] raw, int c);
    return borrow ? at_least(40'(raw), 40'(c) + 40'(WRAP_BASE)) : at_least(40'(raw), 40'(c));
  endfunction

  function automatic logic signed [31:0] saturate32(logic signed [33:0] v);
    if (v[33:31] == 3'b000 || v[33:31] == 3'b111) return 32'(v);
    else if (v[33])                                return 32'sh8000_0000;
    else                                           return 32'sh7FFF_FFFF;
  endfunction

  // ========================================================================
  // ---- Input side ----
  // ========================================================================

  logic [1:0]  epoch_start, decided, settled, found;
  logic [16:0] decided_index [2], found_index [2];
  logic [1:0]  epoch_seen;
  logic [16:0] lim [2];

  lane_search #(.CARRIER_FRAME(CARRIER_FRAME), .REF_FILE(REF_FILE)) u_search (
    .clk, .rst,
    .wr_valid, .wr_index, .wr_sample, .wr_restart, .wr_hole,
    .epoch_start, .decided, .decided_index, .settled, .found, .found_index);

  for (genvar x = 0; x < 2; x++) begin : written
    always_ff @(posedge clk) begin
      if (rst) begin
        epoch_seen[x] <= 1'b0;
        lim[x]        <= '0;
      end else if (wr_valid[x]) begin
        epoch_seen[x] <= 1'b1;
        lim[x]        <= wr_index[x];
      end
    end
  end

  // Search events wait while a set check is worked on, so that a list never
  // changes between its scan and its pops.
  logic        step1, step2;
  logic        set3, pop3, set3_branch;
  logic [3:0]  set3_pops;
  logic [15:0] set3_tick;
  logic [2:0]  set3_slot;
  logic        resync3, resync4, resync3_ahead, resync3_start;
  logic [$clog2(CARRIER_FRAME)-1:0] start_phase, resync3_phase;
  logic [7:0]  resync3_pick, resync3_newest;
  logic [15:0] resync3_boundary, resync4_distance;
  logic [1:0]  ev_found, ev_epoch, ev_start, ev_none, take_found, take_epoch, take_start;
  logic [16:0] ev_index [2], ev_gap [2], ev_start_index [2];
  logic [1:0]  ev_known;
  logic        apply;

  assign take_found = apply ? ev_found : 2'b00;
  assign take_epoch = apply ? ev_epoch : 2'b00;
  assign take_start = apply ? ev_start : 2'b00;

  // The other branch's index is paired with the deciding sample, and a
  // decision takes part in the start when the sample START_LEAD after it is
  // written, so neither depends on how long the refinement took.
  logic [1:0]  decide_known, start_pending, start_settled, start_pilot, start_event;
  logic [1:0]  window_shut;
  logic [16:0] decide_gap [2], start_at [2], start_found [2];

  for (genvar x = 0; x < 2; x++) begin : watch
    assign start_event[x] = wr_valid[x] && start_pending[x] && !epoch_start[x]
                            && wr_index[x] == start_at[x];
  end

  // A start whose fill has passed the buffer can never be taken, so the
  // write of its index + BUFFER_LEN withdraws it.
  logic        end_event, ev_end, start_new;
  logic [16:0] start_end_at, ev_end_index;

  assign end_event = start_valid && !start_new && wr_valid[start_branch]
                     && wr_index[start_branch] == start_end_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_known  <= '0;
      start_pending <= '0;
      start_settled <= '0;
      start_pilot   <= '0;
      for (int x = 0; x < 2; x++) begin
        decide_gap[x]  <= '0;
        start_at[x]    <= '0;
        start_found[x] <= '0;
      end
    end else begin
      for (int x = 0; x < 2; x++) begin
        // a decision also closes with its branch's window
        if (epoch_start[x] || start_event[x] || window_shut[x]) start_pending[x] <= 1'b0;
        if (decided[x]) begin
          decide_known[x]  <= epoch_seen[1-x];
          decide_gap[x]    <= index_sub(lim[1-x], decided_index[x]);
          start_pending[x] <= 1'b1;
          start_settled[x] <= 1'b0;
          start_at[x]      <= index_add(decided_index[x], 17'(START_LEAD));
        end
        if (settled[x]) begin
          start_settled[x] <= 1'b1;
          start_pilot[x]   <= found[x];
          start_found[x]   <= found_index[x];
        end
      end
    end
  end

`ifndef SYNTHESIS
  // The refinement of both branches must end before the start event. The
  // writes of START_LEAD samples outlast two refinements, so simulation
  // stops if one ever does not.
  always_ff @(posedge clk)
    for (int x = 0; x < 2; x++)
      if (!rst && start_event[x] && !start_settled[x])
        $fatal(1, "lane_control: branch %0d start event before its refinement ended", x);
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_found <= '0;
      ev_epoch <= '0;
      ev_start <= '0;
      ev_none  <= '0;
      ev_known <= '0;
      ev_end   <= 1'b0;
      ev_end_index <= '0;
      for (int x = 0; x < 2; x++) begin
        ev_index[x]       <= '0;
        ev_gap[x]         <= '0;
        ev_start_index[x] <= '0;
      end
    end else begin
      ev_end <= (ev_end && !apply) || end_event;
      if (end_event) ev_end_index <= start_index;
      for (int x = 0; x < 2; x++) begin
        ev_found[x] <= (ev_found[x] && !apply) || found[x];
        ev_epoch[x] <= (ev_epoch[x] && !apply) || epoch_start[x];
        ev_start[x] <= (ev_start[x] && !apply) || (start_event[x] && start_pilot[x]);
        ev_none[x]  <= (ev_none[x] && !apply) || (start_event[x] && !start_pilot[x]);
        if (found[x]) begin
          ev_index[x] <= found_index[x];
          ev_gap[x]   <= decide_gap[x];
          ev_known[x] <= decide_known[x];
        end
        if (start_event[x]) ev_start_index[x] <= start_found[x];
      end
    end
  end

  // Pilot lists, one circular buffer per branch. An entry holds the pilot
  // index and, when the other branch had written, the other branch's index
  // that arrived with it.
  logic [16:0] pilot_index [2][DEPTH];
  logic [16:0] pilot_other [2][DEPTH];
  logic        pilot_known [2][DEPTH];
  logic [2:0]  pilot_head  [2];
  logic [3:0]  pilot_count [2];

  // A copy of each list's pilot indices sits in LUT RAM, because the set
  // command reads a single entry and a multiplexer over both lists would
  // be larger.
  logic [16:0] pilot_copy [2];

  for (genvar x = 0; x < 2; x++) begin : copy
    logic [16:0] memory [DEPTH];

    always_ff @(posedge clk) begin
      if (!rst && take_found[x] && !take_epoch[x])
        memory[pilot_head[x] + 3'(pilot_count[x])] <= ev_index[x];
    end

    assign pilot_copy[x] = memory[set3_slot];
  end

  // ========================================================================
  // ---- Tick side ----
  // ========================================================================

  // Strobe n is tick n. The values shown at strobe n belong to tick
  // n - TICK_LAG. They are taken at the strobe and worked on in the two
  // cycles after it, which never overlap the next tick's.
  logic [15:0]        strobes;
  logic [15:0]        t;
  logic signed [11:0] cur_z_i [2], cur_z_q [2];
  logic [1:0]         cur_valid, cur_up;
  logic               cur_active, cur_lost;
  logic [1:0]         cur_allowed;
  logic               last_active, last_lost;
  logic [TICK_LAG:0]  ready_history;
  logic               warm;

  always_ff @(posedge clk) begin
    if (rst) begin
      strobes       <= '0;
      warm          <= 1'b0;
      step1         <= 1'b0;
      step2         <= 1'b0;
      t             <= '0;
      ready_history <= '0;
      for (int x = 0; x < 2; x++) begin
        cur_z_i[x]  <= '0;
        cur_z_q[x]  <= '0;
      end
      cur_valid  <= '0;
      cur_up     <= '0;
      cur_active  <= 1'b0;
      cur_lost    <= 1'b1;
      cur_allowed <= 2'b11;
    end else begin
      step1 <= 1'b0;
      step2 <= step1;
      if (tick) begin
        strobes       <= strobes + 16'd1;
        ready_history <= {ready_history[TICK_LAG-1:0], ready[0]};
        if (strobes == 16'(TICK_LAG - 1)) warm <= 1'b1;
        if (warm) begin
          step1      <= 1'b1;
          t          <= strobes - 16'(TICK_LAG);
          cur_z_i[0] <= z_i[0][15:4];
          cur_z_i[1] <= z_i[1][15:4];
          cur_z_q[0] <= z_q[0][15:4];
          cur_z_q[1] <= z_q[1][15:4];
          cur_valid  <= valid;
          cur_up     <= up;
          cur_active  <= active;
          cur_lost    <= lost;
          cur_allowed <= allowed;
        end
      end
    end
  end

  assign window_shut = step1 ? ~cur_up : 2'b00;

  // The READY value that the datapath saw at the strobe of tick t
  logic ready_at_t;
  assign ready_at_t = ready_history[TICK_LAG];

  // ---- Frame state ----

  logic [15:0]        boundary, next_boundary;
  logic               next_known, set_checked;
  logic               aligned, resync, resync_start;
  logic               steady;
  logic               want_start, start_issued, start_taken;
  logic [1:0]         start_allowed;
  logic               candidate;
  logic [16:0]        candidate_index;

  logic [1:0]         state        [2];
  logic signed [31:0] mirror_r     [2];
  logic signed [31:0] mirror_w     [2];
  logic [1:0]         stage        [2];
  logic [2:0]         gear         [2];
  logic [3:0]         count        [2];
  logic [2:0]         good         [2];
  logic [2:0]         miss         [2];
  logic [1:0]         bad          [2];
  logic [1:0]         recover;
  logic signed [32:0] step_average [2];
  logic [1:0]         invalid_check, invalid_window, down_seen;
  logic [1:0]         set_clear;

  logic at_window_start, at_boundary, at_set_check;
  logic set_now;

  // Ticks two cycles apart leave no cycle free of tick work, so the events
  // wait only while a set check is announced or worked on, five cycles at
  // most. The hold has its own register to keep the list enables away from
  // the set check's logic.
  (* keep *) logic events_held;
  logic            check_after;

  assign apply = !events_held;

  // Copies of the decision's cycle, one per group of registers it loads,
  // to keep each enable's fan-out short.
  (* keep *) logic [3:0] deciding;
  logic [1:0] dec_state [2];
  logic [1:0] dec_hole, dec_clean;
  logic       dec_unready;
  logic role_start, role_switch, recent_clear;

  // The tick events are found in the first cycle of the tick before, so
  // that no comparison of tick numbers sits in front of the work of a tick.
  // A decision announces a boundary at least 17 ticks ahead, so nothing it
  // changes in the tick's second cycle can fall on the next tick.
  logic pre_window_start, pre_boundary, pre_set_check, pre_decide, pre_on_boundary;

  assign at_window_start = pre_window_start;
  assign at_boundary     = pre_boundary;
  assign at_set_check    = pre_set_check;
  assign role_start      = last_lost && !cur_lost;
  assign role_switch     = !last_lost && !cur_lost && cur_active != last_active;
  assign recent_clear    = step1 && role_switch && ready_at_t;

  // ---- Correlators ----

  logic               window_run, window_started, window_branch;
  logic [7:0]         window_position, corr_position;
  logic               corr_step;
  logic signed [20:0] early_re [2], early_im [2], half1_re [2], half1_im [2];
  logic signed [20:0] half2_re [2], half2_im [2], late_re [2], late_im [2];
  logic [31:0]        energy [2];
  logic [1:0]         window_valid;

  assign corr_step     = step1 && (window_run || at_window_start);
  assign corr_position = at_window_start ? 8'd0 : window_position;

  lane_corr #(.REF_FILE(REF_FILE)) u_corr (
    .clk, .rst,
    .step     (corr_step),
    .position (corr_position),
    .z_i      (cur_z_i),
    .z_q      (cur_z_q),
    .valid    (cur_valid),
    .early_re, .early_im, .half1_re, .half1_im, .half2_re, .half2_im, .late_re, .late_im,
    .energy,
    .window_valid);

  // ---- Measurement ----

  logic               measure_start, measure_done;
  logic signed [15:0] timing  [2];
  logic [31:0]        phase   [2];
  logic [31:0]        step    [2];
  logic [7:0]         measured_quality [2];

  lane_measure u_measure (
    .clk, .rst,
    .start    (measure_start),
    .early_re, .early_im, .half1_re, .half1_im, .half2_re, .half2_im, .late_re, .late_im,
    .energy,
    .done     (measure_done),
    .timing,
    .phase,
    .step,
    .quality  (measured_quality));

  // ========================================================================
  // ---- Tracking loop ----
  // ========================================================================

  // The loop's values for the frame are worked out after the measurement,
  // with the roles of the window's first tick, by a short sequence over one
  // shift register and one adder. The decision only picks among the three
  // outcome variants. It uses them only when those roles held through the
  // frame, and nothing else that they depend on changes in a steady frame.
  logic                sb, ab;
  logic signed [17:0]  raw_timing, rel_timing;
  logic signed [31:0]  rel_phase, rel_step;
  logic [1:0]          found_flags;
  logic                slip_up, slip_down;
  logic                alias_hit, inside_lock, inside_hold, outside_step;
  logic                alias_now, lock_now, hold_now, in_lock, lock_step, pull_allowed, rate_zero;

  // Average of the lower pilot quality of the pair, two fraction bits
  logic [9:0]          step_quality, quality_next;
  logic [7:0]          quality_low;

  // Average half-to-half residual of the pair, the last three frames'
  // timing, phase and lower pilot quality, newest first, and the averages
  // of the frames before those
  logic [31:0]         spread, loop_spread;
  logic signed [17:0]  recent_timing  [3];
  logic signed [31:0]  recent_phase   [3];
  logic [6:0]          recent_quality [3];
  logic signed [17:0]  baseline;
  logic signed [31:0]  phase_baseline;
  logic                recent_push, baseline_push;

  // The ring of the frame's registers and the history, negated for a
  // hitless switch
  logic signed [17:0]  negated_timing [4];
  logic signed [31:0]  negated_phase  [4];

  // Step test of the frame: the least quality of the four frames, its
  // floor level, the bound of the pass, the low bit of -|sum| and the pulls
  logic [6:0]          window_quality;
  logic [1:0]          floor_level;
  logic                tested;
  logic [31:0]         loop_bound;
  logic                size_odd, pull_timing, pull_phase;

  // Values of the frame's commands
  logic signed [31:0]  next_r [2], next_w [2], loop_theta;
  logic signed [32:0]  loop_average;
  logic signed [56:21] loop_p;
  logic [2:0]          loop_p_count;
  logic [4:0]          theta_shift;

  // ---- Loop outcome of a frame ----

  // The outcome is formed three times: with no hole since the last
  // decision, after a hole with a clean window, and with a hole in or after
  // the window. A hole changes only state and counters, so the values are
  // kept once.
  typedef struct packed {
    logic [1:0]         state;       // 0 keep, else SEARCH, LOCK or TRACK
    logic [1:0]         ready;       // 0 keep, 1 clear, 2 set
    logic               stage_set;
    logic [1:0]         stage;
    logic               gear_set;
    logic [2:0]         gear;
    logic               count_set;
    logic [3:0]         count;
    logic               good_set;
    logic [2:0]         good;
    logic               bad_set;
    logic [1:0]         bad;
    logic               miss_set;
    logic [2:0]         miss;
    logic               recover_clear;
    logic               average_set;
  } outcome_t;

  outcome_t outcome_clean, outcome_recover, outcome_dirty;

  function automatic outcome_t loop_outcome(logic hole, logic clean);
    outcome_t o;
    o = '0;
    if (!(window_valid[ab] && window_valid[sb])) begin
      // nothing measured
    end else if (!(found_flags[ab] && found_flags[sb])) begin
      if (!found_flags[sb]) begin
        o.miss_set = 1'b1;
        o.miss     = miss[sb] + 3'd1;
        if (miss[sb] + 3'd1 >= 3'(MISS_FRAMES)) begin
          o.state = SEARCH;
          o.ready = 2'd1;
        end
      end
    end else begin
      o.miss_set = 1'b1;
      o.miss     = '0;
      if (stage[sb] == 2'd0) begin
        o.stage_set = 1'b1;
        o.stage     = 2'd1;
      end else if (stage[sb] == 2'd1) begin
        o.stage_set = 1'b1;
        o.stage     = LOOP_STAGE;
      end else if (alias_hit) begin
        // one pilot spacing off in frequency: back to the fine step
        o.average_set   = 1'b1;
        o.state         = LOCK;
        o.stage_set     = 1'b1;
        o.stage         = 2'd1;
        o.gear_set      = 1'b1;
        o.count_set     = 1'b1;
        o.good_set      = 1'b1;
        o.bad_set       = 1'b1;
        o.recover_clear = 1'b1;
        o.ready         = 2'd1;
      end else begin
        o.average_set = 1'b1;
        if (stage[sb] == RELOCK_STAGE) begin
          o.stage_set = 1'b1;
          o.stage     = LOOP_STAGE;
        end
        if (hole && clean) begin
          o.recover_clear = 1'b1;
          if (inside_hold && !outside_step) begin
            o.ready = (gear[sb] == 3'(READY_GEAR)) ? 2'd2 : 2'd1;
          end else begin
            o.state     = LOCK;
            o.stage_set = 1'b1;
            o.stage     = RELOCK_STAGE;
            o.gear_set  = 1'b1;
            o.count_set = 1'b1;
            o.good_set  = 1'b1;
            o.bad_set   = 1'b1;
            o.ready     = 2'd1;
          end
        end else if (hole) begin
          // the hole is in or after the window
        end else if (gear[sb] < 3'(LOCK_GEARS)) begin
          logic [3:0] next_count;
          logic [2:0] next_good;
          next_count  = (count[sb] == 4'd15) ? count[sb] : count[sb] + 4'd1;
          next_good   = !inside_lock ? 3'd0 : (good[sb] == 3'd7) ? good[sb] : good[sb] + 3'd1;
          o.count_set = 1'b1;
          o.count     = next_count;
          o.good_set  = 1'b1;
          o.good      = next_good;
          if (next_count >= 4'(GEAR_FRAMES[gear[sb]])
              && (next_good >= 3'(READY_FRAMES) || gear[sb] != 3'(LOCK_GEARS - 1))) begin
            o.gear_set = 1'b1;
            o.gear     = gear[sb] + 3'd1;
            o.count    = '0;
            o.state    = (gear[sb] + 3'd1 >= 3'(LOCK_GEARS)) ? TRACK : LOCK;
            o.ready    = (gear[sb] + 3'd1 == 3'(READY_GEAR)) ? 2'd2 : 2'd1;
          end
        end else begin
          logic [1:0] next_bad;
          next_bad  = inside_hold ? 2'd0 : bad[sb] + 2'd1;
          o.bad_set = 1'b1;
          o.bad     = next_bad;
          if (next_bad >= 2'(BAD_FRAMES) || outside_step) begin
            o.state     = LOCK;
            o.stage_set = 1'b1;
            o.stage     = RELOCK_STAGE;
            o.gear_set  = 1'b1;
            o.count_set = 1'b1;
            o.good_set  = 1'b1;
            o.bad       = '0;
            o.ready     = 2'd1;
          end else if (gear[sb] < 3'(READY_GEAR)) begin
            o.count_set = 1'b1;
            o.count     = count[sb] + 4'd1;
            if (count[sb] + 4'd1 >= 4'(GEAR_FRAMES[gear[sb]])) begin
              o.gear_set = 1'b1;
              o.gear     = gear[sb] + 3'd1;
              o.count    = '0;
              o.state    = TRACK;
              o.ready    = (gear[sb] + 3'd1 == 3'(READY_GEAR)) ? 2'd2 : 2'd1;
            end
          end
        end
      end
    end
    return o;
  endfunction

  // ---- Loop sequence ----

  // The rate pass and the frequency pass share their steps, and the pass
  // bit selects R or OMEGA, as it selects timing or phase in the step test.
  // Shifts move one bit per cycle. The longest sequence (gear 4 with the
  // alias term and a falling spread) takes 148 cycles, which must fit
  // between the end of the measurement and the decision.
  typedef enum logic [5:0] {
    LOOP_IDLE, LOOP_KIND,
    AVERAGE_DELTA, AVERAGE_BASE, AVERAGE_DIFFERENCE, AVERAGE_TAKE, AVERAGE_SHIFT,
    AVERAGE_OLD, AVERAGE_SUM, AVERAGE_STORE, RESIDUAL_TAKE, RESIDUAL_SIZE, SPREAD_DIFFERENCE,
    BOUND_SPREAD, BOUND_SHIFT, BOUND_FIRST, BOUND_TERM, BOUND_STORE,
    TEST_FIRST, TEST_ADD, TEST_LAST, TEST_TAKE, TEST_SIZE, TEST_SIZE_TAKE, TEST_HALF,
    TEST_BOUND, TEST_TWICE, TEST_OFF, TEST_PULL, TEST_END, LOOP_FLAGS,
    MIRROR_LOAD, MIRROR_FIRST, MIRROR_SHIFT, MIRROR_RETURN, MIRROR_NEGATE, MIRROR_BASE,
    TERM_SHIFT, TERM_ADD, ALIAS_SHIFT, ALIAS_SUBTRACT, PASS_STORE,
    THETA_START, THETA_RIGHT, THETA_LEFT, THETA_SUBTRACT, THETA_GEAR, THETA_STORE,
    LOOP_OUTCOME
  } loop_step_t;

  typedef enum logic [1:0] {KIND_KEEP, KIND_STAGE0, KIND_STAGE1, KIND_GEAR} loop_kind_t;

  typedef enum logic [3:0] {
    FROM_MIRROR_ACTIVE, FROM_MIRROR_STANDBY, FROM_AVERAGE, FROM_PHASE, FROM_STEP,
    FROM_TIMING, FROM_ACCUMULATOR, FROM_LOOP_AVERAGE, FROM_RESIDUAL, FROM_SPREAD,
    FROM_LOOP_SPREAD, FROM_BOUND
  } loop_source_t;

  // Operations of the shift register and the adder in a step
  typedef struct packed {
    logic shift_load;
    logic shift_zero;
    logic shift_right;
    logic shift_left;
    logic sum_write;
    logic sum_clear;
    logic sum_negate;
    logic sum_baseline;
  } loop_ops_t;

  loop_step_t         loop_step, loop_next;
  loop_kind_t         loop_kind, kind_next;
  logic               loop_pass, pass_next, loop_relock;
  logic [4:0]         loop_count, count_next, loop_count_next;
  logic               loop_last, theta_late, term_next;
  logic signed [33:0] loop_shift, loop_sum, loop_source;
  loop_kind_t         kind_now;

  // per-step controls
  loop_ops_t          ops, ops_next;
  loop_source_t       source_ahead, source_next;
  logic               mirror_branch;
  logic signed [31:0] mirror_operand;
  logic               store_active, store_pass, store_average, store_theta, store_spread;
  logic               count_load, recent_rotate;

  // Shifts of the gear terms: Gp, Gr + f and 25 - Gr - f
  logic [4:0] gear_p_shift, gear_w_shift, gear_r_shift;

  always_comb begin
    gear_p_shift = '0;
    gear_w_shift = '0;
    gear_r_shift = '0;
    for (int g = 0; g < 5; g++) begin
      if (gear[sb] == 3'(g)) begin
        gear_p_shift = 5'(GEAR_P[g]);
        gear_w_shift = 5'(GEAR_R[g] + LOG2_FRAME);
        gear_r_shift = 5'(25 - GEAR_R[g] - LOG2_FRAME);
      end
    end
  end

  // The rate term is shifted in 34 bits. It equals the 32-bit term only
  // while its shift is at most 14 bits.
  if (25 - GEAR_R[0] - LOG2_FRAME > 14 || 25 - GEAR_R[4] - LOG2_FRAME < 0) begin : frame_check
    $error("lane_control: the gear shifts need a carrier frame of 512 to 32768 samples");
  end

  // BOUND_FIRST takes the first bound term whatever its bit.
  if (!STEP_TERMS[3]) begin : terms_check
    $error("lane_control: the first bound term must be taken");
  end

  assign loop_last = loop_count == 5'd1;

  // ---- Frame flags ----

  // The flags are registered at LOOP_FLAGS, when the ring holds the frame's
  // values again. In LOCK a frame whose error no rate within the assumptions
  // gives is taken as at the relock stage. In TRACK a tested frame that
  // finds no step may pull P or THETA in, and a frame that finds a step or
  // lies outside the hold bounds leaves R and OMEGA, unless it meets the
  // alias limit.
  assign tested = at_least(40'(quality_next), 40'(STEP_QUALITY * 4))
                  && at_least(40'(window_quality), 40'(STEP_GATE));

  always_comb begin
    floor_level = '0;
    for (int i = 0; i < 3; i++)
      if (!at_least(40'(window_quality), 40'(FLOOR_QUALITY[i]))) floor_level = 2'(i + 1);
  end

  always_comb begin
    logic [32:0] tau, phi;
    tau          = {{15{rel_timing[17]}}, rel_timing};
    phi          = 33'(rel_phase);
    alias_now    = size_at_least(33'(loop_average), 37 - LOG2_FRAME);
    lock_now     = size_at_most(tau, LOCK_TIMING_LOG2) && size_at_most(phi, LOCK_PHASE_LOG2)
                   && !size_at_least(33'(loop_average), 36 - LOG2_FRAME);
    hold_now     = size_at_most(tau, HOLD_TIMING_LOG2) && size_at_most(phi, HOLD_PHASE_LOG2);
    in_lock      = !at_least(40'(gear[sb]), 40'(LOCK_GEARS));
    lock_step    = in_lock && !(size_at_most(tau, LOCK_STEP_TIMING_LOG2)
                                && size_at_most(phi, LOCK_STEP_PHASE_LOG2));
    pull_allowed = !in_lock && !alias_now && tested && !outside_step
                   && at_least(40'(gear_p_shift), 40'(PULL_GEAR + 1));
    rate_zero    = loop_relock || lock_step
                   || (!in_lock && !alias_now && (outside_step || !hold_now));
  end

  // ---- Step operations ----

  // The operations are registered from the next step, so that no step
  // decoder sits in front of the 34-bit shift register and adder. Each
  // step's conditions are given with the values it runs with: the pass,
  // kind and relock flag, the sign of the value loaded into the shift
  // register just before it, and whether it adds a bound term.
  function automatic loop_ops_t step_ops(loop_step_t now, logic pass, loop_kind_t kind,
                                         logic relock, logic sign, logic term);
    logic first, early;
    first = kind == KIND_STAGE0;
    early = kind == KIND_STAGE0 || kind == KIND_STAGE1;
    case (now)
      //                           load   zero    right  left   write  clear  negate baseline
      AVERAGE_DELTA:      return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      AVERAGE_BASE:       return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b1,  1'b1,  1'b0,  1'b0};
      AVERAGE_DIFFERENCE: return '{1'b0,  1'b0,   1'b0,  1'b0,  1'b1,  1'b0,  1'b1,  1'b0};
      RESIDUAL_TAKE:      return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      RESIDUAL_SIZE:      return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b1,  1'b1,  sign,  1'b0};
      SPREAD_DIFFERENCE:  return '{1'b0,  1'b0,   1'b0,  1'b0,  1'b1,  1'b0,  1'b1,  1'b0};
      AVERAGE_TAKE:       return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      AVERAGE_SHIFT:      return '{1'b0,  1'b0,   1'b1,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      AVERAGE_OLD:        return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b1,  1'b1,  1'b0,  1'b0};
      AVERAGE_SUM:        return '{1'b0,  1'b0,   1'b0,  1'b0,  1'b1,  1'b0,  1'b0,  1'b0};
      BOUND_SPREAD:       return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      BOUND_SHIFT:        return '{1'b0,  1'b0,   1'b1,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      BOUND_FIRST:        return '{1'b0,  1'b0,   1'b1,  1'b0,  1'b1,  1'b1,  1'b0,  1'b0};
      BOUND_TERM:         return '{1'b0,  1'b0,   1'b1,  1'b0,  term,  1'b0,  1'b0,  1'b0};
      BOUND_STORE:        return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      TEST_FIRST:         return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b1,  1'b1,  1'b0,  1'b1};
      TEST_ADD:           return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b1,  1'b0,  1'b0,  1'b0};
      TEST_LAST:          return '{1'b0,  1'b0,   1'b0,  1'b0,  1'b1,  1'b0,  1'b0,  1'b0};
      TEST_TAKE:          return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      TEST_SIZE:          return '{1'b0,  1'b0,   1'b0,  1'b0,  1'b1,  1'b1,  !sign, 1'b0};
      TEST_SIZE_TAKE:     return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      TEST_HALF:          return '{1'b0,  1'b0,   1'b1,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      TEST_BOUND:         return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b1,  1'b1,  1'b0,  1'b0};
      TEST_TWICE:         return '{1'b0,  1'b0,   1'b1,  1'b0,  1'b1,  1'b0,  1'b0,  1'b0};
      TEST_OFF:           return '{1'b0,  1'b0,   1'b1,  1'b0,  1'b1,  1'b0,  1'b1,  1'b0};
      TEST_PULL:          return '{1'b0,  1'b0,   1'b0,  1'b0,  1'b1,  1'b0,  1'b0,  1'b0};
      MIRROR_LOAD:        return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      MIRROR_FIRST:       return '{1'b0,  1'b0,   1'b1,  1'b0,  1'b1,  1'b1,  1'b0,  1'b0};
      MIRROR_SHIFT:       return '{1'b0,  1'b0,   1'b1,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      MIRROR_RETURN:      return '{1'b0,  1'b0,   1'b0,  1'b0,  1'b1,  1'b0,  1'b1,  1'b0};
      MIRROR_NEGATE:      return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b1,  1'b1,  1'b1,  1'b0};
      // At the relock stage, and in a frame taken as a step, the dR and dW
      // terms are loaded as zero, so the sequence keeps its length.
      MIRROR_BASE:        return '{1'b1,  relock, 1'b0,  1'b0,  1'b1,  1'b0,  1'b0,  1'b0};
      TERM_SHIFT:         return '{1'b0,  1'b0,   pass,  !pass, 1'b0,  1'b0,  1'b0,  1'b0};
      TERM_ADD:           return '{1'b1,  1'b0,   1'b0,  1'b0,  1'b1,  1'b0,  pass,  1'b0};
      ALIAS_SHIFT:        return '{1'b0,  1'b0,   1'b1,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      ALIAS_SUBTRACT:     return '{1'b0,  1'b0,   1'b0,  1'b0,  1'b1,  1'b0,  1'b1,  1'b0};
      PASS_STORE:         return '{pass,  1'b0,   1'b0,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      THETA_START:        return '{first, 1'b0,   1'b0,  1'b0,  early, early, early, 1'b0};
      THETA_RIGHT:        return '{1'b0,  1'b0,   1'b1,  1'b0,  1'b0,  1'b0,  1'b0,  1'b0};
      THETA_LEFT:         return '{1'b0,  1'b0,   1'b0,  1'b1,  1'b0,  1'b0,  1'b0,  1'b0};
      THETA_SUBTRACT:     return '{1'b0,  1'b0,   1'b0,  1'b0,  1'b1,  1'b0,  1'b1,  1'b0};
      THETA_GEAR:         return '{1'b0,  1'b0,   1'b0,  1'b0,  1'b1,  1'b1,  1'b1,  1'b0};
      default:            return '0;
    endcase
  endfunction

  // The values the next step runs with
  assign pass_next   = (loop_step == LOOP_KIND || loop_step == TEST_END) ? 1'b0
                     : (loop_step == AVERAGE_STORE || loop_step == PASS_STORE) ? 1'b1 : loop_pass;
  assign kind_next   = (loop_step == LOOP_KIND) ? kind_now : loop_kind;
  assign term_next   = STEP_TERMS[(loop_step == BOUND_TERM) ? 2'(loop_count - 5'd2) : 2'd2];
  assign count_next  = count_load ? loop_count_next : loop_count - 5'd1;

  // Moves to step x with the operations it runs. Each transition names its
  // step as a constant, so the operations are formed from the current step
  // and not decoded again from the next one. The relock flag is set at
  // LOOP_KIND and LOOP_FLAGS, and MIRROR_BASE, the only step that takes it,
  // follows neither, so the flag goes in as registered.
  function automatic void go(loop_step_t x);
    loop_next = x;
    ops_next  = step_ops(x, pass_next, kind_next, loop_relock, loop_source[33], term_next);
  endfunction

  // ---- Step order ----

  always_comb begin
    store_active    = 1'b0;
    store_pass      = 1'b0;
    store_average   = 1'b0;
    store_theta     = 1'b0;
    store_spread    = 1'b0;
    count_load      = 1'b0;
    recent_rotate   = 1'b0;
    loop_count_next = 5'd0;
    go(loop_step);

    case (loop_step)
      LOOP_IDLE: if (measure_done) go(LOOP_KIND);
      LOOP_KIND: go((kind_now == KIND_GEAR) ? AVERAGE_DELTA : MIRROR_LOAD);

      // A = A + ((delta - A) >>> 3), then in the second round
      // S = S + ((|delta - A| - S) >>> 2 or 4) with the same A
      AVERAGE_DELTA:      go(AVERAGE_BASE);
      AVERAGE_BASE:       go(AVERAGE_DIFFERENCE);
      AVERAGE_DIFFERENCE: go(loop_pass ? RESIDUAL_TAKE : AVERAGE_TAKE);
      RESIDUAL_TAKE:      go(RESIDUAL_SIZE);
      RESIDUAL_SIZE:      go(SPREAD_DIFFERENCE);
      SPREAD_DIFFERENCE:  go(AVERAGE_TAKE);
      AVERAGE_TAKE: begin
        count_load      = 1'b1;
        loop_count_next = !loop_pass ? 5'd3 : loop_sum[33] ? 5'(SPREAD_FALL) : 5'(SPREAD_RISE);
        go(AVERAGE_SHIFT);
      end
      AVERAGE_SHIFT: if (loop_last) go(AVERAGE_OLD);
      AVERAGE_OLD:   go(AVERAGE_SUM);
      AVERAGE_SUM:   go(AVERAGE_STORE);
      AVERAGE_STORE: begin
        store_average = !loop_pass;
        store_spread  = loop_pass;
        go(loop_pass ? BOUND_SPREAD : AVERAGE_DELTA);
      end

      // Step test, phase pass and then timing pass. Each pass first forms
      // its bound B from the spread and keeps it.
      BOUND_SPREAD: begin
        count_load      = 1'b1;
        loop_count_next = 5'(STEP_SHIFT);
        go(loop_pass ? BOUND_FIRST : BOUND_SHIFT);
      end
      BOUND_SHIFT: if (loop_last) go(BOUND_FIRST);
      BOUND_FIRST: begin
        count_load      = 1'b1;
        loop_count_next = 5'd3;
        go(BOUND_TERM);
      end
      BOUND_TERM: if (loop_last) go(BOUND_STORE);

      // The frame's value and the history form a ring of four, turned at
      // each load, so the frame's register gives all four and the ring is
      // back in order after a pass.
      BOUND_STORE: begin
        recent_rotate = 1'b1;
        go(TEST_FIRST);
      end
      TEST_FIRST: begin
        recent_rotate   = 1'b1;
        count_load      = 1'b1;
        loop_count_next = 5'd2;
        go(TEST_ADD);
      end
      TEST_ADD: begin
        recent_rotate = 1'b1;
        if (loop_last) go(TEST_LAST);
      end
      TEST_LAST:      go(TEST_TAKE);
      TEST_TAKE:      go(TEST_SIZE);
      TEST_SIZE:      go(TEST_SIZE_TAKE);
      TEST_SIZE_TAKE: go(TEST_HALF);

      // With g = -|sum| >>> 1, the step is found when g + 2 B < 0, and the
      // sum pulls when D = g + B + (B >> 1) is below -1, or is -1 unless
      // both the bit that the halving drops and bit 0 of B are set. These
      // are |sum| > 4 B and |sum| > 3 B exactly, within 34 bits. The bound
      // is loaded as 2 B and halved on the way.
      TEST_HALF:    go(TEST_BOUND);
      TEST_BOUND:   go(TEST_TWICE);
      TEST_TWICE:   go(TEST_OFF);
      TEST_OFF:     go(TEST_PULL);
      TEST_PULL:    go(TEST_END);
      TEST_END:     go(loop_pass ? BOUND_SPREAD : LOOP_FLAGS);
      LOOP_FLAGS: go(MIRROR_LOAD);

      // mirror_s - (mirror_a >>> 8) + term, after mirror_a - (mirror_a >>> 8)
      MIRROR_LOAD: go(MIRROR_FIRST);
      MIRROR_FIRST: begin
        count_load      = 1'b1;
        loop_count_next = 5'(RETURN_SHIFT - 1);
        go(MIRROR_SHIFT);
      end
      MIRROR_SHIFT:  if (loop_last) go(MIRROR_RETURN);
      MIRROR_RETURN: go(MIRROR_NEGATE);
      MIRROR_NEGATE: begin
        store_active = 1'b1;
        go(MIRROR_BASE);
      end
      MIRROR_BASE: begin
        count_load = 1'b1;
        if (!loop_pass) begin
          loop_count_next = gear_r_shift;
          go((loop_kind != KIND_GEAR) ? PASS_STORE
             : (gear_r_shift == 5'd0) ? TERM_ADD : TERM_SHIFT);
        end else begin
          loop_count_next = (loop_kind == KIND_STAGE0) ? 5'd6
                          : (loop_kind == KIND_STAGE1) ? 5'(LOG2_FRAME) : gear_w_shift;
          go((loop_kind == KIND_KEEP) ? PASS_STORE : TERM_SHIFT);
        end
      end
      TERM_SHIFT: if (loop_last) go(TERM_ADD);
      TERM_ADD: begin
        count_load      = 1'b1;
        loop_count_next = 5'd6;
        go((loop_pass && loop_kind == KIND_GEAR && alias_hit) ? ALIAS_SHIFT : PASS_STORE);
      end
      ALIAS_SHIFT:    if (loop_last) go(ALIAS_SUBTRACT);
      ALIAS_SUBTRACT: go(PASS_STORE);
      PASS_STORE: begin
        store_pass = 1'b1;
        go(loop_pass ? ((loop_kind == KIND_KEEP) ? LOOP_OUTCOME : THETA_START) : MIRROR_LOAD);
      end

      // -(phi + 5 delta), -(phi + 320 (phi >>> f)) or -(phi >>> Gp)
      THETA_START: begin
        count_load = 1'b1;
        case (loop_kind)
          KIND_STAGE0: go(THETA_SUBTRACT);
          KIND_STAGE1: begin
            loop_count_next = 5'(LOG2_FRAME);
            go(THETA_RIGHT);
          end
          default: begin
            loop_count_next = theta_shift;
            go((theta_shift == 5'd0) ? THETA_GEAR : THETA_RIGHT);
          end
        endcase
      end
      THETA_RIGHT: begin
        if (loop_last) begin
          count_load      = 1'b1;
          loop_count_next = 5'd6;
          go((loop_kind == KIND_GEAR) ? THETA_GEAR : THETA_LEFT);
        end
      end
      THETA_LEFT: if (loop_last) go(THETA_SUBTRACT);
      THETA_SUBTRACT: begin
        count_load      = 1'b1;
        loop_count_next = 5'd2;
        go(theta_late ? THETA_STORE : THETA_LEFT);
      end
      THETA_GEAR: go(THETA_STORE);
      THETA_STORE: begin
        store_theta = 1'b1;
        go(LOOP_OUTCOME);
      end
      LOOP_OUTCOME: go(LOOP_IDLE);
      default:      go(LOOP_IDLE);
    endcase
  end

  // ---- Shift register and adder ----

  always_comb begin
    case (source_ahead)
      FROM_MIRROR_ACTIVE:  loop_source = 34'(mirror_operand);
      FROM_MIRROR_STANDBY: loop_source = 34'(mirror_operand);
      FROM_AVERAGE:        loop_source = 34'(step_average[sb]);
      FROM_PHASE:          loop_source = 34'(rel_phase);
      FROM_STEP:           loop_source = 34'(rel_step);
      FROM_TIMING:         loop_source = 34'(rel_timing);
      FROM_ACCUMULATOR:    loop_source = loop_sum;
      FROM_RESIDUAL:       loop_source = 34'($signed(loop_sum[31:0]));
      FROM_SPREAD:         loop_source = {2'b00, spread};
      FROM_LOOP_SPREAD:    loop_source = {2'b00, loop_spread};
      FROM_BOUND:          loop_source = {1'b0, loop_bound, 1'b0};
      default:             loop_source = 34'(loop_average);
    endcase
  end

  // The shift register's source is registered a step ahead, from the step
  // that leads to each loading step, so the step decoder stays out of its
  // 34-bit multiplexer. Every loading step is reached from the steps listed
  // here only.
  function automatic loop_source_t source_after(loop_step_t now, logic pass, loop_kind_t kind,
                                                logic gear_next);
    case (now)
      LOOP_KIND:           return gear_next ? FROM_STEP : FROM_MIRROR_ACTIVE;
      AVERAGE_DELTA:       return FROM_AVERAGE;
      AVERAGE_DIFFERENCE:  return pass ? FROM_RESIDUAL : FROM_ACCUMULATOR;
      AVERAGE_SHIFT:       return pass ? FROM_SPREAD : FROM_AVERAGE;
      AVERAGE_STORE:       return pass ? FROM_LOOP_SPREAD : FROM_STEP;
      RESIDUAL_TAKE:       return FROM_SPREAD;
      SPREAD_DIFFERENCE:   return FROM_ACCUMULATOR;
      BOUND_TERM:          return pass ? FROM_PHASE : FROM_TIMING;
      BOUND_STORE:         return pass ? FROM_PHASE : FROM_TIMING;
      TEST_FIRST:          return pass ? FROM_PHASE : FROM_TIMING;
      TEST_ADD:            return pass ? FROM_PHASE : FROM_TIMING;
      TEST_LAST:           return FROM_ACCUMULATOR;
      TEST_SIZE:           return FROM_ACCUMULATOR;
      TEST_HALF:           return FROM_BOUND;
      TEST_END:            return FROM_LOOP_SPREAD;
      MIRROR_RETURN:       return FROM_MIRROR_STANDBY;
      MIRROR_NEGATE:       return !pass ? FROM_TIMING : (kind == KIND_STAGE0) ? FROM_STEP : FROM_PHASE;
      MIRROR_BASE:         return pass ? FROM_PHASE : FROM_LOOP_AVERAGE;
      TERM_SHIFT:          return FROM_LOOP_AVERAGE;
      TERM_ADD:            return FROM_PHASE;
      ALIAS_SUBTRACT:      return FROM_PHASE;
      PASS_STORE:          return pass ? FROM_STEP : FROM_MIRROR_ACTIVE;
      default:             return FROM_MIRROR_ACTIVE;
    endcase
  endfunction

  // A mirror reaches the shift register through a register, picked with
  // the source and pass of the next load. Read directly, the mirrors' read
  // ports are shared by the tool under the step decoder, which then sits in
  // front of the shift register.
  assign source_next   = source_after(loop_step, loop_pass, loop_kind, kind_now == KIND_GEAR);
  assign mirror_branch = (source_next == FROM_MIRROR_STANDBY) ? sb : ab;

  always_ff @(posedge clk)
    mirror_operand <= pass_next ? mirror_w[mirror_branch] : mirror_r[mirror_branch];

  always_comb begin
    if (!(window_valid[ab] && window_valid[sb] && found_flags[ab] && found_flags[sb]))
      kind_now = KIND_KEEP;
    else if (stage[sb] == 2'd0)
      kind_now = KIND_STAGE0;
    else if (stage[sb] == 2'd1)
      kind_now = KIND_STAGE1;
    else
      kind_now = KIND_GEAR;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_step    <= LOOP_IDLE;
      ops          <= '0;
      source_ahead <= FROM_MIRROR_ACTIVE;
      loop_kind    <= KIND_KEEP;
      loop_pass    <= 1'b0;
      loop_relock  <= 1'b0;
      loop_count   <= '0;
      theta_late   <= 1'b0;
      loop_shift   <= '0;
      loop_sum     <= '0;
      next_r       <= '{default: '0};
      next_w       <= '{default: '0};
      loop_theta   <= '0;
      loop_average <= '0;
      loop_spread  <= '0;
      loop_p       <= '0;
      loop_p_count <= '0;
      sb           <= 1'b1;
      ab           <= 1'b0;
      raw_timing   <= '0;
      rel_timing   <= '0;
      rel_phase    <= '0;
      rel_step     <= '0;
      found_flags  <= '0;
      slip_up      <= 1'b0;
      slip_down    <= 1'b0;
      alias_hit    <= 1'b0;
      inside_lock  <= 1'b0;
      inside_hold  <= 1'b0;
      outside_step <= 1'b0;
      quality_low  <= '0;
      quality_next <= '0;
      window_quality  <= '0;
      loop_bound      <= '0;
      size_odd        <= 1'b0;
      pull_timing     <= 1'b0;
      pull_phase      <= 1'b0;
      theta_shift     <= '0;
      outcome_clean   <= '0;
      outcome_recover <= '0;
      outcome_dirty   <= '0;
    end else begin
      loop_step    <= loop_next;
      ops          <= ops_next;
      source_ahead <= source_next;
      loop_pass    <= pass_next;
      loop_kind    <= kind_next;
      if (loop_step == LOOP_KIND)  loop_relock <= stage[sb] == RELOCK_STAGE;
      if (loop_step == LOOP_FLAGS) loop_relock <= rate_zero;
      loop_count   <= count_next;

      // measurement taken
      if (loop_step == LOOP_IDLE && measure_done) begin
        logic signed [17:0] raw;
        logic a;
        a   = window_branch;
        raw = 18'(timing[!a]) - 18'(timing[a]);
        ab          <= a;
        sb          <= !a;
        raw_timing  <= raw;
        rel_phase   <= phase[!a] - phase[a];
        rel_step    <= step[!a] - step[a];
        found_flags <= {|measured_quality[1][7:3], |measured_quality[0][7:3]};
        quality_low <= at_least(40'(measured_quality[0]), 40'(measured_quality[1]))
                       ? measured_quality[1] : measured_quality[0];
        slip_up     <= !timing[a][15] && at_least(40'(timing[a][14:0]), 40'(FRAME_SLIP));
        slip_down   <= timing[a][15] && !at_least(40'(timing[a][14:0]), 40'(SLIP_LOW));
      end

      // The timing is scaled a cycle after the measurement, so that the
      // scaling and the ring's multiplexer do not follow the subtraction.
      if (loop_step == LOOP_KIND) begin
        logic signed [10:0] change;
        logic signed [17:0] scaled;
        change         = $signed({1'b0, quality_low, 2'b00}) - $signed({1'b0, step_quality});
        // the discriminator's slope is near 0.92, hence 1 + 1/16 + 1/32
        scaled         = raw_timing + (raw_timing >>> 4) + (raw_timing >>> 5);
        quality_next   <= 10'($signed({1'b0, step_quality}) + (change >>> 2));
        window_quality <= lower(lower(7'(quality_low), recent_quality[0]),
                                lower(recent_quality[1], recent_quality[2]));
        rel_timing     <= scaled;
        loop_theta     <= '0;
        loop_p         <= (kind_now == KIND_STAGE1 || kind_now == KIND_GEAR)
                          ? {{14{scaled[17]}}, scaled, 4'd0} : '0;
      end

      // P is shifted once the step test has decided on a pull. The shifts
      // of a frame end long before the next frame's LOOP_KIND.
      if (loop_p_count != 3'd0) begin
        loop_p       <= loop_p >>> 1;
        loop_p_count <= loop_p_count - 3'd1;
      end
      if (loop_step == LOOP_FLAGS)
        loop_p_count <= lock_step ? 3'd0 : (pull_allowed && pull_timing) ? 3'(PULL_GEAR)
                                                                          : 3'(gear_p_shift);

      // Step test ring. A switch may come during the turns, so the frame's
      // values change sign with the history. That frame is not steady, so a
      // frame value loaded in the same cycle is not needed.
      if (recent_rotate) begin
        rel_timing <= recent_timing[2];
        rel_phase  <= recent_phase[2];
      end
      if (recent_clear) begin
        rel_timing <= recent_rotate ? negated_timing[3] : negated_timing[0];
        rel_phase  <= recent_rotate ? negated_phase[3] : negated_phase[0];
      end

      // shift register
      if (ops.shift_load)       loop_shift <= ops.shift_zero ? '0 : loop_source;
      else if (ops.shift_right) loop_shift <= loop_shift >>> 1;
      else if (ops.shift_left)  loop_shift <= loop_shift <<< 1;

      // adder
      // The negation is an inverted operand and a carry into an extra low bit.
      // Each pass of the step test starts from minus four baselines the same
      // way, with four baselines inverted in place of the cleared sum.
      if (ops.sum_write) begin
        logic signed [33:0] base, four_baselines;
        four_baselines = loop_pass ? 34'(phase_baseline) <<< 2 : 34'(baseline) <<< 2;
        base     = !ops.sum_clear ? loop_sum : ops.sum_baseline ? ~four_baselines : '0;
        loop_sum <= 34'(({base, 1'b1}
                         + {ops.sum_negate ? ~loop_shift : loop_shift,
                            ops.sum_negate || ops.sum_baseline}) >> 1);
      end

      // results
      // The active's value never needs the clamp, so both stores share it.
      for (int x = 0; x < 2; x++) begin
        if ((store_active && 1'(x) == ab) || (store_pass && 1'(x) == sb)) begin
          if (loop_pass) next_w[x] <= saturate32(loop_sum);
          else           next_r[x] <= saturate32(loop_sum);
        end
      end
      if (store_average) loop_average <= loop_sum[32:0];
      if (store_theta)   loop_theta   <= loop_sum[31:0];
      if (store_spread)  loop_spread  <= loop_sum[31:0];

      // step test results
      if (loop_step == BOUND_STORE) begin
        logic [31:0] least;
        logic        above;
        least = '0;
        above = 1'b0;
        for (int n = 0; n < 4; n++) begin
          if (floor_level == 2'(n)) begin
            least = loop_pass ? 32'(LEAST_PHASE[n]) : 32'(LEAST_TIMING[n]);
            above = loop_pass ? at_least(40'(loop_sum), 40'(LEAST_PHASE[n]))
                              : at_least(40'(loop_sum), 40'(LEAST_TIMING[n]));
          end
        end
        loop_bound <= above ? loop_sum[31:0] : least;
      end
      if (loop_step == TEST_HALF) size_odd <= loop_shift[0];
      if (loop_step == TEST_OFF)
        outside_step <= tested && ((!loop_pass && outside_step) || loop_sum[33]);
      if (loop_step == TEST_END) begin
        logic pull;
        pull = loop_sum[33] && (loop_sum != '1 || !(size_odd && loop_bound[0]));
        if (loop_pass) pull_phase  <= pull;
        else           pull_timing <= pull;
      end

      if (loop_step == THETA_START)    theta_late <= 1'b0;
      if (loop_step == THETA_SUBTRACT) theta_late <= 1'b1;

      if (loop_step == LOOP_FLAGS) begin
        alias_hit   <= alias_now;
        inside_lock <= lock_now;
        inside_hold <= hold_now;
        theta_shift <= lock_step ? 5'd0 : (pull_allowed && pull_phase) ? 5'(PULL_GEAR) : gear_p_shift;
      end

      if (loop_step == LOOP_OUTCOME) begin
        outcome_clean   <= loop_outcome(1'b0, 1'b0);
        outcome_recover <= loop_outcome(1'b1, 1'b1);
        outcome_dirty   <= loop_outcome(1'b1, 1'b0);
        if (alias_hit) loop_average <= '0;
      end
    end
  end

  // ---- Step test history ----

  // The frame's values go in the cycle after the decision, with the pair's
  // lower pilot quality. The ring's turns move the history the same way,
  // through the frame's registers. The baselines take in the oldest values
  // as they leave, at a push in TRACK only, and each holds while its sum
  // lies beyond the pull level, so that it does not take in a step that the
  // loop is still taking out. At a hitless switch the values and the
  // baselines change sign with the relative errors, after a push or turn of
  // the same cycle, and the qualities are kept.
  always_comb begin
    negated_timing[0] = -rel_timing;
    negated_phase[0]  = -rel_phase;
    for (int i = 0; i < 3; i++) begin
      negated_timing[i+1] = -recent_timing[i];
      negated_phase[i+1]  = -recent_phase[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_timing  <= '{default: '0};
      recent_phase   <= '{default: '0};
      recent_quality <= '{default: '0};
      baseline       <= '0;
      phase_baseline <= '0;
    end else begin
      logic               turn, timing_update, phase_update;
      logic signed [17:0] timing_before [3];
      logic signed [31:0] phase_before  [3];
      logic signed [18:0] change;
      logic signed [32:0] phase_change;
      logic signed [17:0] timing_step;
      logic signed [31:0] phase_step;

      // history, slot i taking slot i - 1 at a turn
      turn          = recent_push || recent_rotate;
      timing_before = '{rel_timing, recent_timing[0], recent_timing[1]};
      phase_before  = '{rel_phase, recent_phase[0], recent_phase[1]};
      for (int i = 0; i < 3; i++) begin
        if (recent_clear) begin
          recent_timing[i] <= turn ? negated_timing[i] : negated_timing[i+1];
          recent_phase[i]  <= turn ? negated_phase[i] : negated_phase[i+1];
        end else if (turn) begin
          recent_timing[i] <= timing_before[i];
          recent_phase[i]  <= phase_before[i];
        end
      end
      if (recent_push) recent_quality <= '{7'(quality_low), recent_quality[0], recent_quality[1]};

      // The negation of an updated baseline is that of the baseline less its
      // change, so the change is subtracted through an inverted operand and
      // a carry into an extra low bit.
      timing_update = recent_push && baseline_push && !pull_timing;
      phase_update  = recent_push && baseline_push && !pull_phase;
      change        = 19'(recent_timing[2]) - 19'(baseline);
      phase_change  = 33'(recent_phase[2]) - 33'(phase_baseline);
      timing_step   = timing_update ? 18'(change >>> BASELINE_SHIFT) : '0;
      phase_step    = phase_update ? 32'(phase_change >>> BASELINE_SHIFT) : '0;
      baseline       <= 18'(({recent_clear ? -baseline : baseline, 1'b1}
                             + {recent_clear ? ~timing_step : timing_step, recent_clear}) >> 1);
      phase_baseline <= 32'(({recent_clear ? -phase_baseline : phase_baseline, 1'b1}
                             + {recent_clear ? ~phase_step : phase_step, recent_clear}) >> 1);
    end
  end

  // ========================================================================
  // ---- List scans ----
  // ========================================================================

  // Offsets against the expected index are taken modulo the index span,
  // d = (a - b) mod 79,872, so each test is a comparison with a constant.
  // The set check's expected index lies SET_CHECK ahead of the read index.
  // Its bounds are moved by SET_CHECK instead, which is exact because no
  // moved interval crosses the wrap.
  logic [DEPTH-1:0]      slot_usable, slot_within, slot_ahead;
  logic [3:0]            slot_pops [DEPTH];
  logic [2:0]            scan_head;
  logic [DEPTH-1:0]      scan_in_list, scan_upper;
  logic [LOG2_FRAME-1:0] slot_phase [DEPTH];

  // One set of subtractors serves both scans, because the set check and
  // the decision never fall on the same tick. The operands are picked and
  // subtracted at the strobe, so the tick's first cycle only tests bounds.
  logic [17:0]      scan_d [DEPTH];
  logic [DEPTH-1:0] scan_known;

  always_ff @(posedge clk) begin
    if (tick) begin
      for (int j = 0; j < DEPTH; j++) begin
        scan_d[j]     <= {1'b0, at_set_check ? pilot_other[!active][j] : pilot_index[active][j]}
                         - {1'b0, read_index[active]};
        scan_known[j] <= !at_set_check || pilot_known[!active][j];
      end
      begin
        logic [2:0] head;
        logic [3:0] length;
        head   = at_set_check ? pilot_head[!active]  : pilot_head[active];
        length = at_set_check ? pilot_count[!active] : pilot_count[active];
        scan_head <= head;
        for (int j = 0; j < DEPTH; j++) begin
          scan_in_list[j] <= {1'b0, 3'(3'(j) - head)} < length;
          scan_upper[j]   <= 3'(j) >= head;
        end
      end
    end
    if (step1) begin
      for (int j = 0; j < DEPTH; j++) begin
        logic [17:0] d;
        logic        b, close;
        d = scan_d[j];
        b = d[17];
        close = !offset_at_least(b, d[16:0], TOLERANCE + 1 + SET_CHECK)
                || offset_at_least(b, d[16:0], SPAN - TOLERANCE + SET_CHECK);
        slot_usable[j] <= scan_in_list[j] && scan_known[j]
                          && !(offset_at_least(b, d[16:0], SPAN / 2 + SET_CHECK)
                               && !offset_at_least(b, d[16:0], SPAN - TOLERANCE + SET_CHECK));
        slot_within[j] <= close;
        slot_pops[j]   <= {1'b0, 3'(3'(j) - scan_head)} + 4'(close);
        slot_ahead[j]  <= offset_at_least(b, d[16:0], SET_CHECK + 2)
                          && !offset_at_least(b, d[16:0], SET_CHECK + 2 + CARRIER_FRAME);
        slot_phase[j]  <= d[LOG2_FRAME-1:0];
      end
    end
  end

  // First entry in list order that is not stale, and first that is ahead.
  // Without an entry ahead the resynchronization takes the newest entry,
  // carried forward by whole frames. Its distance depends only on the
  // offset modulo F, and the low bits of the raw difference are exactly
  // that, because F divides the index span and the wrap base alike.
  logic [2:0]       set_slot;
  logic [3:0]       set_pops;
  logic             set_hit;
  logic [DEPTH-1:0] resync_pick, resync_newest;
  logic             resync_ahead;

  if (SPAN % CARRIER_FRAME != 0 || (131072 - SPAN) % CARRIER_FRAME != 0) begin : span_check
    $error("lane_control: the carrier frame must divide the index span");
  end

  // The list's head and count are the ones the flags were formed with. The
  // entries are searched in slot order, those at or above the head first,
  // so that no rotation of the flags sits in front of the set check.
  function automatic logic [DEPTH-1:0] lowest_pick(logic [DEPTH-1:0] flags);
    logic [DEPTH-1:0] pick;
    logic             seen;
    pick = '0;
    seen = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      pick[j] = flags[j] && !seen;
      seen    = seen || flags[j];
    end
    return pick;
  endfunction

  function automatic logic [2:0] lowest_slot(logic [DEPTH-1:0] flags);
    logic [2:0] slot;
    slot = '0;
    for (int j = DEPTH - 1; j >= 0; j--) if (flags[j]) slot = 3'(j);
    return slot;
  endfunction

  always_comb begin
    logic [DEPTH-1:0] usable, ahead, set_pick;
    usable      = slot_usable;
    ahead       = scan_in_list & slot_ahead;
    set_pick    = lowest_pick(((usable & scan_upper) != '0) ? usable & scan_upper : usable);
    set_slot    = lowest_slot(set_pick);
    resync_pick = lowest_pick(((ahead & scan_upper) != '0) ? ahead & scan_upper : ahead);
    resync_ahead = ahead != '0;
    for (int j = 0; j < DEPTH; j++)
      resync_newest[j] = scan_in_list[j]
                         && (!scan_in_list[(j + 1) % DEPTH] || 3'((j + 1) % DEPTH) == scan_head);

    // The pops of each entry, its place in the list plus one if it is
    // used, were formed in the tick's first cycle.
    set_hit  = (set_pick & slot_within) != '0;
    set_pops = (usable == '0) ? 4'(DEPTH) : '0;
    for (int j = 0; j < DEPTH; j++)
      if (set_pick[j]) set_pops = set_pops | slot_pops[j];
  end

  // ---- Commands and status, waiting for their ticks ----

  logic [1:0]         cmd_pending, cmd_copy;
  logic [15:0]        cmd_tick [2];
  logic               set_pending;
  logic               set_branch;
  logic [16:0]        set_pilot, set_base;
  logic               set_base_due;
  logic signed [31:0] set_r;
  logic        [32:0] set_negative_r;
  logic               set_r_positive;
  logic [15:0]        status_tick;
  logic               status_pending;
  logic               status_aligned;
  logic [1:0]         status_state [2];
  logic [1:0]         status_quality_due;
  logic [7:0]         status_quality [2];
  logic               boundary_zero;

  always_comb begin
    for (int x = 0; x < 2; x++) cmd_valid[x] = cmd_pending[x] && strobes == cmd_tick[x];
  end

  // A command's R and OMEGA are those its mirror takes in the same cycle,
  // so they are copied from the mirror a cycle later, ticks before the
  // command is due.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (rst) begin
        cmd_r[x]     <= '0;
        cmd_omega[x] <= '0;
      end else if (cmd_copy[x]) begin
        cmd_r[x]     <= mirror_r[x];
        cmd_omega[x] <= mirror_w[x];
      end
    end
  end

  assign frame_next  = boundary_zero || (next_known && strobes == next_boundary);
  assign start_valid = start_issued && !start_taken;

  // Offsets of tick t from the current and the next boundary, plus the tick
  // lag, taken at the strobe. Each event of the next tick is then one
  // comparison with a constant.
  logic [15:0] frame_offset, next_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_offset <= '0;
      next_offset  <= '0;
    end else if (tick) begin
      frame_offset <= strobes - boundary;
      next_offset  <= strobes - next_boundary;
    end
  end

  localparam logic [15:0] WINDOW_OFFSET   = 16'(TICK_LAG - 2);
  localparam logic [15:0] BOUNDARY_OFFSET = 16'(TICK_LAG - 1);
  localparam logic [15:0] SET_OFFSET      = 16'(TICK_LAG - SET_CHECK - 1);
  localparam logic [15:0] DECIDE_OFFSET   = 16'(TICK_LAG + DECIDE_TICK - 1);

  // ========================================================================
  // ---- Control state machine ----
  // ========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      boundary        <= '0;
      next_boundary   <= '0;
      set_now         <= 1'b0;
      events_held     <= 1'b0;
      check_after     <= 1'b0;
      deciding        <= '0;
      dec_state[0]    <= DOWN;
      dec_state[1]    <= DOWN;
      dec_hole        <= '0;
      dec_clean       <= '0;
      dec_unready     <= 1'b0;
      pre_window_start <= 1'b0;
      pre_boundary    <= 1'b0;
      pre_set_check   <= 1'b0;
      pre_decide      <= 1'b0;
      pre_on_boundary <= 1'b1;
      next_known      <= 1'b0;
      set_checked     <= 1'b0;
      aligned         <= 1'b0;
      resync          <= 1'b0;
      steady          <= 1'b0;
      window_run      <= 1'b0;
      window_started  <= 1'b0;
      window_position <= '0;
      window_branch   <= 1'b0;
      measure_start   <= 1'b0;
      want_start      <= 1'b1;
      start_allowed   <= 2'b11;
      start_issued    <= 1'b0;
      start_taken     <= 1'b0;
      start_end_at    <= '0;
      start_new       <= 1'b0;
      start_branch    <= 1'b0;
      start_index     <= '0;
      candidate       <= 1'b0;
      candidate_index <= '0;
      last_active     <= 1'b0;
      last_lost       <= 1'b1;
      invalid_check   <= '0;
      invalid_window  <= '0;
      set_clear       <= '0;
      down_seen       <= '0;
      recover         <= '0;
      step_quality    <= 10'(80 * 4);
      spread          <= '0;
      recent_push     <= 1'b0;
      baseline_push   <= 1'b0;
      cmd_pending     <= '0;
      cmd_copy        <= '0;
      set_pending     <= 1'b0;
      set3            <= 1'b0;
      pop3            <= 1'b0;
      set3_branch     <= 1'b0;
      set3_pops       <= '0;
      set3_tick       <= '0;
      set3_slot       <= '0;
      set_base        <= '0;
      set_base_due    <= 1'b0;
      resync3         <= 1'b0;
      resync4         <= 1'b0;
      resync3_start   <= 1'b0;
      resync3_phase   <= '0;
      resync_start    <= 1'b0;
      start_phase     <= '0;
      resync3_pick    <= '0;
      resync3_newest  <= '0;
      resync3_ahead   <= 1'b0;
      resync3_boundary <= '0;
      resync4_distance <= '0;
      set_branch      <= 1'b0;
      set_pilot       <= '0;
      set_r           <= '0;
      set_negative_r  <= '0;
      set_r_positive  <= 1'b0;
      status_pending  <= 1'b0;
      status_tick     <= '0;
      status_aligned  <= 1'b0;
      status_quality_due <= '0;
      boundary_zero   <= 1'b1;
      ready           <= '0;
      acq_state       <= '0;
      for (int x = 0; x < 2; x++) begin
        pilot_head[x]   <= '0;
        pilot_count[x]  <= '0;
        for (int j = 0; j < DEPTH; j++) begin
          pilot_index[x][j] <= '0;
          pilot_other[x][j] <= '0;
          pilot_known[x][j] <= 1'b0;
        end
        state[x]        <= DOWN;
        mirror_r[x]     <= '0;
        mirror_w[x]     <= '0;
        stage[x]        <= '0;
        gear[x]         <= '0;
        count[x]        <= '0;
        good[x]         <= '0;
        miss[x]         <= '0;
        bad[x]          <= '0;
        step_average[x] <= '0;
        cmd_tick[x]     <= '0;
        cmd_set[x]      <= 1'b0;
        cmd_p[x]        <= '0;
        cmd_theta[x]    <= '0;
        status_state[x] <= DOWN;
        status_quality[x] <= '0;
        quality[x]      <= '0;
      end
    end else begin
      logic       v_want, v_issued, v_taken, v_candidate, v_start_branch, v_new;
      logic [1:0] v_allowed;
      logic [16:0] v_start_index;
      logic [3:0] pops [2];
      logic [1:0] base_state [2];
      logic       base_aligned;

      // the set of the last tick, when its third cycle meets this one's first
      for (int x = 0; x < 2; x++)
        base_state[x] = (set3 && set3_branch == 1'(x)) ? LOCK : state[x];
      base_aligned = set3 ? 1'b0 : aligned;

      v_want         = want_start;
      v_new          = 1'b0;
      v_allowed      = start_allowed;
      v_issued       = start_issued;
      v_taken        = start_taken || start_ack;
      v_candidate    = candidate;
      v_start_branch = start_branch;
      v_start_index  = start_index;
      pops[0]        = (pop3 && set3_branch == 1'b0) ? set3_pops : 4'd0;
      pops[1]        = (pop3 && set3_branch == 1'b1) ? set3_pops : 4'd0;

      check_after <= step2 && set_now;
      if (check_after) events_held <= 1'b0;

      measure_start <= 1'b0;
      set_pending   <= 1'b0;
      cmd_copy      <= '0;
      deciding      <= '0;
      recent_push   <= 1'b0;
      baseline_push <= 1'b0;
      if (tick) boundary_zero <= 1'b0;

      // ---- commands leave at their tick ----
      for (int x = 0; x < 2; x++)
        if (cmd_ack[x]) cmd_pending[x] <= 1'b0;

      // ---- the set command's position, in the cycles after the check ----
      set_base_due <= set_pending;
      if (set_pending) begin
        set_base       <= index_sub(set_pilot, 17'd1);
        set_negative_r <= -33'(set_r);
        set_r_positive <= !set_r[31] && set_r != '0;
      end
      if (set_base_due) begin
        // The position wraps below zero. The fraction is -R alone, and -R
        // fits in 33 bits, so the index part only takes its sign.
        cmd_p[set_branch] <= {17'((set_base == 17'd0 && set_r_positive) ? INDEX_SPAN : set_base)
                                + {17{set_negative_r[32]}}, {7{set_negative_r[32]}}, set_negative_r};
      end

      // ---- status shows from its tick on ----
      if (status_pending && strobes == status_tick) begin
        status_pending <= 1'b0;
        ready          <= {2{status_aligned}};
        acq_state      <= {status_state[1], status_state[0]};
        for (int x = 0; x < 2; x++)
          if (status_quality_due[x]) quality[x] <= status_quality[x];
      end


      // ==================================================================
      // ---- second cycle: set check, applied in the third ----
      // ==================================================================
      set3 <= 1'b0;
      pop3 <= 1'b0;
      if (step2 && set_now && !cur_lost && !resync && state[!cur_active] == SEARCH
          && cur_up[!cur_active]) begin
        pop3        <= 1'b1;
        set3_branch <= !cur_active;
        set3_tick   <= t + 16'(SET_CHECK - SET_LEAD);
        set3_slot   <= set_slot;
        set3        <= set_hit;
        set3_pops   <= set_pops;
      end

      resync3 <= 1'b0;
      resync4 <= resync3;
      if (resync3) begin
        logic [LOG2_FRAME-1:0] offset;
        logic [DEPTH-1:0]      pick;
        pick   = resync3_ahead ? resync3_pick : resync3_newest;
        offset = '0;
        for (int j = 0; j < DEPTH; j++)
          if (pick[j]) offset = offset | slot_phase[j];
        if (resync3_start) offset = resync3_phase;
        resync_start     <= 1'b0;
        resync4_distance <= 16'({!at_least(40'(offset), 40'(SET_CHECK + 2)), offset});
        resync           <= 1'b0;
      end
      if (resync4) next_boundary <= resync3_boundary + resync4_distance;

      if (set3) begin
        cmd_pending[set3_branch] <= 1'b1;
        cmd_tick[set3_branch]    <= set3_tick;
        cmd_set[set3_branch]     <= 1'b1;
        cmd_copy[set3_branch]    <= 1'b1;
        cmd_theta[set3_branch]   <= '0;
        set_pending              <= 1'b1;
        set_branch               <= set3_branch;
        set_pilot                <= pilot_copy[set3_branch];
        set_r                    <= mirror_r[!set3_branch];
        mirror_r[set3_branch]    <= mirror_r[!set3_branch];
        mirror_w[set3_branch]    <= mirror_w[!set3_branch];
        stage[set3_branch]       <= '0;
        gear[set3_branch]        <= '0;
        count[set3_branch]       <= '0;
        good[set3_branch]        <= '0;
        bad[set3_branch]         <= '0;
        recover[set3_branch]     <= 1'b0;
        miss[set3_branch]        <= '0;
        step_average[set3_branch] <= '0;
        status_pending           <= 1'b1;
        status_tick              <= set3_tick + 16'd1;
        status_aligned           <= 1'b0;
        status_quality_due       <= '0;
        status_state[!set3_branch] <= state[!set3_branch];
        status_state[set3_branch]  <= LOCK;
        invalid_check[set3_branch] <= 1'b0;
        set_clear[set3_branch]     <= 1'b1;
      end

      // ==================================================================
      // ---- first cycle of a tick: roles, boundaries, window ----
      // ==================================================================
      if (step1) begin
        logic [1:0]  s1_state [2];
        logic [15:0] s1_boundary;
        logic        rebase, late, replace;
        logic [15:0] ahead;

        rebase = 1'b0;
        ahead  = next_boundary - t;
        late   = next_known && ahead <= 16'(TICK_LAG + 1);

        s1_state[0] = base_state[0];
        s1_state[1] = base_state[1];
        s1_boundary = boundary;
        last_active <= cur_active;
        last_lost   <= cur_lost;

        // A set standby reads nothing valid before the set acts, so its
        // invalid ticks up to the set tick (b - 2) are not a hole.
        for (int x = 0; x < 2; x++) begin
          if (set_clear[x] || (set3 && set3_branch == 1'(x))) begin
            invalid_check[x] <= 1'b0;
            if (next_known && !at_boundary && next_offset == WINDOW_OFFSET) set_clear[x] <= 1'b0;
          end else if (cur_up[x] && !cur_valid[x]) begin
            invalid_check[x] <= 1'b1;
          end
          if (cur_up[x] && !cur_valid[x]) invalid_window[x] <= 1'b1;
          if (!cur_up[x]) down_seen[x] <= 1'b1;
        end

        if (role_start) begin
          if (start_issued && cur_active == start_branch) begin
            s1_state[cur_active] = TRACK;
            mirror_r[cur_active] <= '0;
            mirror_w[cur_active] <= '0;
            if (s1_state[!cur_active] != DOWN) s1_state[!cur_active] = SEARCH;
            base_aligned = 1'b0;
            rebase = 1'b1;
          end
          v_want      = 1'b0;
          v_candidate = 1'b0;
          v_issued    = 1'b0;
        end else if (role_switch) begin
          if (!ready_at_t) begin
            resync       <= 1'b1;
            resync_start <= 1'b0;
            if (s1_state[last_active] != DOWN) s1_state[last_active] = SEARCH;
          end else begin
            // the old active was aligned a tick ago, so it tracks on in the READY gear
            s1_state[last_active]     = TRACK;
            stage[last_active]        <= LOOP_STAGE;
            gear[last_active]         <= 3'(READY_GEAR);
            count[last_active]        <= '0;
            good[last_active]         <= '0;
            bad[last_active]          <= '0;
            recover[last_active]      <= 1'b0;
            step_average[last_active] <= '0;
          end
          s1_state[cur_active] = TRACK;
        end
        state[0] <= s1_state[0];
        state[1] <= s1_state[1];
        aligned  <= base_aligned;

        if (at_boundary) begin
          s1_boundary = next_boundary;
          next_known  <= 1'b0;
          set_checked <= 1'b0;
        end
        boundary <= s1_boundary;
        replace = rebase && !late;
        set_now    <= at_set_check && !replace;
        deciding   <= replace ? 4'b0000 : {4{pre_decide}};

        // events of the next tick, with this cycle's changes
        begin
          logic known, checked;
          known   = next_known && !at_boundary && !replace;
          checked = (set_checked || at_set_check) && !at_boundary;
          pre_window_start <= known && next_offset == WINDOW_OFFSET;
          pre_boundary     <= known && next_offset == BOUNDARY_OFFSET;
          pre_set_check    <= known && !checked && next_offset == SET_OFFSET;
          if (known && !checked && next_offset == SET_OFFSET) events_held <= 1'b1;
          pre_decide       <= !known && !replace && (at_boundary ? next_offset : frame_offset) == DECIDE_OFFSET;
          pre_on_boundary  <= (at_boundary ? next_offset : frame_offset) == BOUNDARY_OFFSET;
        end
        // The branches that a start may use are those that the set loaded at
        // the boundary allows.
        if (at_boundary || pre_on_boundary) v_allowed = cur_allowed;

        if ((at_boundary || pre_on_boundary) && cur_lost && !v_want && !v_issued) v_want = 1'b1;
        if (at_set_check) set_checked <= 1'b1;

        // The start tick reads the start's pilot, so the next boundary comes
        // a frame later, in place of one announced before, and a set check
        // or decision of this frame not yet taken is dropped. A boundary
        // within TICK_LAG + 1 ticks has reached the datapath already, so it
        // stays, and its decision places the next one.
        if (rebase && late) begin
          resync       <= 1'b1;
          resync_start <= 1'b1;
          start_phase  <= t[LOG2_FRAME-1:0];
        end else if (replace) begin
          next_boundary <= t + 16'(CARRIER_FRAME);
          next_known    <= 1'b1;
          set_checked   <= 1'b0;
          resync        <= 1'b0;
          resync_start  <= 1'b0;
          if (at_set_check) events_held <= 1'b0;
        end

        // The decision's view of the branches, formed in the tick's first
        // cycle: the state after a window change, and holes since the last
        // decision. It only waits for the second cycle.
        if (pre_decide) begin
          logic [1:0] d;
          logic       unready;
          unready = 1'b0;
          for (int x = 0; x < 2; x++) begin
            d = s1_state[x];
            if (!cur_up[x])                                               d = DOWN;
            else if (down_seen[x] && d != SEARCH && d != DOWN)            d = SEARCH;
            else if (d == DOWN)                                           d = SEARCH;
            dec_state[x] <= d;
            dec_hole[x]  <= 1'(x) != cur_active && (d == LOCK || d == TRACK)
                            && (invalid_check[x] || (cur_up[x] && !cur_valid[x]));
            dec_clean[x] <= !invalid_window[x] && !(cur_up[x] && !cur_valid[x]);
            if (1'(x) != cur_active && ((d == DOWN || d == SEARCH)
                || ((d == LOCK || d == TRACK) && (invalid_check[x] || (cur_up[x] && !cur_valid[x])))))
              unready = 1'b1;
          end
          dec_unready <= unready;
        end

        if (at_window_start) begin
          window_run      <= 1'b1;
          window_started  <= 1'b1;
          window_position <= 8'd1;
          window_branch   <= cur_active;
          steady          <= !cur_lost;
          invalid_window  <= {cur_up[1] && !cur_valid[1], cur_up[0] && !cur_valid[0]};
        end else begin
          if (cur_lost || cur_active != window_branch) steady <= 1'b0;
          if (window_run) begin
            window_position <= window_position + 8'd1;
            if (window_position == 8'(WINDOW_LAST)) begin
              window_run    <= 1'b0;
              measure_start <= 1'b1;
            end
          end
        end
      end

      if (!step1 && set3) begin
        state[0] <= base_state[0];
        state[1] <= base_state[1];
        aligned  <= base_aligned;
      end

      // ==================================================================
      // ---- second cycle: frame decision ----
      // ==================================================================
      if (deciding[0]) begin
        logic [15:0] frame_step;
        logic        d_aligned, hole;
        logic [1:0]  d_state [2];
        logic [1:0]  hole_seen;
        logic        loop_applies;

        frame_step = 16'(CARRIER_FRAME);
        d_aligned  = aligned && !dec_unready;
        d_state[0] = dec_state[0];
        d_state[1] = dec_state[1];
        hole_seen  = dec_hole;
        loop_applies = 1'b0;
        down_seen <= '0;
        recover   <= recover | hole_seen;

        status_quality_due <= '0;
        if (!cur_lost) begin
          status_quality_due <= 2'b11;
          for (int x = 0; x < 2; x++)
            status_quality[x] <= (window_started && window_valid[x]) ? measured_quality[x] : 8'd0;
        end

        // The boundary on the active's next pilot goes in two cycles later,
        // after a start on the start's pilot, which the start tick read.
        resync3          <= resync && !cur_lost && (resync_start || scan_in_list != '0);
        resync3_start    <= resync_start;
        resync3_phase    <= start_phase - t[LOG2_FRAME-1:0];
        resync3_boundary <= t;
        resync3_pick     <= resync_pick;
        resync3_newest   <= resync_newest;
        resync3_ahead    <= resync_ahead;

        if (steady && window_started) begin
          d_state[ab] = TRACK;
          if (!(resync && !cur_lost) && window_valid[ab] && found_flags[ab]) begin
            if (slip_up)        frame_step = frame_step + 16'd1;
            else if (slip_down) frame_step = frame_step - 16'd1;
          end

          if (d_state[sb] == LOCK || d_state[sb] == TRACK) begin
            outcome_t o;
            hole = recover[sb] || hole_seen[sb];
            if (!hole)              o = outcome_clean;
            else if (dec_clean[sb]) o = outcome_recover;
            else                    o = outcome_dirty;
            if (o.state != 2'd0) d_state[sb] = o.state;
            if (deciding[3] && window_valid[ab] && window_valid[sb]) step_quality <= quality_next;
            if (o.ready == 2'd1) d_aligned = 1'b0;
            if (o.ready == 2'd2) d_aligned = 1'b1;
            loop_applies = 1'b1;
            if (deciding[3]) begin
              if (o.stage_set)     stage[sb]        <= o.stage;
              if (o.gear_set)      gear[sb]         <= o.gear;
              if (o.count_set)     count[sb]        <= o.count;
              if (o.good_set)      good[sb]         <= o.good;
              if (o.bad_set)       bad[sb]          <= o.bad;
              if (o.miss_set)      miss[sb]         <= o.miss;
              if (o.recover_clear) recover[sb]      <= 1'b0;
              if (o.average_set) begin
                step_average[sb] <= loop_average;
                spread           <= loop_spread;
                recent_push      <= 1'b1;
                baseline_push    <= gear[sb] >= 3'(LOCK_GEARS);
              end
            end
          end

          // the active's return command, and the standby's loop command
          for (int x = 0; x < 2; x++) begin
            if (1'(x) == ab || loop_applies) begin
              if (deciding[2]) begin
                mirror_r[x] <= next_r[x];
                mirror_w[x] <= next_w[x];
              end
              if (deciding[1]) begin
                cmd_pending[x] <= 1'b1;
                cmd_tick[x]    <= boundary + 16'(COMMAND_TICK);
                cmd_set[x]     <= 1'b0;
                cmd_copy[x]    <= 1'b1;
                cmd_p[x]       <= (1'(x) == ab) ? '0 : {loop_p, 21'd0};
                cmd_theta[x]   <= (1'(x) == ab) ? '0 : loop_theta;
              end
            end
          end
        end

        state[0]        <= d_state[0];
        state[1]        <= d_state[1];
        aligned         <= d_aligned;
        invalid_check   <= '0;
        next_boundary   <= boundary + frame_step;
        next_known      <= 1'b1;
        set_checked     <= 1'b0;
        status_pending  <= 1'b1;
        status_tick     <= boundary + 16'(COMMAND_TICK + 1);
        status_aligned  <= d_aligned;
        status_state[0] <= d_state[0];
        status_state[1] <= d_state[1];
      end

      // ==================================================================
      // ---- input side: epochs, pilots and the start ----
      // ==================================================================
      if (apply && ev_end && v_issued && !v_taken && start_index == ev_end_index)
        v_issued = 1'b0;

      for (int x = 0; x < 2; x++) begin
        logic [3:0] kept;
        kept = pilot_count[x] - pops[x];
        if (take_epoch[x]) begin
          pilot_count[x] <= '0;
          if (v_issued && v_start_branch == 1'(x)) begin
            v_issued = 1'b0;
            v_taken  = 1'b0;
          end
          if (x == 1) v_candidate = 1'b0;
        end else if (take_found[x]) begin
          logic [2:0] slot;
          slot = pilot_head[x] + 3'(pilot_count[x]);
          pilot_index[x][slot] <= ev_index[x];
          pilot_other[x][slot] <= index_add(ev_index[x], ev_gap[x]);
          pilot_known[x][slot] <= ev_known[x];
          if (kept == 4'(DEPTH)) begin
            pilot_head[x]  <= pilot_head[x] + 3'(pops[x]) + 3'd1;
            pilot_count[x] <= kept;
          end else begin
            pilot_head[x]  <= pilot_head[x] + 3'(pops[x]);
            pilot_count[x] <= kept + 4'd1;
          end
        end else begin
          pilot_head[x]  <= pilot_head[x] + 3'(pops[x]);
          pilot_count[x] <= kept;
        end
      end

      // A pilot of branch 1 waits while branch 0 has a decision whose start
      // event has not been taken.
      if (v_want && !v_issued) begin
        logic waiting;
        waiting = start_pending[0] || ev_start[0] || ev_none[0];
        if (take_start[0] && !take_epoch[0] && v_allowed[0]) begin
          v_issued       = 1'b1;
          v_new          = 1'b1;
          v_taken        = 1'b0;
          v_start_branch = 1'b0;
          v_start_index  = ev_start_index[0];
          v_candidate    = 1'b0;
        end else if (take_start[1] && !take_epoch[1] && v_allowed[1] && !v_candidate
                     && !waiting) begin
          v_issued       = 1'b1;
          v_new          = 1'b1;
          v_taken        = 1'b0;
          v_start_branch = 1'b1;
          v_start_index  = ev_start_index[1];
        end else if (take_start[1] && !take_epoch[1] && v_allowed[1] && !v_candidate) begin
          v_candidate     = 1'b1;
          candidate_index <= ev_start_index[1];
        end else if (v_candidate && !waiting) begin
          v_issued       = 1'b1;
          v_new          = 1'b1;
          v_taken        = 1'b0;
          v_start_branch = 1'b1;
          v_start_index  = candidate_index;
          v_candidate    = 1'b0;
        end
      end

      want_start    <= v_want;
      start_allowed <= v_allowed;
      start_issued  <= v_issued;
      start_taken   <= v_issued && v_taken;
      start_end_at  <= index_add(start_index, 17'(BUFFER_LEN));
      start_new     <= v_new;
      candidate    <= v_candidate;
      start_branch <= v_start_branch;
      start_index  <= v_start_index;
    end
  end

`ifndef SYNTHESIS
  // ---- Loop budget check ----

  // The decision picks an outcome that the loop sequence formed after the
  // measurement. If the measurement and the sequence ever outlast the
  // ticks to the decision, the stale outcome of the last frame would be
  // taken, so simulation stops.
  logic loop_pending;

  always_ff @(posedge clk) begin
    if (rst)                            loop_pending <= 1'b0;
    else if (measure_start)             loop_pending <= 1'b1;
    else if (loop_step == LOOP_OUTCOME) loop_pending <= 1'b0;
    if (!rst && deciding[0] && loop_pending)
      $fatal(1, "lane_control: frame decision before the loop sequence ended");
  end
`endif

endmodule
