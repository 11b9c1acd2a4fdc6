// ============================================================================
// lane_pacer.sv
// Output tick oscillator steered by the active fill
// ============================================================================

module lane_pacer (
  input  logic        clk,
  input  logic        rst,
  output logic        tick,

  input  logic        start,
  input  logic        start_branch,
  input  logic        running,
  input  logic        active,
  input  logic        pair_ok,
  input  logic [11:0] delay,

  input  logic [1:0]  header_seen,
  input  logic [16:0] header_index [2],
  input  logic [1:0]  header_odd,
  input  logic [56:0] position     [2],

  output logic [15:0] fill
);

  localparam logic [16:0] INDEX_SPAN = 17'd79872;

  // round(2^32 x 45/92), 45 Msps from the 92 MHz dp_clk. The clamp keeps the
  // step below one half, so ticks are never closer than two cycles.
  localparam logic [31:0] NOMINAL    = 32'd2100799221;
  localparam logic [31:0] STEP_MIN   = NOMINAL - 32'd1048576;
  localparam logic [31:0] STEP_MAX   = NOMINAL + 32'd1048576;
  localparam int          AVERAGE    = 256;
  localparam int          OPENING    = 16;
  localparam int          WIDTH      = 36;

  typedef logic signed [WIDTH-1:0] word_t;

  // ---- Oscillator ----

  logic [31:0] phase, step;
  logic [32:0] phase_next;
  logic [7:0]  phase_early, phase_late;

  assign phase_next = {1'b0, phase} + {1'b0, step};

  always_ff @(posedge clk) begin
    if (rst) begin
      phase       <= '0;
      tick        <= 1'b0;
      phase_early <= '0;
      phase_late  <= '0;
    end else begin
      phase       <= phase_next[31:0];
      tick        <= phase_next[32];
      phase_early <= phase[31:24];
      phase_late  <= phase_early;
    end
  end

  // ---- Header capture ----

  // The oscillator phase is the part of a tick already read, and it is
  // taken two cycles late because the aligner moves P two cycles after the
  // strobe. A header that comes before the last one of its branch was taken
  // replaces it. Waiting headers are taken oldest first, branch 0 first when
  // they came together, so that a pair sees the same fill of branch 0 as
  // with both branches measured at once. The lane flags of a header are
  // sampled in the cycle after it, and a header that waits over a start is
  // only measured.
  typedef struct packed {
    logic running;
    logic active;
    logic pair;
    logic smooth;         // its own branch has a smoothed fill
    logic smooth_zero;    // branch 0 has a smoothed fill
  } flags_t;

  logic [1:0]  heard, stale;
  logic        older;
  logic [1:0]  header_after;
  logic [1:0]  smooth_seen, pair_steady;
  flags_t      flags_now   [2];
  flags_t      heard_flags [2];
  logic [16:0] heard_index    [2];
  logic [16:0] heard_whole    [2];
  logic [7:0]  heard_fraction [2];
  logic [7:0]  heard_phase    [2];
  logic [1:0]  heard_odd;
  logic [1:0]  taken;

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (rst) begin
        heard[x] <= 1'b0;
        stale[x] <= 1'b0;
      end else if (header_seen[x]) begin
        heard[x]          <= 1'b1;
        stale[x]          <= 1'b0;
        heard_index[x]    <= header_index[x];
        heard_whole[x]    <= position[x][56:40];
        heard_fraction[x] <= position[x][39:32];
        heard_phase[x]    <= phase_late;
        heard_odd[x]      <= header_odd[x];
      end else if (taken[x]) begin
        heard[x] <= 1'b0;
      end else if (start) begin
        stale[x] <= heard[x];
      end
    end

    header_after <= header_seen;
    for (int x = 0; x < 2; x++)
      if (header_after[x]) heard_flags[x] <= flags_now[x];

    if (header_seen == 2'b11)
      older <= 1'b0;
    else if (header_seen[0] && !(heard[1] && !taken[1]))
      older <= 1'b0;
    else if (header_seen[1] && !(heard[0] && !taken[0]))
      older <= 1'b1;
  end

  // A smoothed fill survives only while the pair condition holds from one
  // header of its branch to the next.
  always_comb begin
    for (int x = 0; x < 2; x++)
      flags_now[x] = '{running: running, active: active == 1'(x), pair: pair_ok,
                       smooth: smooth_seen[x] && pair_steady[x],
                       smooth_zero: smooth_seen[0] && pair_steady[0]};
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (rst || start)         smooth_seen[x] <= 1'b0;
      else if (header_after[x]) smooth_seen[x] <= 1'b1;

      if (header_after[x]) pair_steady[x] <= pair_ok;
      else if (!pair_ok)   pair_steady[x] <= 1'b0;
    end
  end

  // ---- Sequence ----

  // One adder serves every frame-rate sum. Each header runs a short
  // program. Target upkeep goes ahead of waiting headers, so that the next
  // error sees the targets as they stand after the last change.
  typedef enum logic [4:0] {
    IDLE,
    MEASURE_WHOLE, MEASURE_INDEX, MEASURE_BEHIND, MEASURE_WRAP,
    SMOOTH_ERROR, SMOOTH_UPDATE, SMOOTH_FILL,
    PAIR_DIFFERENCE, PAIR_SUM, BLOCK_ROUND, BLOCK_FIRST, BLOCK_BLEND,
    OPENING_FETCH, OPENING_SUM, INITIAL_TARGET,
    FILL_ROUND, ERROR_FETCH, ERROR_DIFFERENCE,
    STEP_SUM, STEP_TEST, BASE_SUM, BASE_TEST,
    DELAY_ZERO, DELAY_ONE, DERIVE_AVERAGE, DERIVE_TARGET,
    OPENING_END_FETCH, OPENING_END_LOAD
  } sequence_t;

  typedef enum logic [3:0] {
    A_ZERO, A_CONSTANT, A_WORK, A_WORK_RIGHT2, A_WORK_RIGHT4, A_WORK_RIGHT8, A_WORK_LEFT4,
    A_INDEX, A_WHOLE, A_BEHIND, A_DELTA, A_ERROR_LEFT11, A_ERROR_LEFT2
  } a_source_t;

  typedef enum logic [1:0] {B_ZERO, B_FILE, B_WORK, B_BASE} b_source_t;

  // Register file addresses, branch in bit 0
  localparam logic [3:0] R_MEASURED = 4'd0;
  localparam logic [3:0] R_SMOOTH   = 4'd2;
  localparam logic [3:0] R_FILL     = 4'd4;
  localparam logic [3:0] R_TARGET   = 4'd6;
  localparam logic [3:0] R_SUM      = 4'd8;
  localparam logic [3:0] R_AVERAGE  = 4'd9;
  localparam logic [3:0] R_OPENING  = 4'd10;

  sequence_t   state, state_next, state_planned;
  logic        drop;
  logic        branch;
  logic [16:0] event_index, event_whole;
  logic [9:0]  event_behind;
  logic        wrap;

  logic        opening, opening_done, opening_branch;
  logic [4:0]  opening_count;
  logic [1:0]  target_ok;
  logic [11:0] delay_loaded;
  logic signed [12:0] delay_change;
  flags_t      event_flags;
  logic [8:0]  offset_count;
  logic        offset_ready, offset_fresh;
  logic        was_smooth, do_pair, do_opening, do_initial, do_error;
  sequence_t   tail;
  logic        block_end;
  logic        step_due, base_due, in_range;

  logic signed [25:0] measured [2];
  logic [1:0]         measured_new;
  logic signed [29:0] smooth0;
  logic signed [25:0] last_fill0;
  logic signed [25:0] offset_average;
  logic signed [25:0] error;
  logic signed [31:0] base;

  assign last_fill0 = 26'(smooth0 >>> 4);

  // ---- Control word ----

  // The word of each step is decoded a cycle ahead and registered, so the
  // adder operands come straight from registers. A flag that steers a step
  // must therefore settle one step before it.
  localparam int SOURCES = 12;

  typedef struct packed {
    logic [SOURCES-1:0] a_select;
    logic [2:0]         b_select;
    word_t              a_constant;
    logic               subtract;
    logic [3:0]         read_address;
    logic [3:0]         write_address;
    logic               write_file;
    logic               write_work;
  } control_t;

  typedef struct packed {
    sequence_t          state_next;
    control_t           control;
  } decoded_t;

  control_t    control;
  logic        derive_wanted, delay_wanted, derive_ready, opening_ready, take_header;
  logic        measuring, abandon;
  logic        derive_due;

  assign measuring = state inside {MEASURE_WHOLE, MEASURE_INDEX, MEASURE_BEHIND, MEASURE_WRAP};

  // The upkeep requests are formed a cycle ahead, outside the sequence
  // decode, and are held off while their own program runs.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      delay_wanted  <= 1'b0;
      derive_ready  <= 1'b0;
      opening_ready <= 1'b0;
    end else begin
      delay_wanted  <= !opening && delay != delay_loaded && state_next != DELAY_ZERO;
      derive_ready  <= derive_wanted && derive_due && state_next != DERIVE_AVERAGE
                    && !(state inside {DERIVE_AVERAGE, DERIVE_TARGET});
      opening_ready <= opening && opening_done && state_next != OPENING_END_FETCH
                    && !(state inside {OPENING_END_FETCH, OPENING_END_LOAD});
    end
  end

  assign derive_wanted = !opening && offset_ready && target_ok != 2'b00;
  assign take_header   = !opening_ready && !delay_wanted && !derive_ready;

  always_comb begin
    taken[1] = state == IDLE && take_header && heard[1] && !(heard[0] && !older);
    taken[0] = state == IDLE && take_header && heard[0] && !taken[1];
  end

  function automatic decoded_t decode(sequence_t step_now);
    decoded_t           word;
    sequence_t          following;
    a_source_t          a_source;
    b_source_t          b_source;
    word_t              a_constant;
    logic               subtract, write_file, write_work;
    logic [3:0]         read_address, write_address;
    logic [SOURCES-1:0] a_select;
    logic [2:0]         b_select;

    following     = IDLE;
    a_source      = A_ZERO;
    b_source      = B_ZERO;
    a_constant    = '0;
    subtract      = 1'b0;
    read_address  = R_MEASURED | 4'(branch);
    write_address = R_MEASURED | 4'(branch);
    write_file    = 1'b0;
    write_work    = 1'b1;

    case (step_now)
      IDLE: begin
        write_work = 1'b0;
        if (opening_ready)                         following = OPENING_END_FETCH;
        else if (delay_wanted)                     following = DELAY_ZERO;
        else if (derive_ready)                     following = DERIVE_AVERAGE;
        else if (heard[0] || heard[1])             following = MEASURE_WHOLE;
      end

      // Fill in 1/256 sample, (S(f) - P) mod span less the phase behind
      MEASURE_WHOLE: begin
        a_source   = A_WHOLE;
        following = MEASURE_INDEX;
      end
      MEASURE_INDEX: begin
        a_source   = A_INDEX;
        b_source   = B_WORK;
        subtract   = 1'b1;
        following = MEASURE_BEHIND;
      end
      MEASURE_BEHIND: begin
        a_source   = A_BEHIND;
        b_source   = B_WORK;
        subtract   = 1'b1;
        following = MEASURE_WRAP;
      end
      MEASURE_WRAP: begin
        a_source   = A_CONSTANT;
        a_constant = wrap ? word_t'({INDEX_SPAN, 8'd0}) : '0;
        b_source   = B_WORK;
        subtract   = 1'b1;
        write_file = 1'b1;
        following = SMOOTH_ERROR;
      end

      // Smoothing over 16 headers, or the first fill times 16
      SMOOTH_ERROR: begin
        a_source      = A_WORK_LEFT4;
        b_source      = was_smooth ? B_FILE : B_ZERO;
        subtract      = 1'b1;
        read_address  = R_SMOOTH | 4'(branch);
        write_address = R_SMOOTH | 4'(branch);
        write_file    = !was_smooth;
        following     = was_smooth ? SMOOTH_UPDATE : SMOOTH_FILL;
      end
      SMOOTH_UPDATE: begin
        a_source      = A_WORK_RIGHT4;
        b_source      = B_FILE;
        read_address  = R_SMOOTH | 4'(branch);
        write_address = R_SMOOTH | 4'(branch);
        write_file    = 1'b1;
        following     = SMOOTH_FILL;
      end
      SMOOTH_FILL: begin
        a_source      = A_WORK_RIGHT4;
        write_address = R_FILL | 4'(branch);
        write_file    = 1'b1;
        following      = (do_pair && pair_ok) ? PAIR_DIFFERENCE : tail;
      end

      // Offset of branch 1 over branch 0, blocks of 256 pairs
      PAIR_DIFFERENCE: begin
        a_source     = A_WORK;
        b_source     = B_FILE;
        subtract     = 1'b1;
        read_address = R_FILL;
        following   = PAIR_SUM;
      end
      PAIR_SUM: begin
        a_source      = A_WORK;
        b_source      = offset_count == 0 ? B_ZERO : B_FILE;
        read_address  = R_SUM;
        write_address = R_SUM;
        write_file    = 1'b1;
        following      = block_end ? BLOCK_ROUND : tail;
      end

      // The first block after a break replaces the average, because a
      // branch that is aligned again comes back with an unrelated offset.
      // The blend takes (block + 2 - average) >> 2 and gets the 2 from 512
      // more in the rounding.
      BLOCK_ROUND: begin
        a_source   = A_CONSTANT;
        a_constant = offset_fresh ? word_t'(128) : word_t'(640);
        b_source   = B_WORK;
        following = BLOCK_FIRST;
      end
      BLOCK_FIRST: begin
        a_source      = A_WORK_RIGHT8;
        b_source      = offset_fresh ? B_ZERO : B_FILE;
        subtract      = !offset_fresh;
        read_address  = R_AVERAGE;
        write_address = R_AVERAGE;
        write_file    = offset_fresh;
        following      = offset_fresh ? tail : BLOCK_BLEND;
      end
      BLOCK_BLEND: begin
        a_source      = A_WORK_RIGHT2;
        b_source      = B_FILE;
        read_address  = R_AVERAGE;
        write_address = R_AVERAGE;
        write_file    = 1'b1;
        following      = tail;
      end

      // Opening mean, the sum starting at 8 to round
      OPENING_FETCH: begin
        a_source   = A_CONSTANT;
        a_constant = opening_count == 0 ? word_t'(8) : '0;
        b_source   = B_FILE;
        following = OPENING_SUM;
      end
      OPENING_SUM: begin
        a_source      = A_WORK;
        b_source      = opening_count == 0 ? B_ZERO : B_FILE;
        read_address  = R_OPENING;
        write_address = R_OPENING;
        write_file    = 1'b1;
        following     = IDLE;
      end

      INITIAL_TARGET: begin
        b_source      = B_FILE;
        write_address = R_TARGET | 4'(branch);
        write_file    = 1'b1;
        following     = IDLE;
      end

      // Steering
      FILL_ROUND: begin
        a_source   = A_CONSTANT;
        a_constant = word_t'(128);
        b_source   = B_FILE;
        write_work = 1'b0;
        following = ERROR_FETCH;
      end
      ERROR_FETCH: begin
        b_source   = B_FILE;
        following = ERROR_DIFFERENCE;
      end
      ERROR_DIFFERENCE: begin
        a_source     = A_WORK;
        b_source     = B_FILE;
        subtract     = 1'b1;
        read_address = R_TARGET | 4'(branch);
        following   = STEP_SUM;
      end
      STEP_SUM: begin
        a_source   = A_ERROR_LEFT11;
        b_source   = B_BASE;
        following = STEP_TEST;
      end
      STEP_TEST: begin
        a_source   = A_CONSTANT;
        a_constant = word_t'(STEP_MIN);
        b_source   = B_WORK;
        subtract   = 1'b1;
        write_work = 1'b0;
        following = BASE_SUM;
      end
      BASE_SUM: begin
        a_source   = A_ERROR_LEFT2;
        b_source   = B_BASE;
        following = BASE_TEST;
      end
      BASE_TEST: begin
        a_source   = A_CONSTANT;
        a_constant = word_t'(STEP_MIN);
        b_source   = B_WORK;
        subtract   = 1'b1;
        write_work = 1'b0;
        following = IDLE;
      end

      // A new DELAY moves both targets by the change
      DELAY_ZERO: begin
        a_source      = A_DELTA;
        b_source      = B_FILE;
        read_address  = R_TARGET;
        write_address = R_TARGET;
        write_file    = 1'b1;
        following     = DELAY_ONE;
      end
      DELAY_ONE: begin
        a_source      = A_DELTA;
        b_source      = B_FILE;
        read_address  = R_TARGET | 4'd1;
        write_address = R_TARGET | 4'd1;
        write_file    = 1'b1;
        following     = IDLE;
      end

      // Branch 1 holds branch 0 plus the average, or branch 0 is set once
      // from branch 1 when the lane started on branch 1
      DERIVE_AVERAGE: begin
        b_source     = B_FILE;
        subtract     = !target_ok[0];
        read_address = R_AVERAGE;
        following   = DERIVE_TARGET;
      end
      DERIVE_TARGET: begin
        a_source      = A_WORK;
        b_source      = B_FILE;
        read_address  = R_TARGET | 4'(!target_ok[0]);
        write_address = R_TARGET | 4'(target_ok[0]);
        write_file    = 1'b1;
        following     = IDLE;
      end

      OPENING_END_FETCH: begin
        b_source     = B_FILE;
        read_address = R_OPENING;
        following   = OPENING_END_LOAD;
      end
      OPENING_END_LOAD: begin
        a_source      = A_WORK_RIGHT4;
        write_address = R_TARGET | 4'(opening_branch);
        write_file    = 1'b1;
        following     = IDLE;
      end

      default: following = IDLE;
    endcase

    for (int n = 0; n < SOURCES; n++) a_select[n] = a_source == a_source_t'(n + 1);
    for (int n = 0; n < 3; n++)       b_select[n] = b_source == b_source_t'(n + 1);
    word = '{state_next: following,
             control: '{a_select: a_select, b_select: b_select,
                        a_constant: a_constant,
                        subtract: subtract, read_address: read_address,
                        write_address: write_address, write_file: write_file,
                        write_work: write_work}};
    return word;
  endfunction

  // A start lets a measurement finish and drops the rest of its program.
  // The drop acts on the registered word, not ahead of the decode.
  assign state_planned = decode(state).state_next;
  assign drop          = (start || abandon) && state != IDLE && (state == MEASURE_WRAP || !measuring);
  assign state_next    = drop ? IDLE : state_planned;

  // The word of the step after each step is formed for all steps at once
  // and picked by the step, so the decode of a step does not follow the
  // choice of it.
  control_t following [32];

  always_comb
    for (int n = 0; n < 32; n++) following[n] = decode(decode(sequence_t'(n)).state_next).control;

  always_ff @(posedge clk) begin
    if (rst || drop) begin
      state   <= IDLE;
      control <= decode(IDLE).control;
    end else begin
      state   <= state_planned;
      control <= following[state];
    end

    if (rst || state_next == IDLE)           abandon <= 1'b0;
    else if (start || |(taken & stale))      abandon <= 1'b1;
  end

  // ---- Adder ----

  word_t       work, a, b, b_file, result;
  logic [35:0] register_file [16];

  assign b_file = register_file[control.read_address];

  // Operands are chosen by one-hot selects, in the order of the enums. The
  // carry in of a subtraction enters through an extra low bit.
  word_t          sources [SOURCES];
  logic [WIDTH:0] sum;

  always_comb begin
    sources = '{control.a_constant,
                work,
                work >>> 2,
                work >>> 4,
                work >>> 8,
                word_t'($signed({work[25:0], was_smooth, 3'b000})),
                word_t'({event_index, 8'd0}),
                word_t'({event_whole, 8'd0}),
                word_t'(event_behind),
                word_t'($signed({delay_change, 8'd0})),
                word_t'(error) <<< 11,
                word_t'(error) <<< 2};
    a = '0;
    for (int n = 0; n < SOURCES; n++) a |= sources[n] & {WIDTH{control.a_select[n]}};
    b = (b_file & {WIDTH{control.b_select[0]}}) | (work & {WIDTH{control.b_select[1]}})
      | (word_t'(base) & {WIDTH{control.b_select[2]}});
    sum    = {a, 1'b1} + {b ^ {WIDTH{control.subtract}}, control.subtract};
    result = sum[WIDTH:1];
  end

  // ---- Sequence registers ----

  // STEP_MIN - sum lies in [-2^21, 0] when the sum is inside the clamp.
  // The test is held and read in the cycle after, while work still holds
  // the sum.
  word_t       difference;
  logic        below, above;
  logic [31:0] clamped;

  assign below   = !difference[WIDTH-1] && difference != 0;
  assign above   = difference[WIDTH-1] && !(&difference[WIDTH-1:21]);
  assign clamped = below ? STEP_MIN : above ? STEP_MAX : work[31:0];

  always_ff @(posedge clk) begin
    if (control.write_file) register_file[control.write_address] <= result;
  end

  always_ff @(posedge clk) begin
    // The steering sums wrap at 34 bits, as the clamp tests expect
    if (control.write_work) work <= (state == STEP_SUM || state == BASE_SUM) ? word_t'($signed(result[33:0])) : result;

    // Odd counts lose 128 because S(f) is half a sample above 19.5 f there
    if (taken != 2'b00) begin
      branch       <= taken[1];
      event_index  <= heard_index[taken[1]];
      event_whole  <= heard_whole[taken[1]];
      event_behind <= 10'(heard_fraction[taken[1]]) + 10'(heard_phase[taken[1]])
                    + {2'b00, heard_odd[taken[1]], 7'd0};
      event_flags  <= header_after[taken[1]] ? flags_now[taken[1]] : heard_flags[taken[1]];
    end

    if (state == MEASURE_INDEX) wrap <= result[WIDTH-1];

    if (state == MEASURE_WRAP) measured[branch] <= result[25:0];

    // Step after the smoothing and the offset, chosen ahead
    if (state == MEASURE_WRAP)
      tail <= do_opening ? OPENING_FETCH : do_initial ? INITIAL_TARGET : do_error ? FILL_ROUND : IDLE;
    block_end <= offset_count == 9'(AVERAGE - 1);

    // Choices of this header, taken on the state at its measurement
    if (state == MEASURE_BEHIND) begin
      was_smooth       <= event_flags.smooth;
      do_pair          <= branch && event_flags.pair && event_flags.smooth_zero;
      do_opening       <= opening && !opening_done && event_flags.running && branch == opening_branch
                       && event_flags.active;
      do_initial       <= !opening && !delay_wanted && !derive_wanted && event_flags.running
                       && event_flags.active && !target_ok[branch];
      do_error         <= event_flags.running && event_flags.active && target_ok[branch];
    end

    if (!branch && (state == SMOOTH_UPDATE || (state == SMOOTH_ERROR && !was_smooth)))
      smooth0 <= result[29:0];

    if (state == ERROR_DIFFERENCE) error <= result[25:0];

    difference <= result;
    step_due   <= state == STEP_TEST;
    base_due   <= state == BASE_TEST;
    if (step_due) in_range <= !below && !above;

    if (state == IDLE && state_next == DELAY_ZERO) delay_change <= 13'(delay) - 13'(delay_loaded);
  end

  always_ff @(posedge clk) begin
    if (rst) measured_new <= '0;
    else     measured_new <= (state == MEASURE_WRAP) ? {branch, !branch} : 2'b00;
  end

  // ---- Steering registers ----

  always_ff @(posedge clk) begin
    if (rst) begin
      base <= NOMINAL;
      step <= NOMINAL;
      fill <= '0;
    end else begin
      if (state == FILL_ROUND) fill <= result[23:8];
      if (step_due)             step <= clamped;
      if (base_due && in_range) base <= clamped;
    end
  end

  // ---- Offset average state ----

  always_ff @(posedge clk) begin
    if (rst || start) begin
      offset_count   <= '0;
      offset_ready   <= 1'b0;
      offset_fresh   <= 1'b1;
      offset_average <= '0;
    end else begin
      if (state == PAIR_SUM)
        offset_count <= (offset_count == 9'(AVERAGE - 1)) ? 9'd0 : offset_count + 9'd1;
      if ((state == BLOCK_FIRST && offset_fresh) || state == BLOCK_BLEND) begin
        offset_average <= result[25:0];
        offset_ready   <= 1'b1;
        offset_fresh   <= 1'b0;
      end
      if (!pair_ok) begin
        offset_count <= '0;
        offset_fresh <= 1'b1;
      end
    end
  end

  // ---- Targets ----

  // A start is taken once lim - index reaches DELAY, at any point of a
  // frame, but a header sees the fill before its own samples land. The
  // start branch therefore takes the mean of its first 16 header fills as
  // its target. DELAY is not followed during the opening, so a change in
  // that time reaches the targets once it ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      target_ok      <= '0;
      delay_loaded   <= '0;
      derive_due     <= 1'b0;
      opening        <= 1'b0;
      opening_done   <= 1'b0;
      opening_branch <= 1'b0;
      opening_count  <= '0;
    end else if (start) begin
      target_ok      <= '0;
      delay_loaded   <= delay;
      opening        <= 1'b1;
      opening_done   <= 1'b0;
      opening_branch <= start_branch;
      opening_count  <= '0;
    end else begin
      if (opening && !opening_done && active != opening_branch && running)
        opening <= 1'b0;
      if (state == OPENING_SUM) begin
        opening_count <= opening_count + 5'd1;
        opening_done  <= opening_count == 5'(OPENING - 1);
      end
      if (state == OPENING_END_LOAD) begin
        target_ok[opening_branch] <= 1'b1;
        opening                   <= 1'b0;
      end
      if (state == IDLE && state_next == DELAY_ZERO) delay_loaded <= delay;
      if (state == DERIVE_TARGET) target_ok <= 2'b11;
      if (state == DERIVE_TARGET)
        derive_due <= 1'b0;
      else if (state inside {BLOCK_FIRST, BLOCK_BLEND, OPENING_END_LOAD, INITIAL_TARGET})
        derive_due <= 1'b1;
      if (state == INITIAL_TARGET) target_ok[branch] <= 1'b1;
    end
  end

  // Probes of the testbenches and the carry bit
  logic unused;
  assign unused = ^{measured[0], measured[1], measured_new, last_fill0, offset_average, sum[0]};

`ifndef SYNTHESIS
  // ---- Header overrun check ----

  // A header that arrives while the last one of its branch still waits
  // would replace it and lose a fill, so simulation stops.
  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++)
      if (!rst && header_seen[x] && heard[x] && !taken[x])
        $fatal(1, "lane_pacer: header of branch %0d arrived before the last one was taken", x);
  end
`endif

endmodule
