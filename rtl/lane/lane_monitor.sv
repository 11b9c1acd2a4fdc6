// ============================================================================
// lane_monitor.sv
// Quality monitors of both branches of one lane
// ============================================================================

module lane_monitor #(
  parameter int CARRIER_FRAME = 2048,
  parameter int LANE          = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [1:0]  wr_valid,
  input  logic [16:0] wr_index  [2],
  input  logic [23:0] wr_sample [2],
  input  logic [1:0]  wr_restart,
  input  logic [1:0]  wr_hole,
  input  logic [1:0]  up,
  input  logic        snr_update,
  input  logic [7:0]  snr       [2],
  input  logic [7:0]  quality   [2],

  input  logic        commit,
  input  logic        unit_access,
  input  logic        unit_write,
  input  logic [14:0] unit_addr,
  input  logic [15:0] unit_wdata,
  output logic        unit_hit,
  output logic [15:0] unit_rdata,

  output logic [3:0]  alarm     [2],
  output logic        alarm_rise
);

  localparam int LOG2_FRAME = $clog2(CARRIER_FRAME);
  localparam int SUM_BITS   = 24 + LOG2_FRAME;
  localparam int BLOCK_BITS = 17 - LOG2_FRAME;

  // ==========================================================================
  // ---- Thresholds ----
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  snr_low;
    logic [7:0]  snr_hyst;
    logic [15:0] power_low;
    logic [15:0] power_high;
    logic [15:0] power_hyst;
    logic [11:0] clip_limit;
    logic [11:0] clip_hyst;
  } limits_t;

  localparam limits_t LIMITS_RESET = '{
    snr_low:    8'd72,
    snr_hyst:   8'd4,
    power_low:  16'd64,
    power_high: 16'd16384,
    power_hyst: 16'd16,
    clip_limit: 12'd8,
    clip_hyst:  12'd4
  };

  // Every lane keeps its own copy of the shadow set, so that no threshold
  // bus crosses the die. Only lane 0 answers a read of it.
  limits_t shadow, limits;
  logic    limits_hit;

  assign limits_hit = unit_addr[14:4] == 11'h028 && unit_addr[3:0] < 4'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow <= LIMITS_RESET;
      limits <= LIMITS_RESET;
    end else begin
      if (unit_access && unit_write && limits_hit) begin
        unique case (unit_addr[2:0])
          3'd0:    shadow.snr_low    <= unit_wdata[7:0];
          3'd1:    shadow.snr_hyst   <= unit_wdata[7:0];
          3'd2:    shadow.power_low  <= unit_wdata;
          3'd3:    shadow.power_high <= unit_wdata;
          3'd4:    shadow.power_hyst <= unit_wdata;
          3'd5:    shadow.clip_limit <= unit_wdata[11:0];
          default: shadow.clip_hyst  <= unit_wdata[11:0];
        endcase
      end
      if (commit) limits <= shadow;
    end
  end

  // ==========================================================================
  // ---- Block sums ----
  // ==========================================================================

  // Squares and sums, one sample a cycle for each branch. The writer's
  // signals only load the first registers, because its write strobe is
  // one of the lane's slowest paths.
  logic [1:0]            s1_valid, s1_restart, s1_hole, s1_first;
  logic signed [11:0]    s1_i     [2], s1_q [2];
  logic [BLOCK_BITS-1:0] s1_block [2];
  logic [BLOCK_BITS-1:0] last_block [2];
  logic [1:0]            seen;

  logic [1:0]            s2_valid, s2_first, s2_clip;
  logic [22:0]           s2_square_i [2], s2_square_q [2];
  logic [BLOCK_BITS-1:0] s2_block [2];

  logic [1:0]            s3_valid, s3_first, s3_clip;
  logic [23:0]           s3_power [2];
  logic [BLOCK_BITS-1:0] s3_block [2];

  logic [SUM_BITS-1:0]   sum        [2];
  logic [11:0]           clips      [2];
  logic [11:0]           samples    [2];
  logic [BLOCK_BITS-1:0] open_block [2];
  logic [1:0]            open;

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      s1_valid[x]   <= wr_valid[x] && !rst;
      s1_restart[x] <= wr_restart[x];
      s1_hole[x]    <= wr_hole[x];
      s1_i[x]       <= wr_sample[x][23:12];
      s1_q[x]       <= wr_sample[x][11:0];
      s1_block[x]   <= wr_index[x][16:LOG2_FRAME];

      if (rst)              seen[x] <= 1'b0;
      else if (s1_valid[x]) seen[x] <= 1'b1;
      if (s1_valid[x]) last_block[x] <= s1_block[x];
    end
  end

  // A restart always opens a new block, even in the block that is open, so
  // that no index is counted twice in one block.
  always_comb
    for (int x = 0; x < 2; x++)
      s1_first[x] = !seen[x] || s1_restart[x] || s1_block[x] != last_block[x];

  // ---- Squares ----

  // -2,048 and 2,047 are the values whose bits all differ from 0x7FF or all
  // equal it
  function automatic logic extreme(logic [11:0] component);
    logic [11:0] flipped;
    flipped = component ^ 12'h7FF;
    return &flipped || ~|flipped;
  endfunction

  logic signed [23:0] product_i [2], product_q [2];

  always_comb
    for (int x = 0; x < 2; x++) begin
      product_i[x] = s1_i[x] * s1_i[x];
      product_q[x] = s1_q[x] * s1_q[x];
    end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      s2_valid[x]    <= s1_valid[x] && !rst;
      s2_first[x]    <= s1_first[x];
      s2_clip[x]     <= extreme(s1_i[x]) || extreme(s1_q[x]);
      s2_square_i[x] <= product_i[x][22:0];
      s2_square_q[x] <= product_q[x][22:0];
      s2_block[x]    <= s1_block[x];

      s3_valid[x]    <= s2_valid[x] && !rst;
      s3_first[x]    <= s2_first[x];
      s3_clip[x]     <= s2_clip[x];
      s3_power[x]    <= 24'(s2_square_i[x]) + 24'(s2_square_q[x]);
      s3_block[x]    <= s2_block[x];
    end
  end

  // ---- Block close ----

  // POWER and CLIP follow full blocks only and SAMPLES follows every block.
  // A full block is at least CARRIER_FRAME writes from the next, so its
  // readings stay put while its alarms and its record are worked through.
  logic [SUM_BITS-1:0]   sum_next     [2];
  logic [11:0]           clips_next   [2];
  logic [11:0]           samples_next [2];
  logic [15:0]           power_value   [2];
  logic [11:0]           clip_value    [2];
  logic [11:0]           samples_value [2];
  logic [7:0]            block_value   [2];
  logic [1:0]            full_close;

  for (genvar x = 0; x < 2; x++) begin : branch
    lane_monitor_sum #(.WIDTH(SUM_BITS)) u_sum (
      .a (SUM_BITS'(s3_power[x])), .b (sum[x]), .first (s3_first[x]), .sum (sum_next[x]));
    lane_monitor_sum #(.WIDTH(12)) u_clips (
      .a (12'(s3_clip[x])), .b (clips[x]), .first (s3_first[x]), .sum (clips_next[x]));
    lane_monitor_sum #(.WIDTH(12)) u_samples (
      .a (12'd1), .b (samples[x]), .first (s3_first[x]), .sum (samples_next[x]));
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      full_close[x] <= 1'b0;
      if (rst) begin
        open[x]          <= 1'b0;
        power_value[x]   <= '0;
        clip_value[x]    <= '0;
        samples_value[x] <= '0;
        block_value[x]   <= '0;
      end else if (s3_valid[x]) begin
        if (s3_first[x]) begin
          if (open[x]) begin
            samples_value[x] <= samples[x];
            if (samples[x] == 12'(CARRIER_FRAME)) begin
              full_close[x]  <= 1'b1;
              power_value[x] <= sum[x][LOG2_FRAME + 8 +: 16];
              clip_value[x]  <= clips[x];
              block_value[x] <= 8'(open_block[x]);
            end
          end
          open[x]       <= 1'b1;
          open_block[x] <= s3_block[x];
        end
        sum[x]     <= sum_next[x];
        clips[x]   <= clips_next[x];
        samples[x] <= samples_next[x];
      end
    end
  end

  // ==========================================================================
  // ---- SNR and events ----
  // ==========================================================================

  logic [1:0]  up_q;
  logic [7:0]  snr_value     [2];
  logic [7:0]  quality_value [2];

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (rst) begin
        up_q[x]          <= 1'b0;
        snr_value[x]     <= '0;
        quality_value[x] <= '0;
      end else begin
        up_q[x] <= up[x];
        if (snr_update) begin
          snr_value[x]     <= snr[x];
          quality_value[x] <= quality[x];
        end
      end
    end
  end

  // ==========================================================================
  // ---- Value select ----
  // ==========================================================================

  // One select serves the host's reads, the alarms and the record words,
  // and the count RAM's read port serves the host, the increments and the
  // records, each in that order of priority. A host access takes them in
  // its own cycle, and the work waits a cycle. Values 0 to 8 are the registers
  // of the monitor, 9 the number of the latest full block, 10 the per-pilot
  // quality and the rest zero.
  localparam logic [3:0] V_SNR = 4'd0, V_POWER = 4'd1, V_CLIP = 4'd2, V_BLOCKS = 4'd7,
                         V_UPDATES = 4'd8, V_BLOCK = 4'd9, V_QUALITY = 4'd10, V_ZERO = 4'd11;

  // ERRORS, LOSSES, BLOCKS and UPDATES of both branches sit in LUT RAM at
  // {kind, x}, kind being 0 to 3 in that order, and are incremented one at
  // a time. A count reads 0 until its first increment after dp_rst, because
  // the RAM itself is not cleared.
  logic [15:0] counts [8];
  logic [7:0]  count_set;
  logic [7:0]  count_due;
  logic        count_valid;
  logic [2:0]  count_index;
  logic [2:0]  count_address;
  logic [15:0] count_read;
  logic        count_take;

  logic [4:0]  item_select;
  logic [4:0]  select;
  logic [15:0] value;
  logic [2:0]  item_count;

  function automatic logic [2:0] host_count(logic [4:0] register);
    unique case (register[3:0])
      4'd5:    return {2'd1, register[4]};
      4'd7:    return {2'd2, register[4]};
      4'd8:    return {2'd3, register[4]};
      default: return {2'd0, register[4]};
    endcase
  endfunction

  assign select        = unit_access ? unit_addr[4:0] : item_select;
  assign count_address = unit_access ? host_count(unit_addr[4:0])
                       : count_valid ? count_index : item_count;
  assign count_read    = count_set[count_address] ? counts[count_address] : 16'd0;

  always_comb begin
    unique case (select[3:0])
      4'd0:    value = 16'(snr_value[select[4]]);
      4'd1:    value = power_value[select[4]];
      4'd2:    value = 16'(clip_value[select[4]]);
      4'd3:    value = 16'(samples_value[select[4]]);
      4'd4, 4'd5, 4'd7, 4'd8:
               value = count_read;
      4'd6:    value = 16'(alarm[select[4]]);
      4'd9:    value = 16'(block_value[select[4]]);
      4'd10:   value = 16'(quality_value[select[4]]);
      default: value = 16'h0000;
    endcase
  end

  // ---- Increments ----

  // A count is read in the cycle it is taken and written back one higher in
  // the next, so it is not taken again in that next cycle.
  logic [7:0]  count_events;
  logic        record_done;
  logic [1:0]  record_done_ring;
  logic        increment;
  logic [2:0]  increment_index;
  logic [15:0] increment_base;

  always_comb begin
    count_events = '0;
    for (int x = 0; x < 2; x++) begin
      count_events[x]     = s1_valid[x] && s1_hole[x];
      count_events[2 + x] = up_q[x] && !up[x];
    end
    if (record_done) count_events[{1'b1, record_done_ring[0], record_done_ring[1]}] = 1'b1;
  end

  function automatic logic [2:0] lowest(logic [7:0] bits);
    for (int j = 0; j < 8; j++)
      if (bits[j]) return 3'(j);
    return 3'd0;
  endfunction

  assign count_take = count_valid && !unit_access && !(increment && increment_index == count_index);

  always_ff @(posedge clk) begin
    if (increment) counts[increment_index] <= increment_base + 16'd1;
    increment_index <= count_index;
    increment_base  <= count_read;

    if (rst) begin
      count_set   <= '0;
      count_due   <= '0;
      count_valid <= 1'b0;
      count_index <= '0;
      increment   <= 1'b0;
    end else begin
      logic [7:0] due;
      due = count_due | count_events;
      increment <= count_take;
      if (increment) count_set[increment_index] <= 1'b1;
      if (!count_valid || count_take) begin
        count_valid <= due != '0;
        count_index <= lowest(due);
        if (due != '0) due[lowest(due)] = 1'b0;
      end
      count_due <= due;
    end
  end

  // ==========================================================================
  // ---- Alarm and record work ----
  // ==========================================================================

  // Alarm job 4x + k is alarm k of branch x, k being its bit in ALARM: 0 SNR
  // low, 1 power low, 2 power high, 3 clipping. Record r = {x, ring} is
  // written one word a cycle, word 2 first because it reads n, whose low
  // bits place the other three. Alarm jobs go first, then records, lowest
  // first. An item is picked in one cycle, its value is taken in the next,
  // and it is compared or written in the third.
  logic [7:0] alarm_due;
  logic [3:0] record_due;
  logic       item_valid, item_alarm;
  logic [2:0] item_job;
  logic [1:0] item_step;
  logic [5:0] record_slot;
  logic       take, item_done;

  localparam logic [1:0] STEP_WORD [4] = '{2'd2, 2'd0, 2'd1, 2'd3};

  function automatic logic [3:0] alarm_value(logic [1:0] kind);
    return kind == 2'd0 ? V_SNR : kind == 2'd3 ? V_CLIP : V_POWER;
  endfunction

  function automatic logic [3:0] record_value(logic ring, logic [1:0] word);
    unique case ({ring, word})
      3'b0_00: return V_POWER;
      3'b0_01: return V_CLIP;
      3'b0_10: return V_BLOCKS;
      3'b0_11: return V_BLOCK;
      3'b1_00: return V_SNR;
      3'b1_01: return V_QUALITY;
      3'b1_10: return V_UPDATES;
      default: return V_ZERO;
    endcase
  endfunction

  assign take      = item_valid && !unit_access && !count_valid;
  assign item_done = take && (item_alarm || item_step == 2'd3);

  logic       alarm_pending;
  logic [2:0] alarm_next;
  logic [1:0] record_next;

  always_comb begin
    alarm_pending = alarm_due != '0;
    alarm_next    = lowest(alarm_due);
    record_next   = 2'(lowest({4'd0, record_due}));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alarm_due   <= '0;
      record_due  <= '0;
      item_valid  <= 1'b0;
      item_alarm  <= 1'b0;
      item_job    <= '0;
      item_step   <= '0;
      item_select <= '0;
      record_done <= 1'b0;
    end else begin
      logic [7:0] alarms;
      logic [3:0] records;
      alarms  = alarm_due;
      records = record_due;

      record_done      <= take && !item_alarm && item_step == 2'd3;
      record_done_ring <= item_job[1:0];

      if (take && !item_done) begin
        item_step   <= item_step + 2'd1;
        item_select <= {item_job[1], record_value(item_job[0], STEP_WORD[item_step + 2'd1])};
      end else if (!item_valid || item_done) begin
        item_valid <= 1'b0;
        if (alarm_pending) begin
          item_valid          <= 1'b1;
          item_alarm          <= 1'b1;
          item_job            <= alarm_next;
          item_select         <= {alarm_next[2], alarm_value(alarm_next[1:0])};
          alarms[alarm_next]   = 1'b0;
        end else if (record_due != '0) begin
          item_valid          <= 1'b1;
          item_alarm          <= 1'b0;
          item_job            <= {1'b0, record_next};
          item_step           <= 2'd0;
          item_select         <= {record_next[1], record_value(record_next[0], STEP_WORD[0])};
          item_count          <= {1'b1, record_next[0], record_next[1]};
          records[record_next] = 1'b0;
        end
      end

      for (int x = 0; x < 2; x++) begin
        if (snr_update) begin
          alarms[4*x]      = 1'b1;
          records[2*x + 1] = 1'b1;
        end
        if (full_close[x]) begin
          alarms[4*x + 1 +: 3] = 3'b111;
          records[2*x]         = 1'b1;
        end
      end
      alarm_due  <= alarms;
      record_due <= records;
    end
  end

  // ---- Operand ----

  // Low alarms add the margin and high alarms subtract it. The extra low
  // bit carries the one of the two's complement into the same adder.
  logic [15:0] threshold, hysteresis, margin;
  logic [18:0] operand_sum;

  always_comb begin
    unique case (item_job[1:0])
      2'd0:    begin threshold = 16'(limits.snr_low);    hysteresis = 16'(limits.snr_hyst);   end
      2'd1:    begin threshold = limits.power_low;       hysteresis = limits.power_hyst;      end
      2'd2:    begin threshold = limits.power_high;      hysteresis = limits.power_hyst;      end
      default: begin threshold = 16'(limits.clip_limit); hysteresis = 16'(limits.clip_hyst);  end
    endcase
    margin      = alarm[item_job[2]][item_job[1:0]] ? hysteresis : 16'd0;
    operand_sum = {2'b00, threshold, 1'b1} + {{2{item_job[1]}}, margin ^ {16{item_job[1]}}, item_job[1]};
  end

  // ---- Value taken ----

  logic               use_valid, use_alarm;
  logic [2:0]         use_job;
  logic [15:0]        use_value;
  logic signed [17:0] use_operand;
  logic [9:0]         use_address;

  always_ff @(posedge clk) begin
    if (rst) use_valid <= 1'b0;
    else     use_valid <= take;
    if (take && !item_alarm && item_step == 2'd0) record_slot <= value[5:0];
    use_alarm   <= item_alarm;
    use_job     <= item_job;
    use_value   <= value;
    use_operand <= operand_sum[18:1];
    use_address <= {item_job[1:0], item_step == 2'd0 ? value[5:0] : record_slot,
                    STEP_WORD[item_step]};
  end

  // ---- Comparison ----

  logic equal, below, raised;

  assign below  = signed'({3'b000, use_value}) < 19'(use_operand);
  assign equal  = {2'b00, use_value} == use_operand;
  assign raised = use_job[1] ? !below && !equal : below;

  always_ff @(posedge clk) begin
    if (rst) begin
      alarm_rise <= 1'b0;
      for (int x = 0; x < 2; x++) alarm[x] <= '0;
    end else begin
      alarm_rise <= 1'b0;
      if (use_valid && use_alarm) begin
        alarm[use_job[2]][use_job[1:0]] <= raised;
        alarm_rise                      <= raised && !alarm[use_job[2]][use_job[1:0]];
      end
    end
  end

  // ==========================================================================
  // ---- History RAM ----
  // ==========================================================================

  // A write and a host read of one address in the same cycle would give an
  // undefined word from the block RAM, so the RAM is marked to need no
  // collision logic and such a read is answered with the word read a cycle
  // earlier, which is the old one.
  (* no_rw_check *) logic [15:0] history [1024];
  logic        history_write;
  logic [15:0] history_q, history_held;
  logic        history_clash;
  logic        unused;

  assign history_write = use_valid && !use_alarm && !rst;
  assign unused        = operand_sum[0];

  always_ff @(posedge clk) begin
    if (history_write) history[use_address] <= use_value;
    history_q <= history[unit_addr[9:0]];
`ifndef SYNTHESIS
    // The block RAM's word for such a read is undefined, so the simulation
    // gives a wrong one.
    if (history_write && use_address == unit_addr[9:0]) history_q <= ~history[use_address];
`endif
  end

  always_ff @(posedge clk) begin
    history_held  <= history_q;
    history_clash <= history_write && use_address == unit_addr[9:0];
  end

  // ==========================================================================
  // ---- Host reads ----
  // ==========================================================================

  logic        readings_hit, history_hit;
  logic [15:0] limit_value;

  assign readings_hit = unit_addr[14:7] == 8'h04 && unit_addr[6:5] == 2'(LANE)
                        && unit_addr[3:0] <= 4'd8;
  assign history_hit  = unit_addr[14:12] == 3'b100 && unit_addr[11:10] == 2'(LANE);

  always_comb begin
    unique case (unit_addr[2:0])
      3'd0:    limit_value = 16'(shadow.snr_low);
      3'd1:    limit_value = 16'(shadow.snr_hyst);
      3'd2:    limit_value = shadow.power_low;
      3'd3:    limit_value = shadow.power_high;
      3'd4:    limit_value = shadow.power_hyst;
      3'd5:    limit_value = 16'(shadow.clip_limit);
      default: limit_value = 16'(shadow.clip_hyst);
    endcase
  end

  assign unit_hit   = readings_hit || history_hit || (LANE == 0 && limits_hit);
  assign unit_rdata = history_hit  ? (history_clash ? history_held : history_q)
                    : readings_hit ? value
                    : (LANE == 0 && limits_hit) ? limit_value
                    : 16'h0000;

  // ==========================================================================
  // ---- Simulation checks ----
  // ==========================================================================

`ifndef SYNTHESIS
  // The bus side sets the address a host clock before it raises the
  // request, and the request takes two dp_clk cycles to cross, so the
  // address has been stable for at least two cycles when the access is
  // carried out. The history RAM is read a cycle ahead of the access.
  logic [14:0] address_q [2];

  always_ff @(posedge clk) begin
    address_q[0] <= unit_addr;
    address_q[1] <= address_q[0];
    if (!rst && unit_access && (unit_addr != address_q[0] || unit_addr != address_q[1]))
      $fatal(1, "lane_monitor %0d: unit_addr changed in the two cycles before an access", LANE);
  end

  // An alarm is taken at most 22 cycles after the write that closed its
  // block, a record's last word is written at most 40 cycles after it
  // became due, and a count is incremented at most 16 cycles after its
  // event.
  int alarm_age  [8];
  int record_age [4];
  int count_age  [8];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      count_age[j] <= (!rst && (count_due[j] || (count_valid && count_index == 3'(j))))
                      ? count_age[j] + 1 : 0;
      if (count_age[j] > 14)
        $fatal(1, "lane_monitor %0d: count %0d waited %0d cycles", LANE, j, count_age[j]);
    end
    for (int j = 0; j < 8; j++) begin
      alarm_age[j] <= (!rst && alarm_due[j]) ? alarm_age[j] + 1 : 0;
      if (alarm_age[j] > 16)
        $fatal(1, "lane_monitor %0d: alarm job %0d waited %0d cycles", LANE, j, alarm_age[j]);
    end
    for (int r = 0; r < 4; r++) begin
      record_age[r] <= (!rst && (record_due[r] || (item_valid && !item_alarm
                                                    && item_job[1:0] == 2'(r))))
                       ? record_age[r] + 1 : 0;
      if (record_age[r] > 38)
        $fatal(1, "lane_monitor %0d: record %0d waited %0d cycles", LANE, r, record_age[r]);
    end
  end

  // A count event comes at least a few cycles after the last of its kind,
  // and the counts are taken first, so none is due twice.
  always_ff @(posedge clk)
    if (!rst && (count_events & count_due) != '0)
      $fatal(1, "lane_monitor %0d: count event %b before the last one was counted", LANE, count_events);

  // Full blocks are at least CARRIER_FRAME writes apart and SNR updates a
  // decision apart, so a ring's next record never comes before the last one
  // is written and counted, nor an alarm before its last evaluation.
  function automatic logic ring_busy(logic [1:0] r);
    logic [2:0] count;
    count = {1'b1, r[0], r[1]};
    return record_due[r] || (item_valid && !item_alarm && item_job[1:0] == r)
        || (record_done && record_done_ring == r)
        || count_due[count] || (count_valid && count_index == count);
  endfunction

  always_ff @(posedge clk)
    for (int x = 0; x < 2; x++) begin
      if (!rst && full_close[x] && (ring_busy(2'(2*x)) || alarm_due[4*x + 1 +: 3] != '0))
        $fatal(1, "lane_monitor %0d: full block of branch %0d before the last one was done", LANE, x);
      if (!rst && snr_update && (ring_busy(2'(2*x + 1)) || alarm_due[4*x]))
        $fatal(1, "lane_monitor %0d: SNR update of branch %0d before the last one was done", LANE, x);
    end
`endif

endmodule

// ============================================================================
// ---- Block sum in the cells of its carry chain ----
// ============================================================================

// The LUT of each carry cell also gates the accumulator operand, so the
// first sample of a block takes no LUT of its own. The cell functions are
// those of the gate mode of the pilot search's chains.

/* verilator lint_off DECLFILENAME */
module lane_monitor_sum #(
/* verilator lint_on DECLFILENAME */
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             first,
  output logic [WIDTH-1:0] sum
);

`ifdef SYNTHESIS
  localparam int CELLS = (WIDTH + 2) / 2;

  logic [2*CELLS-1:0] operand_a, operand_b, result;
  logic [CELLS:0]     carry;

  assign operand_a = (2*CELLS)'({a, 1'b0});
  assign operand_b = (2*CELLS)'({b, 1'b0});
  assign carry[0]  = 1'b0;

  for (genvar n = 0; n < CELLS; n++) begin : pair
    CCU2C #(
      .INIT0     ((n == 0) ? 16'h0000 : 16'hA6AA),
      .INIT1     (16'hA6AA),
      .INJECT1_0 ("NO"),
      .INJECT1_1 ("NO")
    ) u_cell (
      .CIN  (carry[n]),
      .A0   (operand_a[2*n]),
      .B0   (operand_b[2*n]),
      .C0   (first),
      .D0   (1'b1),
      .A1   (operand_a[2*n+1]),
      .B1   (operand_b[2*n+1]),
      .C1   (first),
      .D1   (1'b1),
      .S0   (result[2*n]),
      .S1   (result[2*n+1]),
      .COUT (carry[n+1]));
  end

  assign sum = result[WIDTH:1];
`else
  assign sum = first ? a : a + b;
`endif

endmodule
