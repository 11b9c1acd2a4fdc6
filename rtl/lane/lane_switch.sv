// ============================================================================
// lane_switch.sv
// Branch selection, register loading and state word
// ============================================================================

module lane_switch
  import hbs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               early,
  input  logic [1:0]         early_valid,
  input  logic [7:0]         early_quality [2],
  input  logic [1:0]         ahead_ready,
  input  logic               ahead_boundary,
  input  logic               ahead_start,
  input  logic               ahead_start_branch,
  input  logic               ahead_idle,
  input  logic signed [15:0] z_i [2],
  input  logic signed [15:0] z_q [2],

  input  lane_cfg_t          cfg_commit,
  input  logic               commit,
  output logic               loaded,
  output lane_cfg_t          cfg,

  output logic               active,
  output logic               lost,
  output logic               out_valid,
  output logic [31:0]        out_word,
  output logic [7:0]         state,
  output logic               pair_ok,
  output logic               switch_pulse,
  output logic               hit_pulse,
  output logic [15:0]        switch_count,
  output logic [15:0]        hit_count,
  output logic               cap_valid,
  output logic [31:0]        cap_word [2]
);

  localparam lane_cfg_t CFG_RESET = '{enable: 1'b1, force_branch: 2'd0, lockout: 2'd0,
                                      manual: 1'b0, quality_en: 1'b1, delay: 12'd2560,
                                      margin: 8'd12, hold: 8'd4};

  typedef struct packed {
    logic       active;
    logic       lost;
    logic       switched;
    logic       hit;
    logic [7:0] hold;
    logic       manual;
    logic [7:0] state;
  } decision_t;

  lane_cfg_t          pending_cfg, next_cfg;
  logic               pending, load_next;
  logic               commit_held;
  lane_cfg_t          commit_cfg;
  logic               manual_pending;
  logic [7:0]         hold_count;
  decision_t          decided;
  logic signed [15:0] chosen_i, chosen_q;
  logic               chosen_zero, chosen_enable;

  function automatic logic signed [11:0] to_output(logic signed [15:0] value);
    logic signed [16:0] rounded;
    rounded = (17'(value) + 17'sd8) >>> 4;
    if (rounded > 17'sd2047)       return 12'sd2047;
    else if (rounded < -17'sd2048) return -12'sd2048;
    else                           return rounded[11:0];
  endfunction

  // ---- Strobes ----

  // ahead and done copy aligner stages 12 and 13 inside the switch, so the
  // enables of the decision registers start beside them.
  logic ahead, done, done_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead     <= 1'b0;
      done      <= 1'b0;
      done_last <= 1'b0;
    end else begin
      ahead     <= early;
      done      <= ahead;
      done_last <= done;
    end
  end

  // ---- Two cycles before the decision ----

  // VALID is final from aligner stage 4 on. It is taken from stage 11 into
  // a register of the switch, because the aligners are placed away from it.
  logic [1:0] ahead_valid;

  always_ff @(posedge clk) ahead_valid <= early_valid;

  // ---- Margin and HOLD tests ----

  // The tests are registered in every cycle from the values that the
  // pending set, the loaded set and the count will hold in the next one,
  // so they are ready in the cycle before a decision. lead[x] is the
  // quality of branch x over the other one, and better_*[x] means that x
  // beats the other by the margin. HOLD 0 acts as 1, which the 9-bit
  // compare gives by itself.
  logic signed [8:0] lead [2];
  logic [7:0]        pending_margin, pending_hold, loaded_margin, loaded_hold, count_next;
  logic [1:0]        better_pending, better_loaded;
  logic              reached_pending, reached_loaded;

  always_comb begin
    pending_margin = pending_cfg.margin;
    pending_hold   = pending_cfg.hold;
    if (commit && !ahead && !commit_held) begin
      pending_margin = cfg_commit.margin;
      pending_hold   = cfg_commit.hold;
    end else if (!commit && commit_held && !ahead) begin
      pending_margin = commit_cfg.margin;
      pending_hold   = commit_cfg.hold;
    end
    loaded_margin = done ? next_cfg.margin : cfg.margin;
    loaded_hold   = done ? next_cfg.hold : cfg.hold;
    count_next    = done ? decided.hold : hold_count;
  end

  always_ff @(posedge clk) begin
    lead[0] <= 9'(early_quality[0]) - 9'(early_quality[1]);
    lead[1] <= 9'(early_quality[1]) - 9'(early_quality[0]);
    for (int x = 0; x < 2; x++) begin
      better_pending[x] <= lead[x] >= $signed({1'b0, pending_margin});
      better_loaded[x]  <= lead[x] >= $signed({1'b0, loaded_margin});
    end
    reached_pending <= 9'(count_next) + 9'd1 >= 9'(pending_hold);
    reached_loaded  <= 9'(count_next) + 9'd1 >= 9'(loaded_hold);
  end

  // ---- Cycle before the decision ----

  // The rules run once on the pending set and once on the loaded one, and
  // the set that loads picks the result. The tick before has written its
  // decision by now, because ticks are at least two cycles apart.
  function automatic decision_t decide(logic [1:0] lockout, logic [1:0] force_branch,
                                       logic quality_en, logic [1:0] better_than,
                                       logic hold_reached, logic manual_armed);
    logic [1:0] selectable;
    logic [7:0] hold_now;
    logic       a, s, forced_branch, switched, hit, better, manual_now, held;

    selectable    = ahead_valid & ~lockout;
    a             = active;
    s             = !active;
    forced_branch = force_branch == 2'd2;
    switched      = 1'b0;
    hit           = 1'b0;
    hold_now      = hold_count;
    manual_now    = manual_armed;

    // Priorities: start, hard failure, force, quality, manual
    if (ahead_start) begin
      a        = ahead_start_branch;
      hold_now = '0;
    end else if (!selectable[a] && selectable[s]) begin
      a        = s;
      switched = 1'b1;
      hit      = !ahead_ready[s];
    end else if (selectable[a] && ahead_boundary) begin
      if (force_branch == 2'd1 || force_branch == 2'd2) begin
        hold_now = '0;
        if (forced_branch != a && selectable[forced_branch] && ahead_ready[forced_branch]) begin
          a        = forced_branch;
          switched = 1'b1;
        end
      end else begin
        better   = quality_en && selectable[s] && ahead_ready[s] && better_than[s];
        hold_now = better ? hold_count + 8'd1 : 8'd0;
        if ((better && hold_reached) || (manual_now && selectable[s] && ahead_ready[s])) begin
          a        = s;
          switched = 1'b1;
        end
      end
    end

    if (switched) begin
      hold_now   = '0;
      manual_now = 1'b0;
    end

    held = force_branch == 2'd1 || force_branch == 2'd2 || lockout != 0;

    return '{active: a, lost: !selectable[a], switched: switched, hit: hit, hold: hold_now,
             manual: manual_now,
             state: {held, !selectable[a], switched, hit, ahead_ready[!a], ahead_valid[1], ahead_valid[0], a}};
  endfunction

  logic      use_pending;
  decision_t from_pending, from_loaded;

  always_comb begin
    use_pending = pending && (ahead_boundary || ahead_idle || !cfg.enable);

    // A waiting manual request outlives later loads. The register file
    // clears the bit in the shadow at Go, so every later set has it clear.
    from_pending = decide(pending_cfg.lockout, pending_cfg.force_branch, pending_cfg.quality_en,
                          better_pending, reached_pending, manual_pending || pending_cfg.manual);
    from_loaded  = decide(cfg.lockout, cfg.force_branch, cfg.quality_en,
                          better_loaded, reached_loaded, manual_pending);
  end

  always_ff @(posedge clk) begin
    if (ahead) begin
      next_cfg  <= use_pending ? pending_cfg : cfg;
      load_next <= use_pending;
      decided   <= use_pending ? from_pending : from_loaded;
    end
  end

  // ---- Decision ----

  // Only the branch choice of the samples is left for this cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg            <= CFG_RESET;
      pending_cfg    <= CFG_RESET;
      pending        <= 1'b0;
      commit_held    <= 1'b0;
      commit_cfg     <= CFG_RESET;
      loaded         <= 1'b1;
      manual_pending <= 1'b0;
      hold_count     <= '0;
      active         <= 1'b0;
      lost           <= 1'b1;
      state          <= 8'h40;
      pair_ok        <= 1'b0;
      chosen_i       <= '0;
      chosen_q       <= '0;
      chosen_zero    <= 1'b1;
      chosen_enable  <= 1'b0;
      switch_pulse   <= 1'b0;
      hit_pulse      <= 1'b0;
      switch_count   <= '0;
      hit_count      <= '0;
    end else begin
      switch_pulse <= 1'b0;
      hit_pulse    <= 1'b0;

      if (done) begin
        if (load_next) begin
          pending <= 1'b0;
          loaded  <= 1'b1;
        end
        if (decided.switched) switch_count <= switch_count + 16'd1;
        if (decided.hit)      hit_count    <= hit_count + 16'd1;

        cfg            <= next_cfg;
        manual_pending <= decided.manual;
        hold_count     <= decided.hold;
        active         <= decided.active;
        lost           <= decided.lost;
        switch_pulse   <= decided.switched;
        hit_pulse      <= decided.hit;
        state          <= decided.state;
        pair_ok        <= !decided.lost && &decided.state[3:1];
        chosen_i       <= decided.active ? z_i[1] : z_i[0];
        chosen_q       <= decided.active ? z_q[1] : z_q[0];
        chosen_zero    <= decided.lost;
        chosen_enable  <= next_cfg.enable;
      end

      // A commit in the cycle before a decision is held over that decision,
      // so the set prepared for it stays the one that loads.
      if (commit && !ahead && !commit_held) begin
        pending_cfg <= cfg_commit;
        pending     <= 1'b1;
        loaded      <= 1'b0;
      end else if (commit) begin
        commit_cfg  <= cfg_commit;
        commit_held <= 1'b1;
      end else if (commit_held && !ahead) begin
        pending_cfg <= commit_cfg;
        pending     <= 1'b1;
        loaded      <= 1'b0;
        commit_held <= 1'b0;
      end
    end
  end

  // ---- Output word ----

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_word  <= '0;
    end else begin
      out_valid <= done_last && chosen_enable;
      if (done_last)
        out_word <= {state, chosen_zero ? 12'd0 : to_output(chosen_i),
                     chosen_zero ? 12'd0 : to_output(chosen_q)};
    end
  end

`ifndef SYNTHESIS
  // ---- Tick spacing check ----

  // The decision of a tick reads the state written by the tick before, so
  // simulation stops if the two overlap.
  always_ff @(posedge clk) begin
    if (!rst && ahead && done)
      $fatal(1, "lane_switch: decisions of two ticks in consecutive cycles");
  end
`endif

  // ---- Capture entries ----

  // Both branches are presented beside the state word in the cycle after
  // the decision, together with switch_pulse and hit_pulse. The rounding is
  // that of to_output in fewer cells, because only 2047 with bit 3 set can
  // pass the limit, so the carry is dropped there.
  logic [11:0] cap_i [2], cap_q [2];

  function automatic logic [11:0] to_capture(logic [15:3] value);
    return value[15:4] + 12'(value[3] && value[15:4] != 12'h7FF);
  endfunction

  always_ff @(posedge clk)
    if (done)
      for (int x = 0; x < 2; x++) begin
        cap_i[x] <= to_capture(z_i[x][15:3]);
        cap_q[x] <= to_capture(z_q[x][15:3]);
      end

  assign cap_valid   = done_last;
  assign cap_word[0] = {state, cap_i[0], cap_q[0]};
  assign cap_word[1] = {state, cap_i[1], cap_q[1]};

endmodule
