// ============================================================================
// tb_measure.sv
// lane_measure against the model on window sums
// ============================================================================

`timescale 1ns / 1ps

module tb_measure;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic               rst, start, done;
  logic signed [20:0] early_re [2], early_im [2], half1_re [2], half1_im [2];
  logic signed [20:0] half2_re [2], half2_im [2], late_re [2], late_im [2];
  logic [31:0]        energy [2];
  logic signed [15:0] timing [2];
  logic [31:0]        phase [2], step [2];
  logic [7:0]         quality [2];
  logic [14:0]        gain [2];
  int                 cycles, longest, gain_errors, overlaps;

  lane_measure dut (
    .clk, .rst, .start, .early_re, .early_im, .half1_re, .half1_im, .half2_re, .half2_im,
    .late_re, .late_im, .energy, .done, .timing, .phase, .step, .quality);

  // ---- Gain and quality schedule ----

  // The gain is checked where the product starts, because a gain a few
  // units off moves the quality by far less than its 0.25 dB step.
  initial forever begin
    @(posedge clk);
    if (!rst && dut.quality_state == dut.Q_GAIN && dut.gain_index == 4'd0
        && dut.signal_gain !== gain[dut.quality_branch]) begin
      gain_errors++;
      if (gain_errors <= 10)
        $display("GAIN branch %0d: %0d, model %0d", dut.quality_branch, dut.signal_gain,
                 gain[dut.quality_branch]);
    end
    if (!rst && dut.quality_start && dut.quality_state != dut.Q_IDLE) overlaps++;
  end

  initial begin
    string       path;
    int          file, vectors, errors, code;
    logic [20:0] sums [2][8];
    logic [31:0] e [2], p [2], s [2];
    logic [15:0] t [2];
    logic [7:0]  q [2];
    logic [15:0] g [2];
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    vectors     = 0;
    errors      = 0;
    longest     = 0;
    gain_errors = 0;
    overlaps    = 0;
    rst         = 1'b1;
    start       = 1'b0;
    repeat (3) @(posedge clk);
    rst = 1'b0;
    while (1) begin
      code = 0;
      for (int b = 0; b < 2; b++)
        code += $fscanf(file, " %h %h %h %h %h %h %h %h %h %h %h %h %h %h", sums[b][0], sums[b][1],
                        sums[b][2], sums[b][3], sums[b][4], sums[b][5], sums[b][6], sums[b][7],
                        e[b], t[b], p[b], s[b], q[b], g[b]);
      if (code <= 0) break;
      if (code != 28) $fatal(1, "unparsed vector after %0d", vectors);
      for (int b = 0; b < 2; b++) begin
        early_re[b] = sums[b][0];
        early_im[b] = sums[b][1];
        half1_re[b] = sums[b][2];
        half1_im[b] = sums[b][3];
        half2_re[b] = sums[b][4];
        half2_im[b] = sums[b][5];
        late_re[b]  = sums[b][6];
        late_im[b]  = sums[b][7];
        energy[b]   = e[b];
        gain[b]     = g[b][14:0];
      end
      @(posedge clk);
      start = 1'b1;
      @(posedge clk);
      start  = 1'b0;
      cycles = 1;
      while (!done) begin
        @(posedge clk);
        cycles++;
      end
      if (cycles > longest) longest = cycles;
      vectors++;
      for (int b = 0; b < 2; b++) begin
        if (timing[b] !== t[b] || phase[b] !== p[b] || step[b] !== s[b] || quality[b] !== q[b]) begin
          errors++;
          if (errors <= 10)
            $display("MISMATCH vector %0d branch %0d: timing %h phase %h step %h quality %0d, model %h %h %h %0d",
                     vectors, b, timing[b], phase[b], step[b], quality[b], t[b], p[b], s[b], q[b]);
        end
      end
    end
    $fclose(file);
    if (vectors == 0) $fatal(1, "%s holds no vector", path);
    $display("lane_measure: %0d vectors, %0d mismatches, %0d gain mismatches, %0d quality overlaps, start to done at most %0d cycles",
             vectors, errors, gain_errors, overlaps, longest);
    if (errors != 0 || gain_errors != 0 || overlaps != 0) $fatal(1, "lane_measure differs from the model");
    $finish;
  end

endmodule
