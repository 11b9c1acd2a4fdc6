// ============================================================================
// tb_lane_control.sv
// Lane control RTL against recorded model results
// ============================================================================

`timescale 1ns / 1ps

module tb_lane_control;

  localparam int MAX_TICKS = 400000;

  // ---- Clock and DUT ----

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic               rst;
  logic [1:0]         wr_valid;
  logic [16:0]        wr_index  [2];
  logic [23:0]        wr_sample [2];
  logic [1:0]         wr_restart, wr_hole;
  logic               tick;
  logic signed [15:0] z_i [2], z_q [2];
  logic [1:0]         valid, up;
  logic               active, lost;
  logic [16:0]        read_index [2];
  logic [1:0]         cmd_valid, cmd_set, cmd_ack;
  logic [56:0]        cmd_p [2];
  logic [31:0]        cmd_r [2], cmd_theta [2], cmd_omega [2];
  logic               start_valid, start_branch, start_ack;
  logic [16:0]        start_index;
  logic               frame_next;
  logic [1:0]         ready;
  logic [3:0]         acq_state;
  logic [7:0]         quality [2];

  assign cmd_ack = {2{tick}} & cmd_valid;

  lane_control #(.CARRIER_FRAME(`FRAME)) dut (
    .clk, .rst,
    .wr_valid, .wr_index, .wr_sample, .wr_restart, .wr_hole,
    .tick, .z_i, .z_q, .valid, .up, .active, .lost, .read_index,
    .allowed (2'b11),
    .delay (12'd1024),
    .cmd_valid, .cmd_set, .cmd_p, .cmd_r, .cmd_theta, .cmd_omega, .cmd_ack,
    .start_valid, .start_branch, .start_index, .start_ack,
    .frame_next, .ready, .acq_state, .quality);

  // ---- Recorded case ----

  typedef struct {
    int          branch, restart, hole, count, first;
    logic [23:0] samples [$];
  } block_t;

  typedef struct {
    int          tick, set;
    logic [56:0] p;
    logic [31:0] r, theta, omega;
  } command_t;

  block_t      blocks [$];
  int          block_tick [$];
  int          t_zi0 [], t_zq0 [], t_zi1 [], t_zq1 [];
  int          t_valid [], t_up [], t_active [], t_lost [], t_read0 [], t_read1 [];
  command_t    commands [2][$];
  bit          boundary [int];
  int          exp_ready [], exp_acq [2][], exp_quality [2][];
  int          start_tick, start_br, start_at;
  int          ticks, lag;
  int          errors, checks;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("MISMATCH %s", what);
  endtask

  task automatic read_case(string path);
    int file, code, k, x, v, count;
    string kind;
    int changes_r [$], changes_a [$], changes_q [$];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    t_zi0 = new[MAX_TICKS]; t_zq0 = new[MAX_TICKS]; t_zi1 = new[MAX_TICKS]; t_zq1 = new[MAX_TICKS];
    t_valid = new[MAX_TICKS]; t_up = new[MAX_TICKS]; t_active = new[MAX_TICKS];
    t_lost = new[MAX_TICKS]; t_read0 = new[MAX_TICKS]; t_read1 = new[MAX_TICKS];
    start_tick = -1;
    ticks = -1;
    count = 0;
    while (1) begin
      code = $fscanf(file, " %s", kind);
      if (code != 1) break;
      case (kind)
        "C": code = $fscanf(file, " %d %d", x, lag);
        "W": begin
          block_t b;
          logic [23:0] word;
          code = $fscanf(file, " %d %d %d %d %d", b.branch, b.restart, b.hole, b.count, b.first);
          for (int i = 0; i < b.count; i++) begin
            code = $fscanf(file, " %h", word);
            b.samples.push_back(word);
          end
          blocks.push_back(b);
          block_tick.push_back(count);
        end
        "T": begin
          code = $fscanf(file, " %d %h %h %h %h %d %d %d %d %d %d", k, t_zi0[count], t_zq0[count],
                         t_zi1[count], t_zq1[count], t_valid[count], t_up[count], t_active[count],
                         t_lost[count], t_read0[count], t_read1[count]);
          if (k != count) $fatal(1, "tick %0d out of order", k);
          count++;
        end
        "S": code = $fscanf(file, " %d %d %d", start_tick, start_br, start_at);
        "K": begin
          command_t c;
          code = $fscanf(file, " %d %d %d %h %h %h %h", c.tick, x, c.set, c.p, c.r, c.theta, c.omega);
          commands[x].push_back(c);
        end
        "B": begin
          code = $fscanf(file, " %d", k);
          boundary[k] = 1'b1;
        end
        "R", "A", "Q": begin
          code = $fscanf(file, " %d %d %d", k, x, v);
          if (kind == "R" && x == 0) begin changes_r.push_back(k); changes_r.push_back(v); end
          if (kind == "A") begin changes_a.push_back(k); changes_a.push_back(x); changes_a.push_back(v); end
          if (kind == "Q") begin changes_q.push_back(k); changes_q.push_back(x); changes_q.push_back(v); end
        end
        "E": code = $fscanf(file, " %d", ticks);
        default: $fatal(1, "unknown record %s", kind);
      endcase
      if (code <= 0) $fatal(1, "unparsed record %s", kind);
    end
    $fclose(file);
    if (ticks < 0) $fatal(1, "%s has no end record", path);
    if (ticks != count || count == 0) $fatal(1, "case has %0d ticks, end says %0d", count, ticks);

    // expected status per tick from the change lists
    exp_ready = new[ticks];
    for (int i = 0; i < 2; i++) begin
      exp_acq[i] = new[ticks];
      exp_quality[i] = new[ticks];
    end
    for (int j = 0; j < changes_r.size(); j += 2)
      for (int n = changes_r[j]; n < ticks; n++) exp_ready[n] = changes_r[j+1];
    for (int j = 0; j < changes_a.size(); j += 3)
      for (int n = changes_a[j]; n < ticks; n++) exp_acq[changes_a[j+1]][n] = changes_a[j+2];
    for (int j = 0; j < changes_q.size(); j += 3)
      for (int n = changes_q[j]; n < ticks; n++) exp_quality[changes_q[j+1]][n] = changes_q[j+2];
  endtask

  // ---- Drive ----

  task automatic idle_inputs();
    wr_valid   = '0;
    wr_restart = '0;
    wr_hole    = '0;
    tick       = 1'b0;
    start_ack  = 1'b0;
  endtask

  // Inputs change a time step after the edge, so that the edge that takes
  // a sample never sees the next one.
  task automatic write_block(block_t b);
    for (int i = 0; i < b.count; i++) begin
      if (i > 0) #1;
      idle_inputs();
      wr_valid[b.branch]   = 1'b1;
      wr_index[b.branch]   = 17'((b.first + i) % 79872);
      wr_sample[b.branch]  = b.samples[i];
      wr_restart[b.branch] = b.restart != 0 && i == 0;
      wr_hole[b.branch]    = b.hole != 0 && i == 0;
      @(posedge clk);
    end
    #1 idle_inputs();
  endtask

  task automatic check_strobe(int s);
    command_t c;
    checks++;
    if (frame_next !== boundary.exists(s))
      fail($sformatf("tick %0d frame_next %b, model %b", s, frame_next, boundary.exists(s)));
    if (ready !== {2{exp_ready[s] != 0}})
      fail($sformatf("tick %0d ready %b, model %0d", s, ready, exp_ready[s]));
    if (acq_state !== {2'(exp_acq[1][s]), 2'(exp_acq[0][s])})
      fail($sformatf("tick %0d acq_state %h, model %0d %0d", s, acq_state, exp_acq[1][s], exp_acq[0][s]));
    for (int x = 0; x < 2; x++) begin
      if (quality[x] !== 8'(exp_quality[x][s]))
        fail($sformatf("tick %0d quality[%0d] %0d, model %0d", s, x, quality[x], exp_quality[x][s]));
      if (cmd_valid[x]) begin
        if (commands[x].size() == 0 || commands[x][0].tick != s) begin
          fail($sformatf("tick %0d branch %0d command the model does not give (p %h r %h theta %h omega %h)",
                         s, x, cmd_p[x], cmd_r[x], cmd_theta[x], cmd_omega[x]));
        end else begin
          c = commands[x].pop_front();
          if (cmd_set[x] !== 1'(c.set) || cmd_p[x] !== c.p || cmd_r[x] !== c.r
              || cmd_theta[x] !== c.theta || cmd_omega[x] !== c.omega)
            fail($sformatf("tick %0d branch %0d command set %b p %h r %h theta %h omega %h, model %0d %h %h %h %h",
                           s, x, cmd_set[x], cmd_p[x], cmd_r[x], cmd_theta[x], cmd_omega[x],
                           c.set, c.p, c.r, c.theta, c.omega));
        end
      end else if (commands[x].size() != 0 && commands[x][0].tick == s) begin
        c = commands[x].pop_front();
        fail($sformatf("tick %0d branch %0d command missing (model set %0d p %h r %h theta %h omega %h)",
                       s, x, c.set, c.p, c.r, c.theta, c.omega));
      end
    end
  endtask

  initial begin
    string path;
    int    next_block, gap, seed;
    if (!$value$plusargs("case=%s", path)) $fatal(1, "no +case file");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_case(path);
    errors = 0;
    checks = 0;
    idle_inputs();
    for (int x = 0; x < 2; x++) begin
      wr_index[x]   = '0;
      wr_sample[x]  = '0;
      z_i[x]        = '0;
      z_q[x]        = '0;
      read_index[x] = '0;
    end
    valid  = '0;
    up     = '0;
    active = 1'b0;
    lost   = 1'b1;
    rst    = 1'b1;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    next_block = 0;
    for (int s = 0; s < ticks; s++) begin
      // writes that arrived before this tick
      while (next_block < blocks.size() && block_tick[next_block] <= s) begin
        #1 write_block(blocks[next_block]);
        next_block++;
      end

      // at least one cycle between strobes, sometimes three
      gap = ($urandom % 4 == 0) ? 3 : 1;
      for (int g = 0; g < gap; g++) begin
        #1 idle_inputs();
        if (g == gap - 1 && s == start_tick) begin
          if (!start_valid || start_branch !== 1'(start_br) || start_index !== 17'(start_at))
            fail($sformatf("tick %0d start valid %b branch %b index %0d, model branch %0d index %0d",
                           s, start_valid, start_branch, start_index, start_br, start_at));
          start_ack = 1'b1;
        end
        @(posedge clk);
      end

      // strobe with the values of tick s - lag
      #1 idle_inputs();
      tick = 1'b1;
      if (s >= lag) begin
        int k;
        k = s - lag;
        z_i[0] = 16'(t_zi0[k]); z_q[0] = 16'(t_zq0[k]);
        z_i[1] = 16'(t_zi1[k]); z_q[1] = 16'(t_zq1[k]);
        valid  = 2'(t_valid[k]);
        up     = 2'(t_up[k]);
        active = 1'(t_active[k]);
        lost   = 1'(t_lost[k]);
        read_index[0] = 17'(t_read0[k]);
        read_index[1] = 17'(t_read1[k]);
      end
      #1 check_strobe(s);
      @(posedge clk);
    end

    for (int x = 0; x < 2; x++)
      if (commands[x].size() != 0)
        fail($sformatf("branch %0d: %0d model commands never given, first at tick %0d",
                       x, commands[x].size(), commands[x][0].tick));
    $display("%s: %0d ticks, %0d checks, %0d mismatches", path, ticks, checks, errors);
    if (errors != 0) $fatal(1, "lane control differs from the model");
    $finish;
  end

endmodule
