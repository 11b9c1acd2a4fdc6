// ============================================================================
// lane_switch.sv
// Branch selection, register loading and state word
// ============================================================================

module lane_switch
  import hbs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic               ahead,
  input  logic               done,
  input  logic [1:0]         valid,
  input  logic signed [15:0] z_i [2],
  input  logic signed [15:0] z_q [2],
  input  logic [7:0]         quality [2],
  input  logic               ahead_boundary,
  input  logic               ahead_idle,
  input  logic [1:0]         ready,
  input  logic               boundary,
  input  logic               start,
  input  logic               start_branch,

  input  lane_cfg_t          cfg_commit,
  input  logic               commit,
  output logic               loaded,
  output lane_cfg_t          cfg,

  output logic               active,
  output logic               lost,
  output logic               out_valid,
  output logic [31:0]        out_word,
  output logic [7:0]         state,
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

  lane_cfg_t  pending_cfg, next_cfg;
  logic       pending, load_next;
  logic       commit_held;
  lane_cfg_t  commit_cfg;
  logic       manual_pending;
  logic [7:0] hold_count;
  logic       hold_reached;
  logic [1:0] better_than;
  logic signed [15:0] chosen_i, chosen_q;
  logic       chosen_zero, chosen_enable;
  logic       done_last;

  function automatic logic signed [11:0] to_output(logic signed [15:0] value);
    logic signed [16:0] rounded;
    rounded = (17'(value) + 17'sd8) >>> 4;
    if (rounded > 17'sd2047)       return 12'sd2047;
    else if (rounded < -17'sd2048) return -12'sd2048;
    else                           return rounded[11:0];
  endfunction

  // ---- Cycle before the decision ----

  // The set to load and the quality comparisons are prepared a cycle early
  // from the tick's side band. better_than[x] means branch x beats the
  // other by the margin.
  always_ff @(posedge clk) begin
    if (ahead) begin
      lane_cfg_t candidate;
      logic      use_pending;
      use_pending = pending && (ahead_boundary || ahead_idle || !cfg.enable);
      candidate   = use_pending ? pending_cfg : cfg;
      next_cfg    <= candidate;
      load_next   <= use_pending;
      hold_reached <= 9'(hold_count) + 9'd1 >= ((candidate.hold == 0) ? 9'd1 : 9'(candidate.hold));
      better_than[0] <= 9'(quality[0]) >= 9'(quality[1]) + 9'(candidate.margin);
      better_than[1] <= 9'(quality[1]) >= 9'(quality[0]) + 9'(candidate.margin);
    end
  end

  // ---- Decision ----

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
        logic       manual_now;
        logic [7:0] hold_now;
        logic [1:0] selectable;
        logic       a, s, forced_branch, switched, hit, held, better;

        // A waiting manual request outlives later loads. The register file
        // clears the bit in the shadow at Go, so every later set has it clear.
        manual_now = manual_pending || (load_next && next_cfg.manual);
        if (load_next) begin
          pending <= 1'b0;
          loaded  <= 1'b1;
        end

        selectable = valid & ~next_cfg.lockout;
        a          = active;
        s          = !active;
        switched   = 1'b0;
        hit        = 1'b0;
        hold_now   = hold_count;

        // Priorities: start, hard failure, force, quality, manual
        if (start) begin
          a        = start_branch;
          hold_now = '0;
        end else if (!selectable[a] && selectable[s]) begin
          a        = s;
          switched = 1'b1;
          hit      = !ready[s];
        end else if (selectable[a] && boundary) begin
          if (next_cfg.force_branch == 2'd1 || next_cfg.force_branch == 2'd2) begin
            hold_now      = '0;
            forced_branch = next_cfg.force_branch == 2'd2;
            if (forced_branch != a && selectable[forced_branch] && ready[forced_branch]) begin
              a        = forced_branch;
              switched = 1'b1;
            end
          end else begin
            better   = next_cfg.quality_en && selectable[s] && ready[s] && better_than[s];
            hold_now = better ? hold_count + 8'd1 : 8'd0;
            if ((better && hold_reached) || (manual_now && selectable[s] && ready[s])) begin
              a        = s;
              switched = 1'b1;
            end
          end
        end

        if (switched) begin
          hold_now   = '0;
          manual_now = 1'b0;
          switch_count <= switch_count + 16'd1;
          if (hit) hit_count <= hit_count + 16'd1;
        end

        held = next_cfg.force_branch == 2'd1 || next_cfg.force_branch == 2'd2 || next_cfg.lockout != 0;

        cfg            <= next_cfg;
        manual_pending <= manual_now;
        hold_count     <= hold_now;
        active         <= a;
        lost           <= !selectable[a];
        switch_pulse   <= switched;
        hit_pulse      <= hit;
        state          <= {held, !selectable[a], switched, hit, ready[!a], valid[1], valid[0], a};
        chosen_i       <= a ? z_i[1] : z_i[0];
        chosen_q       <= a ? z_q[1] : z_q[0];
        chosen_zero    <= !selectable[a];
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

  always_ff @(posedge clk) begin
    if (rst) done_last <= 1'b0;
    else     done_last <= done;
  end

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
