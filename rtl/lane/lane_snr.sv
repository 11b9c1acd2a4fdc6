// ============================================================================
// lane_snr.sv
// Averaged pilot SNR of both branches
// ============================================================================

module lane_snr (
  input  logic       clk,
  input  logic       rst,
  input  logic       tick,
  input  logic       frame_next,
  input  logic [7:0] quality [2],
  output logic [7:0] snr     [2],
  output logic [7:0] taken   [2],
  output logic       updated
);

  localparam int TAKE_TICKS    = 386;
  localparam int AVERAGE_SHIFT = 4;

  // ---- Take tick ----

  // The quality of a frame is written at the status tick, 385 ticks after
  // its boundary, and is taken one tick later.
  logic [8:0] wait_ticks;
  logic       take, update;

  assign take = tick && wait_ticks == 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_ticks <= '0;
      update     <= 1'b0;
    end else begin
      update <= take;
      if (tick && frame_next)    wait_ticks <= 9'(TAKE_TICKS);
      else if (tick && wait_ticks != '0) wait_ticks <= wait_ticks - 9'd1;
    end
  end

  // ---- Median and average ----

  // The total holds the average with 8 fraction bits plus one half, so
  // that its top byte is the rounded figure.
  logic [7:0]         newest [2], older [2], middle [2];
  logic [7:0]         low [2], high [2];
  logic [15:0]        total [2];
  logic signed [16:0] change [2];

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      low[x]    = (quality[x] < newest[x]) ? quality[x] : newest[x];
      high[x]   = (quality[x] < newest[x]) ? newest[x] : quality[x];
      change[x] = signed'(17'({middle[x], 8'h80}) - 17'(total[x]));
    end
  end

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (rst) begin
        newest[x] <= '0;
        older[x]  <= '0;
        middle[x] <= '0;
        total[x]  <= 16'h0080;
      end else begin
        if (take) begin
          middle[x] <= (older[x] < low[x]) ? low[x] : (older[x] > high[x]) ? high[x] : older[x];
          newest[x] <= quality[x];
          older[x]  <= newest[x];
        end
        if (update)
          total[x] <= total[x] + 16'(change[x] >>> AVERAGE_SHIFT);
      end
    end
  end

  always_comb
    for (int x = 0; x < 2; x++) snr[x] = total[x][15:8];

  // Figure and quality of the frame, both settled
  always_ff @(posedge clk)
    if (rst) updated <= 1'b0;
    else     updated <= update;

  assign taken = newest;

`ifndef SYNTHESIS
  // ---- Boundary spacing ----

  always_ff @(posedge clk) begin
    if (!rst && tick && frame_next && wait_ticks > 9'd1)
      $fatal(1, "lane_snr: boundary %0d ticks before the last quality was taken", wait_ticks - 1);
  end
`endif

endmodule
