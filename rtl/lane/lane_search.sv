// ============================================================================
// lane_search.sv
// Input-side pilot search of both branches
// ============================================================================

module lane_search #(
  parameter int    CARRIER_FRAME = 2048,
  parameter string REF_FILE      = "rtl/lane/pilot_ref.hex"
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  wr_valid,
  input  logic [16:0] wr_index  [2],
  input  logic [23:0] wr_sample [2],
  input  logic [1:0]  wr_restart,
  input  logic [1:0]  wr_hole,
  output logic [1:0]  epoch_start,
  output logic [1:0]  decided,
  output logic [16:0] decided_index [2],
  output logic [1:0]  settled,
  output logic [1:0]  found,
  output logic [16:0] found_index   [2]
);

  localparam logic [16:0] INDEX_SPAN  = 17'd79872;
  localparam int          FILL        = 256;
  localparam int          PEAK        = 64;
  localparam int          DECIDE      = 72;
  localparam int          SPAN        = 8;
  localparam int          LAGS        = 2 * SPAN + 1;
  localparam int          HOLD        = CARRIER_FRAME / 2;

  // The refinement adds the two pilot halves before it correlates, which
  // holds because the halves of the reference differ at one tap only.
  localparam int          HALF        = 64;
  localparam int          TAIL        = 55;                  // the tap that differs
  localparam int          FOLD        = HALF + LAGS - 1;     // steps over the added halves
  localparam int          STEPS       = FOLD + LAGS;         // then one per lag for TAIL

  function automatic logic [16:0] index_sub(logic [16:0] a, logic [16:0] b);
    logic [17:0] d;
    d = {1'b0, a} - {1'b0, b};
    return d[17] ? 17'(d + {1'b0, INDEX_SPAN}) : d[16:0];
  endfunction

  function automatic logic [16:0] index_add(logic [16:0] a, logic [16:0] b);
    logic [17:0] s;
    s = {1'b0, a} + {1'b0, b};
    return (s >= {1'b0, INDEX_SPAN}) ? 17'(s - {1'b0, INDEX_SPAN}) : s[16:0];
  endfunction

  // The search works on 9-bit samples, the top bits of the written ones.
  localparam int X = 9;                  // sample
  localparam int T = X + 2;              // product with a sign code, sum of two samples
  localparam int D = T + 6;              // 64 products
  localparam int A = X + 8;              // 128 magnitudes
  localparam int R = T + 7;              // 128 products

  typedef struct packed {
    logic           valid;
    logic           first;
    logic           ready;
    logic           term_due;
    logic           level_due;
    logic [16:0]    index;
    logic [2*X-1:0] sample;
  } arrival_t;


  // ========================================================================
  // ---- Detectors, one per branch ----
  // ========================================================================

  logic [1:0]     request, served, busy_for;
  logic [16:0]    request_peak [2];
  logic [D-1:0]   request_metric [2];
  logic [4*X-1:0] run_read [2];
  logic [8:0]     read_address;

  for (genvar x = 0; x < 2; x++) begin : detector
    logic signed [X-1:0] xi, xq;
    logic               first;
    logic               epoch;
    logic [8:0]         fill;

    assign xi             = wr_sample[x][23:24-X];
    assign xq             = wr_sample[x][11:12-X];
    assign first          = wr_valid[x] && (wr_restart[x] || wr_hole[x] || !epoch);
    assign epoch_start[x] = first;

    always_ff @(posedge clk) begin
      if (rst) begin
        epoch <= 1'b0;
        fill  <= '0;
      end else if (wr_valid[x]) begin
        epoch <= 1'b1;
        if (first)                 fill <= 9'd1;
        else if (fill != 9'(FILL)) fill <= fill + 9'd1;
      end
    end

    // ---- Sample stores ----

    // Word u of both stores holds x[u] and x[u - 64]. Word u - 64 is read
    // as sample u arrives, and the sample is taken on when the read returns
    // two cycles later. This relies on consecutive written indices within
    // an epoch, which the writer keeps because a gap or hole starts a new
    // epoch. In the first 64 samples of an epoch the word read is stale
    // (or being written) and only lends a sign, see below.
    arrival_t       arriving, waiting, handled;
    logic [4*X-1:0] past;
    logic [4*X-1:0] word;

    always_comb begin
      arriving.valid     = wr_valid[x];
      arriving.first     = first;
      arriving.ready     = !first && fill == 9'(FILL);
      arriving.term_due  = !first && fill >= 9'd64;
      arriving.level_due = !first && fill >= 9'd128;
      arriving.index     = wr_index[x];
      arriving.sample    = {xi, xq};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        waiting <= '0;
        handled <= '0;
      end else begin
        waiting <= arriving;
        handled <= waiting;
      end
    end

    assign word = {handled.sample, past[4*X-1:2*X]};

    lane_ring #(.WIDTH(4 * X)) u_past (
      .clk,
      .write   (handled.valid),
      .wr_addr (handled.index[8:0]),
      .wr_data (word),
      .rd_addr (wr_index[x][8:0] - 9'd64),
      .rd_data (past));

    lane_ring #(.WIDTH(4 * X)) u_run (
      .clk,
      .write   (handled.valid),
      .wr_addr (handled.index[8:0]),
      .wr_data (word),
      .rd_addr (read_address),
      .rd_data (run_read[x]));

    // ---- delay-and-correlate ----

    // The term of 64 samples earlier and the magnitude of 128 earlier are
    // formed again from the stored samples. Entries from before the epoch
    // are never subtracted, and the sign taken from such an entry is the
    // one stored beside the sample, so its term cancels 64 samples later.
    logic signed [X-1:0] now_i, now_q, back_i, back_q, far_i, far_q;
    logic signed [X-1:0] term_i [2], term_q [2];
    logic [1:0]          negative_i, negative_q, term_kept;
    logic [3:0]          size_kept;
    logic [T-1:0]        inner_re [2], inner_im [2], term_re [2], term_im [2];
    logic signed [X-1:0] size_in [4];
    logic [X:0]          size_out [4];

    assign {now_i, now_q}  = handled.sample;
    assign {back_i, back_q, far_i, far_q} = past;

    // x * conj(s) for a sign code s is s_i (x_i + s_i s_q x_q) in the real
    // part and s_i (x_q - s_i s_q x_i) in the imaginary part. The terms
    // and magnitudes that are not yet due are zeroed in their last chain.
    assign term_i     = '{now_i, back_i};
    assign term_q     = '{now_q, back_q};
    assign negative_i = {far_i[X-1], back_i[X-1]};
    assign negative_q = {far_q[X-1], back_q[X-1]};
    assign term_kept  = {handled.term_due, 1'b1};

    for (genvar k = 0; k < 2; k++) begin : product
      lane_search_chain #(.WIDTH(T), .MODE("subtract")) u_inner_re (
        .a   (T'(term_i[k])),
        .b   (T'(term_q[k])),
        .c   (negative_i[k] ^ negative_q[k]),
        .d   (1'b1),
        .sum (inner_re[k]));

      lane_search_chain #(.WIDTH(T), .MODE("subtract")) u_inner_im (
        .a   (T'(term_q[k])),
        .b   (T'(term_i[k])),
        .c   (!(negative_i[k] ^ negative_q[k])),
        .d   (1'b1),
        .sum (inner_im[k]));

      lane_search_chain #(.WIDTH(T), .MODE("subtract")) u_re (
        .a   ('0),
        .b   (inner_re[k]),
        .c   (negative_i[k]),
        .d   (term_kept[k]),
        .sum (term_re[k]));

      lane_search_chain #(.WIDTH(T), .MODE("subtract")) u_im (
        .a   ('0),
        .b   (inner_im[k]),
        .c   (negative_i[k]),
        .d   (term_kept[k]),
        .sum (term_im[k]));
    end

    // sample magnitudes |x_i| + |x_q| of now and of 128 earlier
    assign size_in   = '{now_i, now_q, far_i, far_q};
    assign size_kept = {{2{handled.level_due}}, 2'b11};

    for (genvar k = 0; k < 4; k++) begin : magnitude
      lane_search_chain #(.WIDTH(X + 1), .MODE("subtract")) u_chain (
        .a   ('0),
        .b   ((X+1)'(size_in[k])),
        .c   (size_in[k][X-1]),
        .d   (size_kept[k]),
        .sum (size_out[k]));
    end

    // Pipeline: terms, sums, magnitudes, metric, trigger. Every stage
    // carries its sample's flags along.
    logic signed [T-1:0] in_re, in_im, out_re, out_im;
    logic [X:0]          in_level, out_level;
    logic               in_valid, in_first, in_ready;
    logic [16:0]        in_index;

    always_ff @(posedge clk) begin
      if (rst) begin
        in_valid  <= 1'b0;
        in_first  <= 1'b0;
        in_ready  <= 1'b0;
        in_index  <= '0;
        in_re     <= '0;
        in_im     <= '0;
        in_level  <= '0;
        out_re    <= '0;
        out_im    <= '0;
        out_level <= '0;
      end else begin
        in_valid <= handled.valid;
        if (handled.valid) begin
          in_first  <= handled.first;
          in_ready  <= handled.ready;
          in_index  <= handled.index;
          in_re     <= term_re[0];
          in_im     <= term_im[0];
          in_level  <= size_out[0] + size_out[1];
          out_re    <= term_re[1];
          out_im    <= term_im[1];
          out_level <= size_out[2] + size_out[3];
        end
      end
    end

    // ---- Running sums and sizes ----

    logic signed [D-1:0] corr_re, corr_im;
    logic [A-1:0]        level;
    logic               sum_valid, sum_ready, sum_first;
    logic [16:0]        sum_index;
    logic signed [T:0]   step_re, step_im;
    logic signed [X+1:0] step_level;
    logic [D-1:0]        sum_now [3], sum_step [3], sum_next [3];
    logic [D-1:0]        size_next [2];

    assign step_re     = (T+1)'(in_re) - (T+1)'(out_re);
    assign step_im     = (T+1)'(in_im) - (T+1)'(out_im);
    assign step_level  = $signed((X+2)'(in_level) - (X+2)'(out_level));
    assign sum_now[0]  = corr_re;
    assign sum_now[1]  = corr_im;
    assign sum_now[2]  = level;
    assign sum_step[0] = D'(step_re);
    assign sum_step[1] = D'(step_im);
    assign sum_step[2] = D'(step_level);

    for (genvar k = 0; k < 3; k++) begin : gated_sum
      lane_search_chain #(.WIDTH(D), .MODE("gate")) u_chain (
        .a   (sum_step[k]),
        .b   (sum_now[k]),
        .c   (in_first),
        .d   (1'b1),
        .sum (sum_next[k]));
    end

    for (genvar k = 0; k < 2; k++) begin : size
      lane_search_chain #(.WIDTH(D), .MODE("subtract")) u_chain (
        .a   ('0),
        .b   (sum_now[k]),
        .c   (sum_now[k][D-1]),
        .d   (1'b1),
        .sum (size_next[k]));
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        corr_re   <= '0;
        corr_im   <= '0;
        level     <= '0;
        sum_valid <= 1'b0;
        sum_ready <= 1'b0;
        sum_first <= 1'b0;
        sum_index <= '0;
      end else begin
        sum_valid <= in_valid;
        if (in_valid) begin
          corr_re   <= sum_next[0];
          corr_im   <= sum_next[1];
          level     <= sum_next[2];
          sum_first <= in_first;
          sum_index <= in_index;
          sum_ready <= in_ready;
        end
      end
    end

    logic [D-1:0] size_re, size_im;
    logic [A+2:0] level_gain;
    logic        size_valid, size_ready, size_first;
    logic [16:0] size_index;

    always_ff @(posedge clk) begin
      if (rst) begin
        size_re    <= '0;
        size_im    <= '0;
        level_gain <= '0;
        size_valid <= 1'b0;
        size_ready <= 1'b0;
        size_first <= 1'b0;
        size_index <= '0;
      end else begin
        size_valid <= sum_valid;
        if (sum_valid) begin
          size_re    <= size_next[0];
          size_im    <= size_next[1];
          level_gain <= (A+3)'({level, 2'b0}) + (A+3)'({level, 1'b0});
          size_ready <= sum_ready;
          size_first <= sum_first;
          size_index <= sum_index;
        end
      end
    end

    logic [D-1:0] metric;
    logic [A+2:0] metric_gain;
    logic        metric_valid, metric_ready, metric_first;
    logic [16:0] metric_index;

    always_ff @(posedge clk) begin
      if (rst) begin
        metric       <= '0;
        metric_gain  <= '0;
        metric_valid <= 1'b0;
        metric_ready <= 1'b0;
        metric_first <= 1'b0;
        metric_index <= '0;
      end else begin
        metric_valid <= size_valid;
        metric_first <= size_valid && size_first;
        if (size_valid) begin
          metric       <= (size_re > size_im) ? size_re + (size_im >> 1) : size_im + (size_re >> 1);
          metric_gain  <= level_gain;
          metric_ready <= size_ready;
          metric_index <= size_index;
        end
      end
    end

    // The trigger and peak comparisons get a stage of their own. A sample
    // right behind one that moves the peak is compared with that sample's
    // metric, because the peak register is loaded in the same cycle.
    logic [D-1:0] judged;
    logic        judged_valid, judged_ready, judged_first;
    logic        triggered, above_peak, peak_load;
    logic [16:0] judged_index;
    logic [D-1:0] peak;

    always_ff @(posedge clk) begin
      if (rst) begin
        judged       <= '0;
        judged_valid <= 1'b0;
        judged_ready <= 1'b0;
        judged_first <= 1'b0;
        judged_index <= '0;
        triggered    <= 1'b0;
        above_peak   <= 1'b0;
      end else begin
        judged_valid <= metric_valid;
        judged_first <= metric_first;
        if (metric_valid) begin
          judged       <= metric;
          judged_ready <= metric_ready;
          judged_index <= metric_index;
          triggered    <= (D+4)'({metric, 4'b0}) >= (D+4)'(metric_gain);
          above_peak   <= peak_load ? metric > judged : metric > peak;
        end
      end
    end

    // ---- trigger and peak ----

    typedef enum logic [1:0] {IDLE, TRACK, WAIT, REFINE} mode_t;

    mode_t       mode;
    logic [11:0] since;
    logic        holding;
    logic        stale;
    logic        counting;

    assign counting  = judged_valid && !judged_first && !stale;
    assign peak_load = counting && ((mode == IDLE && judged_ready && !holding && triggered)
                                 || (mode == TRACK && above_peak));

    always_ff @(posedge clk) begin
      if (rst) begin
        mode               <= IDLE;
        since              <= '0;
        holding            <= 1'b0;
        stale              <= 1'b0;
        peak               <= '0;
        request[x]         <= 1'b0;
        request_peak[x]    <= '0;
        request_metric[x]  <= '0;
        decided[x]         <= 1'b0;
        decided_index[x]   <= '0;
      end else begin
        decided[x] <= 1'b0;
        // Samples of the old epoch still in the pipeline after an epoch
        // start are skipped, so no pilot of that epoch is asked for.
        if (served[x]) request[x] <= 1'b0;
        if (first) begin
          stale      <= 1'b1;
          request[x] <= 1'b0;
        end
        if (peak_load) begin
          peak            <= judged;
          request_peak[x] <= judged_index;
        end
        if (judged_first) begin
          mode       <= IDLE;
          holding    <= 1'b0;
          stale      <= first;
          request[x] <= 1'b0;
        end else if (counting) begin
          if (holding || mode != IDLE) begin
            since <= since + 12'd1;
            if (since == 12'(HOLD - 1)) holding <= 1'b0;
          end
          case (mode)
            IDLE: if (judged_ready && !holding && triggered) begin
              mode    <= TRACK;
              since   <= 12'd1;
              holding <= 1'b1;
            end
            TRACK: if (since == 12'(PEAK - 1)) mode <= WAIT;
            WAIT: if (since == 12'(DECIDE)) begin
              mode               <= REFINE;
              request[x]         <= 1'b1;
              request_metric[x]  <= peak;
              decided[x]         <= 1'b1;
              decided_index[x]   <= judged_index;
            end
            default: ;
          endcase
        end
        if (mode == REFINE && !request[x] && !busy_for[x]) mode <= IDLE;
      end
    end
  end

  // ========================================================================
  // ---- Refinement, shared by the branches ----
  // ========================================================================

  // Step m reads word first + 64 + m, adds its two samples and offers the
  // sum to every lag, lag l weighting it with reference tap m - l. The
  // I codes are applied in one cycle and the Q codes in the next. After
  // the folded steps, one step per lag adds the second half's sample at
  // TAIL with the difference of the two taps there. The codes reach lag l
  // through a 2l-stage shift register.

  // Ternary code as {negative, positive}
  function automatic logic [1:0] weight_of(int value);
    return (value > 0) ? 2'b01 : (value < 0) ? 2'b10 : 2'b00;
  endfunction

  function automatic int value_of(logic [1:0] code);
    return (code == 2'b01) ? 1 : (code == 2'b11) ? -1 : 0;
  endfunction

  logic [3:0]         ref_rom [128];

  initial begin
    $readmemh(REF_FILE, ref_rom);
`ifndef SYNTHESIS
    for (int n = 0; n < HALF; n++)
      if (n != TAIL && ref_rom[n] != ref_rom[n + HALF])
        $fatal(1, "%s: pilot halves differ at tap %0d", REF_FILE, n);
    for (int part = 0; part < 2; part++)
      if (value_of(ref_rom[TAIL + HALF][2*part +: 2]) - value_of(ref_rom[TAIL][2*part +: 2]) inside {-2, 2})
        $fatal(1, "%s: pilot halves differ by two at tap %0d", REF_FILE, TAIL);
`endif
  end

  logic [3:0] tail_weight;
  assign tail_weight = {weight_of(value_of(ref_rom[TAIL + HALF][3:2]) - value_of(ref_rom[TAIL][3:2])),
                        weight_of(value_of(ref_rom[TAIL + HALF][1:0]) - value_of(ref_rom[TAIL][1:0]))};

  // ---- Step sequence ----

  logic [6:0]  step;
  logic        phase;
  logic        feeding;
  logic        branch;
  logic [8:0]  run_base, word_offset;
  logic [16:0] run_first;
  logic [D-1:0] run_metric;
  logic [3:0]  step_weight;

  assign read_address = run_base + word_offset;

  // The tap code is read from a counter that runs one step ahead, so the
  // ROM hangs off a register and not off the next step's logic. The
  // counter is zero whenever no step is fed, which gives tap 0 for the
  // first step after a take.
  logic [6:0] tap;
  logic [3:0] tap_code;
  logic       tap_low, tap_fold;

  always_ff @(posedge clk) begin
    if (rst || !feeding || (epoch_start[branch] && busy_for[branch]))
      tap <= '0;
    else if (!phase)
      tap <= tap + 7'd1;
    tap_code <= ref_rom[{1'b0, tap[5:0]}];
    tap_low  <= tap < 7'(HALF);
    tap_fold <= tap == 7'(FOLD);
  end

  always_comb begin
    if (tap_low)
      step_weight = {weight_of(value_of(tap_code[3:2])), weight_of(value_of(tap_code[1:0]))};
    else if (tap_fold)
      step_weight = tail_weight;
    else
      step_weight = 4'b0000;
  end

  // Tag of each word read, three cycles to match the store and the branch
  // selection
  typedef struct packed {
    logic       valid;
    logic       fold;
    logic       tail;
    logic [3:0] weight;
  } tag_t;

  tag_t                tag_read, tag_wait, tag_word;
  logic [4*X-1:0]      run_word;
  logic signed [T-1:0] sum_i, sum_q;
  logic signed [T-1:0] bus [2];
  logic [1:0]          code_q;
  logic                tail_q;
  logic [1:0]          code_pipe [2*LAGS-1];
  logic signed [R-1:0] acc [2][LAGS];
  logic signed [R-1:0] acc_next [2][LAGS];
  logic signed [X-1:0] high_i, high_q, low_i, low_q;
  logic signed [T-1:0] next_i, next_q;

  assign {high_i, high_q, low_i, low_q} = run_word;
  assign next_i = T'(high_i) + (tag_word.fold ? T'(low_i) : '0);
  assign next_q = T'(high_q) + (tag_word.fold ? T'(low_q) : '0);

  always_ff @(posedge clk) begin
    run_word <= run_read[branch];
  end

  // A word is asked for in the first cycle of every fed step. The take of a
  // request needs no term here, because nothing is fed while no branch is
  // served. The flags and weight only count with the valid bit.
  always_ff @(posedge clk) begin
    if (rst)
      tag_read.valid <= 1'b0;
    else
      tag_read.valid <= feeding && !phase && !epoch_start[branch];
    tag_read.fold   <= step < 7'(FOLD);
    tag_read.tail   <= step == 7'(FOLD);
    tag_read.weight <= step_weight;
  end

  // ---- Lag accumulators ----

  for (genvar part = 0; part < 2; part++) begin : component
    for (genvar l = 0; l < LAGS; l++) begin : lag
      lane_search_chain #(.WIDTH(R), .MODE("weight")) u_chain (
        .a   (acc[part][l]),
        .b   (R'(bus[part])),
        .c   (code_pipe[2*l][0]),
        .d   (code_pipe[2*l][1]),
        .sum (acc_next[part][l]));
    end
  end

  // ---- Scan ----

  // Lag l has its last sum two cycles after lag l - 1. A token follows the
  // TAIL step through the lags and reads each lag in the cycle after its
  // last sum, through an OR of the accumulators that the token masks.
  logic [2*LAGS-1:0]   done_pipe;
  logic                read_valid, size_valid, magnitude_valid;
  logic [4:0]          scan_lag;
  logic                finishing;
  logic [4:0]          final_lag;
  logic [R-1:0]        final_best;
  logic [R-1:0]        best;
  logic [4:0]          best_lag;
  logic [R-1:0]        scan_magnitude;

  logic signed [R-1:0] read_re, read_im;
  logic [R-1:0]        size_a, size_b;
  logic [R-1:0]        read_part [2], read_size [2];

  assign read_part[0] = read_re;
  assign read_part[1] = read_im;

  for (genvar k = 0; k < 2; k++) begin : read_size_chain
    lane_search_chain #(.WIDTH(R), .MODE("subtract")) u_chain (
      .a   ('0),
      .b   (read_part[k]),
      .c   (read_part[k][R-1]),
      .d   (1'b1),
      .sum (read_size[k]));
  end

  always_ff @(posedge clk) begin
    logic [R-1:0] pick_re, pick_im;
    pick_re = '0;
    pick_im = '0;
    for (int l = 0; l < LAGS; l++) begin
      pick_re |= acc[0][l] & {R{done_pipe[2*l+1]}};
      pick_im |= acc[1][l] & {R{done_pipe[2*l+1]}};
    end
    read_re        <= pick_re;
    read_im        <= pick_im;
    size_a         <= read_size[0];
    size_b         <= read_size[1];
    scan_magnitude <= (size_a > size_b) ? size_a + (size_b >> 1) : size_b + (size_a >> 1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step        <= '0;
      phase       <= 1'b0;
      feeding     <= 1'b0;
      branch      <= 1'b0;
      busy_for    <= '0;
      served      <= '0;
      run_base    <= '0;
      word_offset <= '0;
      run_first   <= '0;
      run_metric  <= '0;
      tag_wait    <= '0;
      tag_word    <= '0;
      sum_i       <= '0;
      sum_q       <= '0;
      bus[0]      <= '0;
      bus[1]      <= '0;
      code_q      <= '0;
      tail_q      <= 1'b0;
      done_pipe   <= '0;
      read_valid      <= 1'b0;
      size_valid      <= 1'b0;
      magnitude_valid <= 1'b0;
      scan_lag    <= '0;
      finishing   <= 1'b0;
      final_lag   <= '0;
      final_best  <= '0;
      best        <= '0;
      best_lag    <= '0;
      found       <= '0;
      settled     <= '0;
      for (int b = 0; b < 2; b++) found_index[b] <= '0;
      for (int s = 0; s < 2 * LAGS - 1; s++) code_pipe[s] <= '0;
      for (int l = 0; l < LAGS; l++) begin
        acc[0][l] <= '0;
        acc[1][l] <= '0;
      end
    end else begin
      found    <= '0;
      settled  <= '0;
      served   <= '0;
      tag_wait <= tag_read;
      tag_word <= tag_wait;

      read_valid      <= (done_pipe & {LAGS{2'b10}}) != '0;
      size_valid      <= read_valid;
      magnitude_valid <= size_valid;

      // take the next request, branch 0 first
      if (busy_for == 2'b00 && (request & ~served) != 2'b00) begin
        logic        pick;
        logic [16:0] start;
        pick = !request[0];
        start = index_sub(request_peak[pick], 17'(127 + SPAN));
        branch        <= pick;
        busy_for      <= pick ? 2'b10 : 2'b01;
        served[pick]  <= 1'b1;
        run_first     <= start;
        run_base      <= start[8:0] + 9'(HALF);
        run_metric    <= request_metric[pick];
        step          <= '0;
        phase         <= 1'b0;
        word_offset   <= '0;
        feeding       <= 1'b1;
        tag_wait      <= '0;
        tag_word      <= '0;
        code_q        <= '0;
        tail_q        <= 1'b0;
        done_pipe     <= '0;
        scan_lag      <= '0;
        for (int s = 0; s < 2 * LAGS - 1; s++) code_pipe[s] <= '0;
        for (int l = 0; l < LAGS; l++) begin
          acc[0][l] <= '0;
          acc[1][l] <= '0;
        end
      end else begin
        if (feeding) begin
          phase <= !phase;
          if (phase) begin
            step        <= step + 7'd1;
            word_offset <= (step == 7'(FOLD - 1)) ? 9'(TAIL) : word_offset + 9'd1;
            if (step == 7'(STEPS - 1)) feeding <= 1'b0;
          end
        end

        // I codes with the sum as it is formed, then Q codes
        if (tag_word.valid) begin
          sum_i        <= next_i;
          sum_q        <= next_q;
          bus[0]       <= next_i;
          bus[1]       <= next_q;
          code_pipe[0] <= tag_word.weight[3:2];
          code_q       <= tag_word.weight[1:0];
          tail_q       <= tag_word.tail;
          done_pipe    <= {done_pipe[2*LAGS-2:0], 1'b0};
        end else begin
          bus[0]       <= sum_q;
          bus[1]       <= -sum_i;
          code_pipe[0] <= code_q;
          code_q       <= '0;
          tail_q       <= 1'b0;
          done_pipe    <= {done_pipe[2*LAGS-2:0], tail_q};
        end
        for (int s = 1; s < 2 * LAGS - 1; s++) code_pipe[s] <= code_pipe[s-1];

        acc <= acc_next;
      end

      // first largest magnitude over the lags
      if (magnitude_valid) begin
        scan_lag <= scan_lag + 5'd1;
        if (scan_lag == 5'd0 || scan_magnitude > best) begin
          best     <= scan_magnitude;
          best_lag <= scan_lag;
        end
        if (scan_lag == 5'(LAGS - 1)) begin
          finishing <= 1'b1;
          final_lag <= (scan_magnitude > best) ? scan_lag : best_lag;
          final_best <= (scan_magnitude > best) ? scan_magnitude : best;
        end
      end

      // The pilot index a cycle after the last comparison. A best lag
      // below the detector's peak metric is noise, because the pilot's
      // own peak lay outside the lags, so no pilot is found.
      if (finishing) begin
        finishing             <= 1'b0;
        busy_for              <= 2'b00;
        settled[branch]       <= busy_for[branch] && !epoch_start[branch];
        found[branch]         <= busy_for[branch] && !epoch_start[branch]
                                 && final_best >= R'(run_metric);
        found_index[branch]   <= index_add(run_first, 17'(final_lag));
      end

      // an epoch start drops the branch's work
      for (int b = 0; b < 2; b++)
        if (epoch_start[b] && busy_for[b]) busy_for[b] <= 1'b0;
      // Words and lags still in flight are dropped with it, so that they
      // cannot reach the scan of the next request.
      if (epoch_start[branch] && busy_for[branch]) begin
        feeding         <= 1'b0;
        tag_wait        <= '0;
        tag_word        <= '0;
        tail_q          <= 1'b0;
        done_pipe       <= '0;
        read_valid      <= 1'b0;
        size_valid      <= 1'b0;
        magnitude_valid <= 1'b0;
      end
    end
  end

endmodule

// ============================================================================
// ---- Carry chain with the operand logic in its cells ----
// ============================================================================

// The LUT of a carry cell sees a bit of a (input A), a bit of b (B) and
// the two controls (C, D), so the sign, weight or gate of b takes no LUT
// of its own. A cell takes its carry generate from the low four bits of
// its function, which every function below keeps equal to A. The position
// below bit 0 carries in the one that completes a negation. In the weight
// mode c and d are never high together. A simulation that reads the
// tool's cell models defines CARRY_CELLS to run the cells as well, and
// one without them runs the plain expressions.
//
//   mode       sum                                    cell   below bit 0
//   weight     a + b if c, a - b if d, else a         596A   00FF
//   subtract   a - b if c, else a + b, a if not d     96AA   0F11
//   gate       a if c, else a + b, a if not d         A6AA   0000

`ifdef SYNTHESIS
`define CARRY_CELLS
`endif

/* verilator lint_off DECLFILENAME */
module lane_search_chain #(
/* verilator lint_on DECLFILENAME */
  parameter int    WIDTH = 8,
  parameter string MODE  = "subtract"
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             c,
  input  logic             d,
  output logic [WIDTH-1:0] sum
);

`ifdef CARRY_CELLS
  localparam logic [15:0] BODY  = (MODE == "weight") ? 16'h596A : (MODE == "gate") ? 16'hA6AA : 16'h96AA;
  localparam logic [15:0] FIRST = (MODE == "weight") ? 16'h00FF : (MODE == "gate") ? 16'h0000 : 16'h0F11;
  localparam int          CELLS = (WIDTH + 2) / 2;

  logic [2*CELLS-1:0] operand_a, operand_b, result;
  logic [CELLS:0]     carry;

  assign operand_a = (2*CELLS)'({a, 1'b0});
  assign operand_b = (2*CELLS)'({b, 1'b0});
  assign carry[0]  = 1'b0;

  for (genvar n = 0; n < CELLS; n++) begin : pair
    CCU2C #(
      .INIT0     ((n == 0) ? FIRST : BODY),
      .INIT1     (BODY),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_cell (
      .CIN  (carry[n]),
      .A0   (operand_a[2*n]),
      .B0   (operand_b[2*n]),
      .C0   (c),
      .D0   (d),
      .A1   (operand_a[2*n+1]),
      .B1   (operand_b[2*n+1]),
      .C1   (c),
      .D1   (d),
      .S0   (result[2*n]),
      .S1   (result[2*n+1]),
      .COUT (carry[n+1]));
  end

  assign sum = result[WIDTH:1];
`else
  always_comb begin
    if (MODE == "weight")
      sum = c ? a + b : d ? a - b : a;
    else if (MODE == "gate")
      sum = (d && !c) ? a + b : a;
    else
      sum = !d ? a : c ? a - b : a + b;
  end
`endif

endmodule

`ifdef SYNTHESIS
// The synthesis reader is given the ECP5 cells without logic only, so the
// carry cell is declared here.
(* blackbox *) module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  CIN, A0, B0, C0, D0, A1, B1, C1, D1,
  output S0, S1, COUT
);
endmodule
`endif
