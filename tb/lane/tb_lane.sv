// ============================================================================
// tb_lane.sv
// One lane against the model, every output word
// ============================================================================

module tb_lane;
  import hbs_pkg::*;

  parameter int CARRIER_FRAME = 512;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [35:0] fifo_data [2];
  logic [1:0]  fifo_empty, fifo_pop;
  logic [1:0]  branch_down = '0;
  lane_cfg_t   cfg_commit;
  logic        commit = 1'b0;
  logic        loaded, out_valid, switch_pulse, hit_pulse;
  logic [31:0] out_word;
  logic [7:0]  state;
  logic [3:0]  acq_state;
  logic [15:0] switch_count, hit_count, fill;
  logic [7:0]  snr [2];

  logic        cap_valid;
  logic [31:0] cap_word [2];

  lane #(.CARRIER_FRAME(CARRIER_FRAME)) dut (
    .clk, .rst, .fifo_data, .fifo_empty, .fifo_pop, .branch_down, .cfg_commit, .commit,
    .loaded, .out_valid, .out_word, .out_full(1'b0), .state, .acq_state, .switch_pulse,
    .hit_pulse, .switch_count, .hit_count, .fill, .cap_valid, .cap_word, .snr);

  always #5 clk = ~clk;

  // ---- Stimulus files ----

  typedef struct { longint cycle; logic [35:0] data; } entry_t;
  typedef struct { longint cycle; int branch; logic [35:0] value; } event_t;

  entry_t      entries [2][$];
  event_t      downs [$];
  event_t      commits [$];
  logic [31:0] expected [$];
  int          snr_expected [2][$];
  string       directory;
  bit          offset_check;
  int          offset_expected, offset_tolerance, spread_limit;

  function automatic void read_entries(int x);
    int file, code;
    entry_t e;
    file = $fopen({directory, $sformatf("/fifo%0d.txt", x)}, "r");
    if (file == 0) $fatal(1, "missing fifo%0d.txt", x);
    while ($fscanf(file, "%d %h", e.cycle, e.data) == 2) entries[x].push_back(e);
    $fclose(file);
  endfunction

  function automatic void read_events(string name, ref event_t list [$]);
    int file;
    event_t e;
    file = $fopen({directory, "/", name}, "r");
    if (file == 0) $fatal(1, "missing %s", name);
    while ($fscanf(file, "%d %d %h", e.cycle, e.branch, e.value) == 3) list.push_back(e);
    $fclose(file);
  endfunction

  initial begin
    int file;
    logic [31:0] word;
    if (!$value$plusargs("case=%s", directory)) $fatal(1, "no +case directory");
    read_entries(0);
    read_entries(1);
    read_events("down.txt", downs);
    read_events("commit.txt", commits);
    file = $fopen({directory, "/expected.txt"}, "r");
    if (file == 0) $fatal(1, "missing expected.txt");
    while ($fscanf(file, "%h", word) == 1) expected.push_back(word);
    $fclose(file);
    if (expected.size() == 0) $fatal(1, "no expected words");
    read_offset();
    read_snr();
  end

  // Values the averaged SNR of each branch takes, in order
  function automatic void read_snr();
    int file, x, value;
    file = $fopen({directory, "/snr.txt"}, "r");
    if (file == 0) $fatal(1, "missing snr.txt");
    while ($fscanf(file, "%d %d", x, value) == 2) snr_expected[x].push_back(value);
    $fclose(file);
  endfunction

  // Either "none" or "expect <mean> <tolerance> <pair spread limit>", in 1/256 sample
  function automatic void read_offset();
    int    file;
    string kind;
    file = $fopen({directory, "/offset.txt"}, "r");
    if (file == 0) $fatal(1, "missing offset.txt");
    if ($fscanf(file, "%s", kind) != 1) $fatal(1, "empty offset.txt");
    if (kind == "expect") begin
      if ($fscanf(file, "%d %d %d", offset_expected, offset_tolerance, spread_limit) != 3)
        $fatal(1, "unparsed offset.txt");
      offset_check = 1;
    end else if (kind != "none") begin
      $fatal(1, "unparsed offset.txt: %s", kind);
    end
    $fclose(file);
  endfunction

  // ---- Drive ----

  longint cycle = 0;

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      fifo_empty[x] = entries[x].size() == 0 || entries[x][0].cycle > cycle;
      fifo_data[x]  = fifo_empty[x] ? 36'd0 : entries[x][0].data;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      cycle <= cycle + 1;
      for (int x = 0; x < 2; x++)
        if (fifo_pop[x]) void'(entries[x].pop_front());
      while (downs.size() != 0 && downs[0].cycle <= cycle) begin
        branch_down[downs[0].branch] <= downs[0].value[0];
        void'(downs.pop_front());
      end
      commit <= 1'b0;
      if (commits.size() != 0 && commits[0].cycle <= cycle) begin
        cfg_commit <= lane_cfg_t'(commits[0].value[34:0]);
        commit     <= 1'b1;
        void'(commits.pop_front());
      end
    end
  end

  // ---- Header pairs of the offset average ----

  int pair_count = 0, pair_low = 0, pair_high = 0;

  always @(posedge clk) begin
    if (!rst && dut.u_pacer.measured_new[1] && dut.u_pacer.pair_ok) begin
      int difference;
      difference = int'(dut.u_pacer.measured[1] - dut.u_pacer.last_fill0);
      if (pair_count == 0 || difference < pair_low)  pair_low  = difference;
      if (pair_count == 0 || difference > pair_high) pair_high = difference;
      pair_count++;
    end
  end

  // ---- Averaged SNR ----

  // The model gives the values without their ticks, so the order of the
  // changes is checked. The run may stop before the model's last change.
  int         snr_seen [2], snr_errors = 0;
  logic [7:0] snr_last [2] = '{8'd0, 8'd0};

  always @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (!rst && snr[x] !== snr_last[x]) begin
        if (snr_seen[x] >= snr_expected[x].size() || int'(snr[x]) != snr_expected[x][snr_seen[x]]) begin
          snr_errors++;
          if (snr_errors <= 10)
            $display("snr %0d change %0d: got %0d expected %0d (cycle %0d)", x, snr_seen[x], snr[x],
                     (snr_seen[x] < snr_expected[x].size()) ? snr_expected[x][snr_seen[x]] : -1, cycle);
        end
        snr_seen[x]++;
        snr_last[x] = snr[x];
      end
    end
  end

`ifdef REPLAY
  // ---- Averaged SNR at every strobe ----

  // With the replayed control the model's ticks are known, so the figure
  // is also checked at the strobe of every tick from the start on.
  typedef struct { int tick; int value; } snr_change_t;

  snr_change_t snr_changes [2][$];
  int          snr_now [2] = '{0, 0};
  int          snr_tick_checked = 0, snr_tick_errors = 0;

  initial begin
    int file, tick, x, value;
    @(negedge rst);
    file = $fopen({directory, "/snr_ticks.txt"}, "r");
    if (file == 0) $fatal(1, "missing snr_ticks.txt");
    while ($fscanf(file, "%d %d %d", tick, x, value) == 3) snr_changes[x].push_back('{tick, value});
    $fclose(file);
  end

  always @(posedge clk) begin
    if (!rst && dut.tick && dut.u_control.started) begin
      for (int x = 0; x < 2; x++) begin
        while (snr_changes[x].size() != 0 && snr_changes[x][0].tick <= dut.u_control.relative + 1) begin
          snr_now[x] = snr_changes[x][0].value;
          void'(snr_changes[x].pop_front());
        end
        snr_tick_checked++;
        if (int'(snr[x]) != snr_now[x]) begin
          snr_tick_errors++;
          if (snr_tick_errors <= 10)
            $display("snr %0d at tick %0d: got %0d expected %0d", x, dut.u_control.relative + 1,
                     snr[x], snr_now[x]);
        end
      end
    end
  end
`endif

  // ---- Check ----

  int  compared = 0, errors = 0;
  bit  running = 0;

  // The capture entry of the active branch is the output sample of its
  // tick, which follows it by a cycle, except while the tick is LOST.
  logic [31:0] cap_active;

  always @(posedge clk) begin
    if (!rst && out_valid && !out_word[30] && out_word !== cap_active) begin
      errors++;
      if (errors <= 10)
        $display("capture entry %08h, output word %08h (cycle %0d)", cap_active, out_word, cycle);
    end
    if (cap_valid) cap_active = cap_word[cap_word[0][24]];
  end

  always @(posedge clk) begin
    if (!rst && out_valid && (running || !out_word[30])) begin
      running = 1;
      if (out_word !== expected[compared]) begin
        errors++;
        if (errors <= 10)
          $display("word %0d: got %08h expected %08h (cycle %0d)", compared, out_word,
                   expected[compared], cycle);
      end
      compared++;
      if (compared == expected.size()) begin
        int  shown_errors, shown_checked;
        bit  pass;
`ifdef REPLAY
        shown_errors  = dut.u_control.seen_errors;
        shown_checked = dut.u_control.seen_checked;
        pass          = errors == 0 && shown_errors == 0 && shown_checked > 0;
        $display("%s: %0d words, %0d mismatches, %0d ticks of control inputs, %0d mismatches, switches %0d, hits %0d: %s",
                 directory, compared, errors, shown_checked, shown_errors, switch_count, hit_count,
                 pass ? "PASS" : "FAIL");
`else
        pass = errors == 0;
        $display("%s: %0d words, %0d mismatches, switches %0d, hits %0d: %s", directory, compared,
                 errors, switch_count, hit_count, pass ? "PASS" : "FAIL");
`endif
        begin
          bit snr_pass;
          snr_pass = snr_errors == 0;
          for (int x = 0; x < 2; x++)
            snr_pass = snr_pass && snr_seen[x] + 1 >= snr_expected[x].size();
`ifdef REPLAY
          snr_pass = snr_pass && snr_tick_errors == 0 && snr_tick_checked > 0;
          $display("%s: snr at %0d strobes, %0d mismatches", directory, snr_tick_checked,
                   snr_tick_errors);
`endif
          $display("%s: snr changes %0d and %0d of %0d and %0d, %0d mismatches: %s", directory,
                   snr_seen[0], snr_seen[1], snr_expected[0].size(), snr_expected[1].size(),
                   snr_errors, snr_pass ? "PASS" : "FAIL");
          pass = pass && snr_pass;
        end
        if (offset_check) begin
          int  average;
          bit  close;
          average = int'(dut.u_pacer.offset_average);
          close   = dut.u_pacer.offset_ready
                 && average >= offset_expected - offset_tolerance
                 && average <= offset_expected + offset_tolerance
                 && pair_count >= 256 && pair_high - pair_low <= spread_limit;
          $display("%s: offset average %0d, expected %0d +- %0d, ready %0d, %0d pairs spread %0d, limit %0d (1/256 sample): %s",
                   directory, average, offset_expected, offset_tolerance, dut.u_pacer.offset_ready,
                   pair_count, pair_high - pair_low, spread_limit, close ? "PASS" : "FAIL");
          pass = pass && close;
        end
        if (!pass) $fatal(1, "mismatch");
        $finish;
      end
    end
  end

  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (2_000_000) @(posedge clk);
    $display("%s: timed out after %0d of %0d words: FAIL", directory, compared, expected.size());
    $fatal(1, "timeout");
  end

endmodule
