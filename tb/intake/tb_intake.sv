// ============================================================================
// tb_intake.sv
// Intake unit testbench with FIFO and writer models
// ============================================================================

`timescale 1ns/1ps

module tb_intake;

  localparam int WIDTH    = 25;
  localparam int DEPTH    = 8;       // queue entries, and credits
  localparam int SHOWN    = 3;       // FIFO pop to first cycle at the writer
  localparam int RETURN   = 3;       // queue pop to first FIFO pop on its credit
  localparam int DOWN     = 2;
  localparam int HOLD     = 12;      // writer stall after each reset
  localparam int SETTLE   = 16;      // stream cycles before the rate counts
  localparam int PRINTS   = 3;       // failures shown per check
  localparam int BACKLOG  = 512;     // front-end FIFO words

  // ---- Checks ----

  typedef enum int {
    CHECK_ORDER, CHECK_DEPTH, CHECK_LATENCY, CHECK_THROUGHPUT,
    CHECK_DOWN, CHECK_RESET, CHECK_CREDIT, CHECK_PROGRESS
  } check_t;

  localparam int CHECKS = 8;

  string  names    [CHECKS] = '{"order", "depth", "latency", "throughput",
                                "down", "reset", "credit", "progress"};
  int     failures [CHECKS];
  longint cycle;

  function automatic void fail(check_t check, string message);
    if (failures[check] < PRINTS) $display("FAIL %s cycle %0d: %s", names[check], cycle, message);
    failures[check]++;
  endfunction

  // ---- Random source ----

  // A private xorshift keeps each seed's traffic the same whatever the
  // simulator's own seeding does.
  longint unsigned state;

  function automatic int unsigned draw();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic int range(int low, int high);
    return low + int'(draw() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(draw() % 100) < percent;
  endfunction

  // ---- Unit ----

  logic             clk         = 1'b0;
  logic             rst         = 1'b1;
  logic [WIDTH-1:0] fifo_data   = '0;
  logic             fifo_empty  = 1'b1;
  logic             fifo_pop;
  logic             branch_down = 1'b0;
  logic [WIDTH-1:0] q_data;
  logic             q_empty;
  logic             q_pop       = 1'b0;
  logic             q_branch_down;

  always #5 clk = ~clk;

  lane_intake #(.WIDTH(WIDTH)) dut (.*);

  // ---- Models ----

  logic [WIDTH-1:0] fifo       [$];   // front-end FIFO, head shown
  logic [WIDTH-1:0] sent_word  [$];   // popped from the FIFO, not yet taken
  longint           sent_cycle [$];
  longint           returns    [$];   // writer pops whose credit is on its way
  logic             down_past  [$];   // branch_down, newest first
  int               credits;
  int               since_reset;

  // Driver state for the cycle that ends at the next rising edge
  bit               streaming;
  int               stream_age;

  // ---- Totals ----

  longint           pushed, taken, discarded;
  longint           stream_cycles, stream_words;
  int               resets, streams, long_stalls, most_held;
  int               first_shown;

  // ---- Monitor ----

  always @(posedge clk) begin
    logic   take;
    int     age;

    cycle++;

    if (rst) begin
      discarded  += longint'(sent_word.size());
      sent_word.delete();
      sent_cycle.delete();
      returns.delete();
      down_past.delete();
      credits     = DEPTH;
      since_reset = -1;
    end else begin
      since_reset++;
      take = q_pop && !q_empty;

      // Head word
      if (!q_empty) begin
        if (sent_word.size() == 0) begin
          fail(CHECK_ORDER, $sformatf("word %h shown with none outstanding", q_data));
        end else begin
          age = int'(cycle - sent_cycle[0]);
          if (q_data !== sent_word[0])
            fail(CHECK_ORDER, $sformatf("word %0d shown as %h, expected %h", taken, q_data, sent_word[0]));
          if (age < SHOWN)
            fail(CHECK_LATENCY, $sformatf("word popped in cycle %0d shown at t + %0d", sent_cycle[0], age));
          if (age < first_shown) first_shown = age;
        end
      end else if (sent_word.size() != 0 && cycle - sent_cycle[0] >= longint'(SHOWN)) begin
        fail(CHECK_LATENCY, $sformatf("word popped in cycle %0d not shown at t + %0d",
                                      sent_cycle[0], cycle - sent_cycle[0]));
      end

      // Writer pop
      if (take) begin
        taken++;
        if (sent_word.size() != 0) begin
          void'(sent_word.pop_front());
          void'(sent_cycle.pop_front());
        end
        returns.push_back(cycle);
      end

      // Credits and FIFO pop
      while (returns.size() != 0 && returns[0] + longint'(RETURN) <= cycle) begin
        void'(returns.pop_front());
        credits++;
      end
      if (fifo_pop !== (!fifo_empty && credits > 0))
        fail(CHECK_CREDIT, $sformatf("FIFO pop %b with %0d credits and the FIFO %s", fifo_pop, credits,
                                     fifo_empty ? "empty" : "showing a word"));
      if (fifo_pop && !fifo_empty) begin
        sent_word.push_back(fifo.pop_front());
        sent_cycle.push_back(cycle);
        credits--;
      end

      // Words held
      if (sent_word.size() > DEPTH)
        fail(CHECK_DEPTH, $sformatf("%0d words between FIFO and writer", sent_word.size()));
      if (sent_word.size() > most_held) most_held = sent_word.size();

      // Down delay
      if (down_past.size() >= DOWN && q_branch_down !== down_past[DOWN-1])
        fail(CHECK_DOWN, $sformatf("q_branch_down %b, branch_down was %b %0d cycles before",
                                   q_branch_down, down_past[DOWN-1], DOWN));
      down_past.push_front(branch_down);
      if (down_past.size() > DOWN) void'(down_past.pop_back());

      // Release from reset, FIFO full and writer stalled
      if (since_reset < HOLD) begin
        if (since_reset < SHOWN && !q_empty)
          fail(CHECK_RESET, $sformatf("queue not empty %0d cycles after reset", since_reset));
        if (fifo_pop !== (since_reset < DEPTH))
          fail(CHECK_RESET, $sformatf("FIFO pop %b %0d cycles after reset", fifo_pop, since_reset));
      end

      // Stream rate
      if (streaming && stream_age >= SETTLE) begin
        stream_cycles++;
        if (take) stream_words++;
        else fail(CHECK_THROUGHPUT, $sformatf("writer starved %0d cycles into a stream", stream_age));
      end
    end
  end

  // ---- Stimulus ----

  int arrive, pop, flip;

  task automatic push_word();
    fifo.push_back(WIDTH'(draw()));
    pushed++;
  endtask

  // Inputs change on the falling edge. The writer pops only a shown word,
  // as lane_writer does with its FIFO.
  task automatic step(int arrive_percent, int pop_percent);
    if (chance(arrive_percent) && fifo.size() < BACKLOG) push_word();
    fifo_empty = fifo.size() == 0;
    fifo_data  = fifo.size() != 0 ? fifo[0] : WIDTH'(draw());
    q_pop      = chance(pop_percent) && !q_empty;
    if (chance(flip)) branch_down = !branch_down;
    @(negedge clk);
  endtask

  task automatic apply_reset();
    rst        = 1'b1;
    fifo_empty = 1'b1;
    q_pop      = 1'b0;
    repeat (range(1, 4)) @(negedge clk);

    while (fifo.size() < HOLD) push_word();
    rst = 1'b0;
    resets++;
    repeat (HOLD) step(arrive, 0);
  endtask

  task automatic run_stream();
    int length;
    length    = range(200, 2000);
    streaming = 1'b1;
    streams++;
    for (stream_age = 0; stream_age < length; stream_age++) begin
      while (fifo.size() < 4) push_word();
      step(0, 100);
    end
    streaming = 1'b0;
  endtask

  task automatic pick_fifo(output int left);
    case (range(0, 3))
      0:       begin arrive = 0;              left = range(1, 100); end
      1:       begin arrive = 100;            left = range(1, 100); end
      default: begin arrive = range(5, 95);   left = range(1, 300); end
    endcase
  endtask

  task automatic pick_writer(output int left);
    case (range(0, 3))
      0:       begin pop = 0;                 left = range(20, 400); long_stalls++; end
      1:       begin pop = 100;               left = range(10, 200); end
      default: begin pop = range(5, 95);      left = range(1, 200); end
    endcase
  endtask

  task automatic pick_down(output int left);
    case (range(0, 3))
      0:       flip = 0;
      1:       flip = 1;
      2:       flip = 5;
      default: flip = 50;
    endcase
    left = range(50, 1000);
  endtask

  // ---- Run ----

  int unsigned seed;
  int          words_wanted;
  longint      next_reset, next_stream, cycle_limit;
  int          fifo_left, writer_left, down_left, spare;
  int          total;

  initial begin
    if (!$value$plusargs("seed=%d", seed))          seed         = 1;
    if (!$value$plusargs("words=%d", words_wanted)) words_wanted = 100000;

    state = 64'h9E37_79B9_7F4A_7C15 * (longint'(seed) + 1);
    repeat (8) void'(draw());
    cycle_limit = 40 * longint'(words_wanted) + 100000;
    foreach (failures[n]) failures[n] = 0;
    first_shown = 1 << 30;
    arrive = 50;
    pop    = 50;
    flip   = 5;

    @(negedge clk);
    apply_reset();
    run_stream();
    next_reset  = taken + longint'(range(10000, 30000));
    next_stream = taken + longint'(range(2000, 10000));

    // Random traffic
    while (taken < longint'(words_wanted)) begin
      if (cycle > cycle_limit) begin
        fail(CHECK_PROGRESS, $sformatf("%0d of %0d words after %0d cycles", taken, words_wanted, cycle));
        break;
      end
      if (taken >= next_reset) begin
        repeat (range(4, 16)) step(100, 0);
        apply_reset();
        next_reset  = taken + longint'(range(10000, 30000));
      end
      if (taken >= next_stream) begin
        run_stream();
        next_stream = taken + longint'(range(2000, 10000));
      end
      if (fifo_left == 0)   pick_fifo(fifo_left);
      if (writer_left == 0) pick_writer(writer_left);
      if (down_left == 0)   pick_down(down_left);
      step(arrive, pop);
      fifo_left--;
      writer_left--;
      down_left--;
    end

    // Drain
    spare = 0;
    while ((fifo.size() != 0 || sent_word.size() != 0) && spare < 4 * BACKLOG) begin
      step(0, 100);
      spare++;
    end
    repeat (20) step(0, 100);
    if (sent_word.size() != 0 || fifo.size() != 0)
      fail(CHECK_ORDER, $sformatf("%0d words never reached the writer", sent_word.size() + fifo.size()));
    if (pushed != taken + discarded + longint'(sent_word.size()) + longint'(fifo.size()))
      fail(CHECK_ORDER, $sformatf("%0d words pushed, %0d taken, %0d lost to resets",
                                  pushed, taken, discarded));

    // Result
    $display("words %0d in %0d cycles, %0d resets, %0d long stalls, %0d streams at %0.3f word/cycle, at most %0d held, first shown at t + %0d",
             taken, cycle, resets, long_stalls, streams,
             real'(stream_words) / real'(stream_cycles > 0 ? stream_cycles : 1), most_held, first_shown);
    total = 0;
    foreach (failures[n]) begin
      if (failures[n] != 0) $display("FAIL %s %0d times", names[n], failures[n]);
      total += failures[n];
    end
    if (total != 0) $display("FAIL");
    else            $display("PASS");
    $finish;
  end

endmodule
