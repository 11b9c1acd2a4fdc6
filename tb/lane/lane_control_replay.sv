// ============================================================================
// lane_control_replay.sv
// Lane control that replays a recorded model run
// ============================================================================

// Ticks in the file count from the first tick after the start was taken.
module lane_control #(
  parameter int CARRIER_FRAME = 2048
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [1:0]         wr_valid,
  input  logic [16:0]        wr_index  [2],
  input  logic [23:0]        wr_sample [2],
  input  logic [1:0]         wr_restart,
  input  logic [1:0]         wr_hole,
  input  logic               tick,
  input  logic signed [15:0] z_i [2],
  input  logic signed [15:0] z_q [2],
  input  logic [1:0]         valid,
  input  logic [1:0]         up,
  input  logic               active,
  input  logic               lost,
  input  logic [1:0]         allowed,
  input  logic [16:0]        read_index [2],
  input  logic [11:0]        delay,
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
  output logic [7:0]         quality [2]);

  localparam int MAX_EVENTS = 4096;

  typedef struct {
    int           tick;
    int           branch;
    int           set;
    logic [56:0]  p;
    logic [31:0]  r, theta, omega;
  } command_t;

  typedef struct {
    int tick;
    int branch;
    int value;
  } change_t;

  typedef struct {
    logic [15:0] z [4];
    int          valid, active, lost, allowed;
    int          read [2];
  } seen_t;

  seen_t    seen [$];
  int       seen_errors = 0, seen_checked = 0;
  command_t commands [2][$];
  bit       start_wanted;
  change_t  changes  [$];
  int       boundaries [$];

  // ---- Recorded run ----

  initial begin
    string path, kind;
    int    file, code;
    if (!$value$plusargs("replay=%s", path)) $fatal(1, "no +replay file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    start_wanted = 1'b0;
    while (!$feof(file)) begin
      code = $fscanf(file, "%s", kind);
      if (code != 1) break;
      if (kind == "S") begin
        int branch, index;
        code = $fscanf(file, "%d %d", branch, index);
        start_branch = 1'(branch);
        start_index  = 17'(index);
        start_wanted = 1'b1;
      end else if (kind == "C") begin
        command_t c;
        code = $fscanf(file, "%d %d %d %h %h %h %h", c.tick, c.branch, c.set, c.p, c.r,
                       c.theta, c.omega);
        if (code != 7) $fatal(1, "bad command line in %s", path);
        commands[c.branch].push_back(c);
      end else if (kind == "B") begin
        int b;
        code = $fscanf(file, "%d", b);
        boundaries.push_back(b);
      end else if (kind == "R" || kind == "Q") begin
        change_t c;
        code = $fscanf(file, "%d %d %d", c.tick, c.branch, c.value);
        c.branch = c.branch + (kind == "Q" ? 2 : 0);
        changes.push_back(c);
      end else begin
        $fatal(1, "unknown record %s in %s", kind, path);
      end
    end
    $fclose(file);

    // Values the datapath must show, per tick from the start on
    if ($value$plusargs("ticks=%s", path)) begin
      seen_t t;
      int    tick;
      file = $fopen(path, "r");
      if (file == 0) $fatal(1, "cannot open %s", path);
      while ($fscanf(file, "%d %h %h %h %h %d %d %d %d %d %d", tick, t.z[0], t.z[1], t.z[2],
                     t.z[3], t.valid, t.active, t.lost, t.allowed, t.read[0], t.read[1]) == 11) begin
        if (tick != seen.size()) $fatal(1, "tick %0d out of order in %s", tick, path);
        seen.push_back(t);
      end
      $fclose(file);
    end
  end

  // ---- Check of the tick values shown ----

  localparam int TICK_LAG = 8;

  always_ff @(posedge clk) begin
    if (!rst && tick && started && relative + 1 - TICK_LAG >= 0
        && relative + 1 - TICK_LAG < seen.size()) begin
      seen_t t;
      bit    bad;
      t   = seen[relative + 1 - TICK_LAG];
      bad = z_i[0] !== t.z[0] || z_q[0] !== t.z[1] || z_i[1] !== t.z[2] || z_q[1] !== t.z[3]
         || valid !== 2'(t.valid) || active !== 1'(t.active) || lost !== 1'(t.lost)
         || allowed !== 2'(t.allowed)
         || (t.read[0] >= 0 && read_index[0] !== 17'(t.read[0]))
         || (t.read[1] >= 0 && read_index[1] !== 17'(t.read[1]));
      seen_checked <= seen_checked + 1;
      if (bad) begin
        seen_errors <= seen_errors + 1;
        if (seen_errors < 5)
          $display("control input for tick %0d: z %h %h %h %h valid %b active %0d lost %0d allowed %b read %0d %0d, model %h %h %h %h %0d %0d %0d %0d %0d %0d",
                   relative + 1 - TICK_LAG, z_i[0], z_q[0], z_i[1], z_q[1], valid, active, lost,
                   allowed, read_index[0], read_index[1], t.z[0], t.z[1], t.z[2], t.z[3], t.valid,
                   t.active, t.lost, t.allowed, t.read[0], t.read[1]);
      end
    end
  end

  // ---- Tick count from the start ----

  int  relative;
  bit  started;

  assign start_valid = start_wanted && !started;

  always_ff @(posedge clk) begin
    if (rst) begin
      started  <= 1'b0;
      relative <= -1;
    end else begin
      if (start_ack) begin
        started  <= 1'b1;
        relative <= -1;
      end else if (tick && started) begin
        relative <= relative + 1;
      end
    end
  end

  // ---- Commands, boundaries and status ----

  assign acq_state = 4'b1111;

  always_comb begin
    frame_next = started && boundaries.size() != 0 && boundaries[0] == relative + 1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid  <= '0;
      ready      <= '0;
      quality[0] <= '0;
      quality[1] <= '0;
    end else begin
      if (tick && started && boundaries.size() != 0 && boundaries[0] <= relative + 1)
        void'(boundaries.pop_front());

      for (int x = 0; x < 2; x++) begin
        if (cmd_ack[x]) begin
          cmd_valid[x] <= 1'b0;
          void'(commands[x].pop_front());
        end else if (!cmd_valid[x] && started && commands[x].size() != 0
                     && commands[x][0].tick - 1 <= relative && !tick) begin
          cmd_valid[x] <= 1'b1;
          cmd_set[x]   <= commands[x][0].set != 0;
          cmd_p[x]     <= commands[x][0].p;
          cmd_r[x]     <= commands[x][0].r;
          cmd_theta[x] <= commands[x][0].theta;
          cmd_omega[x] <= commands[x][0].omega;
        end
      end

      while (changes.size() != 0 && (changes[0].tick < 0
             || (started && !tick && changes[0].tick - 1 <= relative))) begin
        if (changes[0].branch < 2) ready[changes[0].branch[0]]    <= changes[0].value != 0;
        else                       quality[changes[0].branch[0]] <= 8'(changes[0].value);
        void'(changes.pop_front());
      end
    end
  end

endmodule
