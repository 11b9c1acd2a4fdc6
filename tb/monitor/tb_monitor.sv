// ============================================================================
// tb_monitor.sv
// Stimulus player for the lane monitor unit
// ============================================================================

`timescale 1ns / 1ps

module tb_monitor #(
  parameter int CARRIER_FRAME = 512,
  parameter int LANE          = 0
);

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // ---- Device under test ----

  logic        rst;
  logic [1:0]  wr_valid, wr_restart, wr_hole, up;
  logic [16:0] wr_index  [2];
  logic [23:0] wr_sample [2];
  logic        snr_update, commit;
  logic [7:0]  snr       [2];
  logic [7:0]  quality   [2];
  logic        unit_access, unit_write, unit_hit;
  logic [14:0] unit_addr;
  logic [15:0] unit_wdata, unit_rdata;
  logic [3:0]  alarm     [2];
  logic        alarm_rise;

  lane_monitor #(
    .CARRIER_FRAME (CARRIER_FRAME),
    .LANE          (LANE)
  ) u_dut (
    .clk, .rst,
    .wr_valid, .wr_index, .wr_sample, .wr_restart, .wr_hole, .up,
    .snr_update, .snr, .quality,
    .commit,
    .unit_access, .unit_write, .unit_addr, .unit_wdata, .unit_hit, .unit_rdata,
    .alarm, .alarm_rise);

  // ---- Alarm rises ----

  int rises;

  initial rises = 0;

  always @(posedge clk)
    if (alarm_rise) rises <= rises + 1;

  // ---- History mirror ----

  // Every history read, logged or not, must return the word that the RAM
  // held before the write of the same cycle.
  logic [15:0] mirror       [1024];
  logic [1023:0] mirror_set;
  logic        wrote;
  logic [9:0]  wrote_address;
  logic [15:0] wrote_old;
  logic        wrote_set;
  int          history_reads, clashes, mismatches;

  initial begin
    mirror_set    = '0;
    history_reads = 0;
    clashes       = 0;
    mismatches    = 0;
  end

  always @(posedge clk) begin
    wrote         <= u_dut.history_write;
    wrote_address <= u_dut.use_address;
    wrote_old     <= mirror[u_dut.use_address];
    wrote_set     <= mirror_set[u_dut.use_address];
    if (u_dut.history_write) begin
      mirror[u_dut.use_address]     <= u_dut.use_value;
      mirror_set[u_dut.use_address] <= 1'b1;
    end
  end

  task automatic check_history(logic [14:0] address, logic [15:0] value);
    logic [9:0]  word;
    logic [15:0] want;
    logic        known;
    word  = address[9:0];
    if (address[14:12] != 3'b100 || address[11:10] != 2'(LANE)) return;
    history_reads++;
    if (wrote && wrote_address == word) begin
      clashes++;
      want  = wrote_old;
      known = wrote_set;
    end else begin
      want  = mirror[word];
      known = mirror_set[word];
    end
    if (known && value != want) begin
      mismatches++;
      $display("FAIL history %h read %h, held %h", address, value, want);
    end
  endtask

  // ---- Probes ----

  // With +probe, a read of the last word of the next record is placed a few
  // cycles after the record becomes due, so that some reads meet its write.
  logic bus_busy;
  int   probes;

  initial begin
    bus_busy = 1'b0;
    probes   = 0;
  end

  initial begin
    logic [15:0] value;
    logic [9:0]  target;
    int          delay;
    if ($test$plusargs("probe"))
      forever begin
        @(negedge clk);
        if (rst || bus_busy || u_dut.record_due == '0 || $urandom_range(3) != 0) continue;
        bus_busy = 1'b1;
        for (int r = 3; r >= 0; r--)
          if (u_dut.record_due[r])
            target = {2'(r), u_dut.count_set[{1'b1, r[0], r[1]}] ? u_dut.counts[{1'b1, r[0], r[1]}][5:0]
                                                                : 6'd0, 2'd3};
        delay = $urandom_range(12, 3);
        unit_addr  = {3'b100, 2'(LANE), target};
        unit_write = 1'b0;
        repeat (delay) @(negedge clk);
        unit_access = 1'b1;
        #1;
        value = unit_rdata;
        check_history(unit_addr, value);
        probes++;
        @(negedge clk);
        unit_access = 1'b0;
        bus_busy    = 1'b0;
      end
  end

  // ---- Player ----

  // Inputs change on the falling edge. A read is sampled just after the
  // falling edge that raises unit_access, which is inside its access cycle.
  task automatic idle_inputs();
    wr_valid   = '0;
    wr_restart = '0;
    wr_hole    = '0;
    snr_update = 1'b0;
    commit     = 1'b0;
  endtask

  task automatic access(logic write, logic [14:0] address, logic [15:0] data,
                        output logic [15:0] value, output logic hit);
    while (bus_busy) @(negedge clk);
    bus_busy   = 1'b1;
    unit_addr  = address;
    unit_write = write;
    unit_wdata = data;
    repeat (3) @(negedge clk);
    unit_access = 1'b1;
    #1;
    value = unit_rdata;
    hit   = unit_hit;
    if (!write) check_history(address, value);
    @(negedge clk);
    unit_access = 1'b0;
    bus_busy    = 1'b0;
  endtask

  string stimulus, log_name;
  int    input_file, log_file;

  initial begin
    int          kind, count, fields;
    logic [31:0] f [17];
    logic [15:0] value;
    logic        hit;

    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("log=%s", log_name))
      $fatal(1, "tb_monitor: give +stimulus= and +log=");
    input_file = $fopen(stimulus, "r");
    log_file   = $fopen(log_name, "w");
    if (input_file == 0 || log_file == 0) $fatal(1, "tb_monitor: cannot open the files");

    rst         = 1'b1;
    up          = '0;
    unit_access = 1'b0;
    unit_write  = 1'b0;
    unit_addr   = '0;
    unit_wdata  = '0;
    wr_index    = '{default: '0};
    wr_sample   = '{default: '0};
    snr         = '{default: '0};
    quality     = '{default: '0};
    idle_inputs();
    repeat (4) @(negedge clk);
    rst = 1'b0;

    count = 0;
    while (!$feof(input_file)) begin
      fields = $fscanf(input_file, "%h", kind);
      if (fields != 1) break;
      count++;
      unique case (kind)
        0: begin
          for (int n = 0; n < 16; n++)
            if ($fscanf(input_file, "%h", f[n]) != 1) $fatal(1, "tb_monitor: short line %0d", count);
          repeat (f[0]) @(negedge clk);
          wr_valid     = {f[5][0], f[1][0]};
          wr_index[0]  = f[2][16:0];
          wr_sample[0] = f[3][23:0];
          wr_restart   = {f[8][0], f[4][0]};
          wr_hole      = {f[8][1], f[4][1]};
          wr_index[1]  = f[6][16:0];
          wr_sample[1] = f[7][23:0];
          up           = f[9][1:0];
          snr_update   = f[10][0];
          snr[0]       = f[11][7:0];
          snr[1]       = f[12][7:0];
          quality[0]   = f[13][7:0];
          quality[1]   = f[14][7:0];
          commit       = f[15][0];
          @(negedge clk);
          idle_inputs();
        end
        1: begin
          void'($fscanf(input_file, "%h %h", f[0], f[1]));
          access(1'b0, f[0][14:0], 16'h0000, value, hit);
          $fdisplay(log_file, "R %h %h %h %h", f[0][14:0], value, hit, f[1][0]);
        end
        2: begin
          void'($fscanf(input_file, "%h %h", f[0], f[1]));
          access(1'b1, f[0][14:0], f[1][15:0], value, hit);
        end
        3: begin
          void'($fscanf(input_file, "%h", f[0]));
          rst = 1'b1;
          repeat (f[0]) @(negedge clk);
          rst = 1'b0;
        end
        4: begin
          void'($fscanf(input_file, "%h", f[0]));
          $fdisplay(log_file, "M %h %h", f[0], rises);
        end
        default: $fatal(1, "tb_monitor: unknown operation %0d on line %0d", kind, count);
      endcase
    end

    $fclose(log_file);
    $display("tb_monitor: %0d operations played, %0d history reads against the mirror, %0d probes, %0d clashes, %0d mismatches",
             count, history_reads, probes, clashes, mismatches);
    if (mismatches != 0) $fatal(1, "tb_monitor: history reads differ from the mirror");
    if ($test$plusargs("probe") && clashes == 0) $fatal(1, "tb_monitor: no probe met a write");
    $finish;
  end

endmodule
