// ============================================================================
// tb_link_sink.sv
// Modem link receiver and output checker
// ============================================================================

`timescale 1ps / 1ps

module tb_link_sink
  import tb_top_pkg::*;
(
  input  logic       pad_clk,
  input  logic [7:0] pad_data,
  input  logic       link_reset,
  output int         received [CARRIERS]
);

  // ---- Expected output ----

  logic [31:0] expected   [CARRIERS][$];
  int          lat_word   [CARRIERS][$];
  int          lat_pos    [CARRIERS][$];
  int          lat_sample [CARRIERS][$];
  int          lat_branch [CARRIERS][$];
  int          lat_shift  [CARRIERS][$];
  int          lat_next   [CARRIERS];

  task automatic load();
    int          fd;
    string       line;
    string       path;
    logic [31:0] value;
    int          sample;
    int          word0, pos0, shift0, word1, pos1, shift1;

    for (int c = 0; c < CARRIERS; c++) begin
      path = $sformatf("%s/out_c%0d.mem", vector_dir, c);
      fd   = $fopen(path, "r");
      if (fd == 0) begin
        fail({"cannot open ", path});
        continue;
      end
      while (!$feof(fd)) begin
        if ($fgets(line, fd) == 0) break;
        if (line.len() < 8) continue;
        if ($sscanf(line, "%h", value) != 1) fail({path, ": unparsed line: ", line});
        else expected[c].push_back(value);
      end
      $fclose(fd);

      path = $sformatf("%s/lat_c%0d.txt", vector_dir, c);
      fd   = $fopen(path, "r");
      if (fd == 0) begin
        fail({"cannot open ", path});
        continue;
      end
      while (!$feof(fd)) begin
        if ($fgets(line, fd) == 0) break;
        if (line.len() < 2 || line[0] == "#") continue;
        if ($sscanf(line, "%d %d %d %d %d %d %d", sample, word0, pos0, shift0, word1, pos1,
                    shift1) != 7) begin
          fail({path, ": unparsed line: ", line});
          continue;
        end
        lat_sample[c].push_back(sample);
        lat_word[c].push_back(word0);
        lat_pos[c].push_back(pos0);
        lat_branch[c].push_back(0);
        lat_shift[c].push_back(shift0);
        lat_sample[c].push_back(sample);
        lat_word[c].push_back(word1);
        lat_pos[c].push_back(pos1);
        lat_branch[c].push_back(1);
        lat_shift[c].push_back(shift1);
      end
      $fclose(fd);
      lat_next[c] = 0;
      note($sformatf("carrier %0d: %0d expected words, %0d latency points",
                     c, expected[c].size(), lat_sample[c].size() / 2));
    end
  endtask

  // ---- Bit capture ----

  // One edge of the forwarded clock carries one bit on every lane. Words are
  // assembled from four edges once the frame phase has been found.
  logic [7:0]  lane_history [8];
  bit          locked;
  int          word_in_frame;
  logic [31:0] frame_words [FRAME_WORDS];
  real         word_end_ps [FRAME_WORDS];
  logic [31:0] assembling;
  int          bits_in_word;
  real         edge_ps;
  real         last_edge_ps;
  real         ui_seen_ps;
  int          frames;
  int          frame_errors;
  int          hunt_starts;
  logic [11:0] frame_count_last;

  initial begin
    locked        = 0;
    bits_in_word  = 0;
    frames        = 0;
    frame_errors  = 0;
    hunt_starts   = 0;
    last_edge_ps  = 0.0;
    ui_seen_ps    = UI_PS;
    for (int k = 0; k < 8; k++) lane_history[k] = '0;
    wait (started);
    load();
    forever begin
      @(pad_clk);
      edge_ps = $realtime;
      if (last_edge_ps > 0.0 && edge_ps - last_edge_ps < 2.0 * UI_PS)
        ui_seen_ps = 0.99 * ui_seen_ps + 0.01 * (edge_ps - last_edge_ps);
      last_edge_ps = edge_ps;
      take_edge(pad_data);
    end
  end

  task automatic take_edge(logic [7:0] data);
    bit sync_seen;

    for (int k = 0; k < 8; k++) lane_history[k] = {lane_history[k][6:0], data[k]};

    if (!locked) begin
      sync_seen = 1;
      for (int k = 0; k < 8; k++) if (lane_history[k] != 8'b1111_0000) sync_seen = 0;
      if (sync_seen) begin
        locked        = 1;
        hunt_starts++;
        frame_words[0] = 32'hFFFF_FFFF;
        frame_words[1] = 32'h0000_0000;
        word_in_frame = 2;
        bits_in_word  = 0;
      end
      return;
    end

    for (int k = 0; k < 8; k++) assembling[4 * k + 3 - bits_in_word] = data[k];
    bits_in_word++;
    if (bits_in_word < 4) return;
    bits_in_word = 0;
    frame_words[word_in_frame] = assembling;
    word_end_ps[word_in_frame] = edge_ps;
    word_in_frame++;
    if (word_in_frame == FRAME_WORDS) begin
      word_in_frame = 0;
      take_frame();
    end
  endtask

  // ---- Comparison state ----

  typedef enum { WAIT_START, COMPARE, WAIT_STOP, DONE } mode_t;

  mode_t       mode       [CARRIERS];
  int          pointer    [CARRIERS];
  int          compared   [CARRIERS];
  int          mismatches [CARRIERS];
  int          state_mismatches [CARRIERS];
  int          link_samples [CARRIERS];
  logic [7:0]  link_state   [CARRIERS];
  int          segments   [CARRIERS];
  logic [23:0] recent     [CARRIERS][$];

  initial for (int c = 0; c < CARRIERS; c++) begin
    mode[c]        = WAIT_START;
    pointer[c]     = 0;
    compared[c]    = 0;
    mismatches[c]  = 0;
    state_mismatches[c] = 0;
    link_samples[c]     = 0;
    link_state[c]       = '0;
    segments[c]    = 0;
    received[c]    = 0;
    state_known[c] = 0;
  end

  // ---- Frame checks ----

  bit          first_frame;
  logic [7:0]  state_last [CARRIERS];
  bit          state_known [CARRIERS];
  bit          restarting;
  bit          resync [CARRIERS];

  // A reset of the link side stops the frames and restarts the count, so the
  // frames around it are not errors. Each carrier then resumes somewhere in
  // its next segment, because the samples offered meanwhile were dropped.
  initial begin
    first_frame = 1;
    restarting  = 0;
    for (int c = 0; c < CARRIERS; c++) resync[c] = 0;
  end

  // A frame that ends more than a microsecond into tx_rst was sent by a
  // transmitter in reset.
  real reset_ps;

  always @(posedge link_reset) begin
    reset_ps = $realtime;
    if (!first_frame) begin
      restarting = 1;
      note("modem link: link side reset");
    end
  end

  task automatic take_frame();
    logic [31:0] crc;
    logic [11:0] frame_count;
    int          count [CARRIERS];
    logic [23:0] slot_value;

    crc = 32'hFFFF_FFFF;
    for (int w = 2; w < 64; w++) crc = crc32_next(crc, frame_words[w]);
    if (frame_words[0] != 32'hFFFF_FFFF || frame_words[1] != 32'h0000_0000 ||
        frame_words[64] != ~crc) begin
      locked = 0;
      if (restarting) return;
      frame_errors++;
      fail($sformatf("modem link: frame %0d: sync %08h %08h crc %08h, expected %08h",
                     frames, frame_words[0], frame_words[1], frame_words[64], ~crc));
      return;
    end

    if (link_reset === 1'b1 && $realtime - reset_ps > 1.0e6)
      fail($sformatf("modem link: frame %0d ended %0.0f ns into tx_rst", frames,
                     ($realtime - reset_ps) * 1.0e-3));

    frame_count = frame_words[2][31:20];
    if (!first_frame && !restarting && frame_count != frame_count_last + 12'd1)
      fail($sformatf("modem link: frame count %0d after %0d", frame_count, frame_count_last));
    frame_count_last = frame_count;
    first_frame      = 0;
    if (restarting && link_reset === 1'b0) begin
      restarting = 0;
      for (int c = 0; c < CARRIERS; c++) begin
        resync[c]      = 1;
        state_known[c] = 0;
        if (mode[c] == COMPARE) skip_segment(c);
      end
    end

    for (int c = 0; c < CARRIERS; c++) begin
      count[c] = int'(frame_words[2][5 * c +: 5]);
      if (count[c] > 20) fail($sformatf("modem link: valid count %0d of carrier %0d", count[c], c));
    end

    // Slots past the valid count must be zero
    for (int s = 0; s < 80; s++) begin
      slot_value = slot(s);
      if (s / 4 >= count[s % 4] && slot_value != 0)
        fail($sformatf("modem link: frame %0d slot %0d beyond the count holds %06h",
                       frames, s, slot_value));
    end

    for (int c = 0; c < CARRIERS; c++) check_carrier(c, count[c], frame_words[3][8 * c +: 8]);
    frames++;
  endtask

  function automatic logic [23:0] slot(int s);
    logic [23:0] value;
    int          stream_bit;
    for (int b = 0; b < 24; b++) begin
      stream_bit = 24 * s + b;
      value[23 - b] = frame_words[4 + stream_bit / 32][31 - stream_bit % 32];
    end
    return value;
  endfunction

  function automatic real slot_end_ps(int s);
    int word;
    int position;
    word     = slot_last_word(s);
    position = slot_last_position(s);
    return word_end_ps[word] - real'(3 - position) * ui_seen_ps;
  endfunction

  // ---- Sample comparison ----

  localparam int LOST_BIT = 6;
  localparam logic [7:0] EDGE_BITS = 8'h30;

  task automatic check_carrier(int c, int count, logic [7:0] state_seen);
    logic [23:0] samples [20];
    int          first;
    bit          whole;
    logic [7:0]  state_expected;
    logic [7:0]  edges_expected;
    bit          any;

    for (int n = 0; n < count; n++) samples[n] = slot(4 * n + c);
    link_samples[c] += count;
    link_state[c]    = state_seen;

    if (mode[c] == WAIT_STOP && (count == 0 || state_seen[LOST_BIT] || resync[c]))
      mode[c] = WAIT_START;

    // The model places a start taken during a LOST run only to within a few
    // ticks, so the LOST words before it are not compared one by one and the
    // start is found as after a reset.
    if (mode[c] == COMPARE && lost_to_start(c)) skip_segment(c);
    if (mode[c] == WAIT_START && pointer[c] >= expected[c].size()) mode[c] = DONE;

    first = 0;
    whole = 1;
    // A lane that is LOST after the link restart was reset with it, so its
    // next segment starts as after a datapath reset.
    if (mode[c] == WAIT_START && resync[c] && state_seen[LOST_BIT]) resync[c] = 0;
    if (mode[c] == WAIT_START && resync[c]) begin
      if (count < 4) return;
      if (!resume(c, samples, count)) begin
        fail($sformatf("carrier %0d: no match for the samples after the link reset in frame %0d",
                       c, frames));
        resync[c] = 0;
        mode[c]   = WAIT_STOP;
        return;
      end
      resync[c] = 0;
      segments[c]++;
      mode[c] = COMPARE;
      whole   = 0;
    end else if (mode[c] == WAIT_START) begin
      if (count == 0 || state_seen[LOST_BIT]) return;
      first = find_start(c, samples, count);
      if (first < 0) begin
        fail($sformatf("carrier %0d: segment %0d start not found in frame %0d (first %06h, expected %06h)",
                       c, segments[c], frames, samples[0], expected[c][pointer[c]][23:0]));
        mode[c] = WAIT_STOP;
        return;
      end
      note($sformatf("carrier %0d: segment %0d starts at expected sample %0d, frame %0d slot %0d",
                     c, segments[c], received[c], frames, first));
      segments[c]++;
      mode[c] = COMPARE;
      whole   = (first == 0);
    end

    if (mode[c] != COMPARE) return;

    any            = 0;
    edges_expected = '0;
    for (int n = first; n < count; n++) begin
      if (pointer[c] >= expected[c].size()) begin
        mode[c] = DONE;
        whole   = 0;
        break;
      end
      if (expected[c][pointer[c]] == SEPARATOR) begin
        pointer[c]++;
        mode[c] = WAIT_STOP;
        whole   = 0;
        break;
      end
      compare_sample(c, samples[n], slot_end_ps(4 * n + c));
      state_expected = expected[c][pointer[c]][31:24];
      edges_expected = edges_expected | (state_expected & EDGE_BITS);
      any            = 1;
      pointer[c]++;
    end
    if (mode[c] == COMPARE && pointer[c] < expected[c].size() &&
        expected[c][pointer[c]] == SEPARATOR) begin
      pointer[c]++;
      mode[c] = WAIT_STOP;
    end

    // The status word carries the last sample's state with HIT and SWITCH
    // gathered over the frame, or repeats the previous word.
    if (any) begin
      state_expected = state_expected | edges_expected;
      if (!whole) begin
        state_expected = state_expected & ~EDGE_BITS;
        state_seen     = state_seen & ~EDGE_BITS;
      end
      if (state_seen != state_expected) state_mismatches[c]++;
      if (state_seen != state_expected)
        fail($sformatf("carrier %0d: frame %0d state %02h, expected %02h (sample %0d)",
                       c, frames, state_seen, state_expected, received[c] - 1));
      state_last[c]  = state_seen;
      state_known[c] = 1;
    end else if (count == 0 && mode[c] == COMPARE && state_known[c]) begin
      if (state_seen != state_last[c]) state_mismatches[c]++;
      if (state_seen != state_last[c])
        fail($sformatf("carrier %0d: frame %0d with no sample changed the state from %02h to %02h",
                       c, frames, state_last[c], state_seen));
    end
  endtask

  // The rest of a segment cut by a link reset was never sent.
  function automatic void skip_segment(int c);
    while (pointer[c] < expected[c].size() && expected[c][pointer[c]] != SEPARATOR) begin
      pointer[c]++;
      received[c]++;
    end
    if (pointer[c] < expected[c].size()) pointer[c]++;
    mode[c] = WAIT_START;
  endfunction

  // Every expected word left in the segment is a LOST word, and a start follows
  function automatic bit lost_to_start(int c);
    for (int p = pointer[c]; p < expected[c].size(); p++) begin
      if (expected[c][p] == SEPARATOR) return p > pointer[c];
      if (!expected[c][p][24 + LOST_BIT] || expected[c][p][23:0] != 0) return 0;
    end
    return 0;
  endfunction

  // Skips the expected samples that the link reset dropped, up to the first
  // one that starts a run equal to the whole frame
  localparam int RESYNC_SPAN = 8192;

  function automatic bit resume(int c, logic [23:0] samples [20], int count);
    bit good;
    for (int skip = 0; skip < RESYNC_SPAN; skip++) begin
      good = 1;
      for (int n = 0; n < count && good; n++) begin
        if (pointer[c] + skip + n >= expected[c].size()) return 0;
        if (expected[c][pointer[c] + skip + n] == SEPARATOR) return 0;
        if (samples[n] != expected[c][pointer[c] + skip + n][23:0]) good = 0;
      end
      if (good) begin
        note($sformatf("carrier %0d: resumed after the link reset at expected sample %0d, %0d dropped",
                       c, received[c] + skip, skip));
        pointer[c]  += skip;
        received[c] += skip;
        return 1;
      end
    end
    return 0;
  endfunction

  // First slot from which the frame matches the expected samples, with only
  // zero (lost) samples before it
  function automatic int find_start(int c, logic [23:0] samples [20], int count);
    bit good;
    for (int first = 0; first < count; first++) begin
      good = 1;
      for (int n = 0; n < first; n++) if (samples[n] != 0) good = 0;
      for (int n = first; n < count && good; n++) begin
        if (pointer[c] + n - first >= expected[c].size()) break;
        if (expected[c][pointer[c] + n - first] == SEPARATOR) break;
        if (samples[n] != expected[c][pointer[c] + n - first][23:0]) good = 0;
      end
      if (good) return first;
    end
    return -1;
  endfunction

  task automatic compare_sample(int c, logic [23:0] sample, real end_ps);
    logic [31:0] want;
    want = expected[c][pointer[c]];
    if (sample != want[23:0]) begin
      mismatches[c]++;
      if (mismatches[c] <= 8) begin
        fail($sformatf("carrier %0d: sample %0d is I %0d Q %0d, expected I %0d Q %0d (state %02h, frame %0d)",
                       c, received[c], $signed(sample[23:12]), $signed(sample[11:0]),
                       $signed(want[23:12]), $signed(want[11:0]), want[31:24], frames));
        foreach (recent[c][i])
          $display("    before: I %0d Q %0d", $signed(recent[c][i][23:12]), $signed(recent[c][i][11:0]));
      end
    end
    recent[c].push_back(sample);
    if (recent[c].size() > 4) void'(recent[c].pop_front());
    latency(c, received[c], end_ps, want[29] && !want[28]);
    compared[c]++;
    received[c]++;
  endtask

  // ---- Latency ----

  // Each point ties an output sample to the branch-0 and branch-1 input
  // samples that it is aligned to. Window means remove the framing jitter
  // of both links, which spans about one frame of samples.
  localparam int WINDOW = 512;

  real window_sum   [CARRIERS][2];
  int  window_count [CARRIERS][2];
  real mean_min     [CARRIERS][2];
  real mean_max     [CARRIERS][2];
  int  windows      [CARRIERS][2];
  real latency_max  [CARRIERS];
  int  latency_segment [CARRIERS];

  bit  trace_latency;

  initial trace_latency = $test$plusargs("trace_latency");

  initial for (int c = 0; c < CARRIERS; c++) begin
    latency_max[c]     = 0.0;
    latency_segment[c] = -1;
    for (int b = 0; b < 2; b++) begin
      window_sum[c][b]   = 0.0;
      window_count[c][b] = 0;
      windows[c][b]      = 0;
      mean_min[c][b]     = 1.0e30;
      mean_max[c][b]     = -1.0e30;
    end
  end

  task automatic latency(int c, int sample, real end_ps, bit switched);
    int  word;
    int  position;
    int  shift;
    int  b;
    real start_ps;
    real value;

    if (switched) for (int x = 0; x < 2; x++) step_start(c, x, sample);

    while (lat_next[c] < lat_sample[c].size() && lat_sample[c][lat_next[c]] < sample) lat_next[c]++;
    while (lat_next[c] < lat_sample[c].size() && lat_sample[c][lat_next[c]] == sample) begin
      word     = lat_word[c][lat_next[c]];
      position = lat_pos[c][lat_next[c]];
      b        = lat_branch[c][lat_next[c]];
      shift    = lat_shift[c][lat_next[c]];
      lat_next[c]++;
      if (word < 0) continue;
      if (word >= fe_word_ps[b].size()) begin
        fail($sformatf("carrier %0d: latency point %0d names fe%0d word %0d, not sent",
                       c, sample, b, word));
        continue;
      end
      if (latency_segment[c] != segments[c] - 1) restart_latency(c);
      start_ps = fe_word_ps[b][word] + real'(position + 1) * UI_PS + real'(shift);
      value    = end_ps - start_ps;
      step_take(c, b, value);
      if (value > latency_max[c]) latency_max[c] = value;
      window_sum[c][b] += value;
      window_count[c][b]++;
      if (window_count[c][b] == WINDOW) begin
        value = window_sum[c][b] / real'(WINDOW);
        if (trace_latency)
          note($sformatf("carrier %0d: latency from fe%0d over samples to %0d: %.4f us",
                         c, b, sample, value * 1.0e-6));
        if (value < mean_min[c][b]) mean_min[c][b] = value;
        if (value > mean_max[c][b]) mean_max[c][b] = value;
        windows[c][b]++;
        window_sum[c][b]   = 0.0;
        window_count[c][b] = 0;
      end
    end
  endtask

  // ---- Latency step at a switch ----

  // The mean of the points just before a hitless switch is compared with
  // the mean of as many points after it. A switch with HIT set is unaligned
  // and may move the output.
  localparam int STEP_POINTS = 256;

  real recent_latency [CARRIERS][2][$];
  real step_before    [CARRIERS][2];
  real step_sum       [CARRIERS][2];
  int  step_count     [CARRIERS][2];
  int  step_sample    [CARRIERS][2];
  bit  step_armed     [CARRIERS][2];
  int  steps_checked;

  initial begin
    steps_checked = 0;
    for (int c = 0; c < CARRIERS; c++)
      for (int b = 0; b < 2; b++) step_armed[c][b] = 0;
  end

  task automatic step_start(int c, int b, int sample);
    real total;
    if (step_armed[c][b]) step_finish(c, b);
    if (recent_latency[c][b].size() < STEP_POINTS) return;
    total = 0.0;
    foreach (recent_latency[c][b][i]) total += recent_latency[c][b][i];
    step_before[c][b] = total / real'(STEP_POINTS);
    step_sum[c][b]    = 0.0;
    step_count[c][b]  = 0;
    step_sample[c][b] = sample;
    step_armed[c][b]  = 1;
  endtask

  task automatic step_take(int c, int b, real value);
    recent_latency[c][b].push_back(value);
    if (recent_latency[c][b].size() > STEP_POINTS) void'(recent_latency[c][b].pop_front());
    if (!step_armed[c][b]) return;
    step_sum[c][b] += value;
    step_count[c][b]++;
    if (step_count[c][b] == STEP_POINTS) step_finish(c, b);
  endtask

  task automatic step_finish(int c, int b);
    real step;
    step_armed[c][b] = 0;
    if (step_count[c][b] < STEP_POINTS / 4) begin
      note($sformatf("carrier %0d: switch at sample %0d, too few fe%0d points after it to measure",
                     c, step_sample[c][b], b));
      return;
    end
    step = step_sum[c][b] / real'(step_count[c][b]) - step_before[c][b];
    steps_checked++;
    note($sformatf("carrier %0d: switch at sample %0d moved the latency from fe%0d by %.2f samples",
                   c, step_sample[c][b], b, step / SAMPLE_PS));
    if (step > SAMPLE_PS || step < -SAMPLE_PS)
      fail($sformatf("carrier %0d: latency step of %.2f samples at the switch at sample %0d",
                     c, step / SAMPLE_PS, step_sample[c][b]));
  endtask

  // A new segment starts a new latency reference
  task automatic restart_latency(int c);
    if (latency_segment[c] >= 0) report_latency(c);
    latency_segment[c] = segments[c] - 1;
    for (int b = 0; b < 2; b++) begin
      recent_latency[c][b].delete();
      step_armed[c][b] = 0;
    end
    for (int b = 0; b < 2; b++) begin
      window_sum[c][b]   = 0.0;
      window_count[c][b] = 0;
      windows[c][b]      = 0;
      mean_min[c][b]     = 1.0e30;
      mean_max[c][b]     = -1.0e30;
    end
  endtask

  task automatic report_latency(int c);
    real spread;
    for (int b = 0; b < 2; b++) begin
      if (windows[c][b] == 0) continue;
      spread = mean_max[c][b] - mean_min[c][b];
      note($sformatf("carrier %0d segment %0d: latency from fe%0d %.3f to %.3f us over %0d windows, spread %.2f samples",
                     c, latency_segment[c], b, mean_min[c][b] * 1.0e-6, mean_max[c][b] * 1.0e-6,
                     windows[c][b], spread / SAMPLE_PS));
      if (spread > SAMPLE_PS)
        fail($sformatf("carrier %0d: latency from fe%0d moved %.2f samples", c, b, spread / SAMPLE_PS));
    end
    if (latency_max[c] > 80.0e6)
      fail($sformatf("carrier %0d: latency %.2f us exceeds 80 us", c, latency_max[c] * 1.0e-6));
  endtask

  // ---- Final report ----

  task automatic finish();
    for (int c = 0; c < CARRIERS; c++) begin
      for (int b = 0; b < 2; b++) if (step_armed[c][b]) step_finish(c, b);
      if (latency_segment[c] >= 0) report_latency(c);
      note($sformatf("carrier %0d: %0d of %0d samples compared, %0d mismatches, %0d state word mismatches, %0d segments",
                     c, compared[c], expected_samples(c), mismatches[c], state_mismatches[c],
                     segments[c]));
      if (received[c] < expected_samples(c))
        fail($sformatf("carrier %0d: output ended after %0d of %0d expected samples (%0d received, last state %02h)",
                       c, received[c], expected_samples(c), link_samples[c], link_state[c]));
    end
    note($sformatf("modem link: %0d frames, %0d frame errors, %0d frame hunts",
                   frames, frame_errors, hunt_starts));
    if (frames == 0) fail("modem link: no frame received");
  endtask

  function automatic int expected_samples(int c);
    int total;
    total = 0;
    foreach (expected[c][i]) if (expected[c][i] != SEPARATOR) total++;
    return total;
  endfunction

endmodule
