// ============================================================================
// lane_cordic.sv
// Iterative vectoring CORDIC, magnitude and angle
// ============================================================================

module lane_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               keep,
  input  logic               invert,
  input  logic signed [20:0] x_in,
  input  logic signed [20:0] y_in,
  output logic               nearly_done,
  output logic               done,
  output logic [22:0]        magnitude,
  output logic [31:0]        angle
);

  localparam int STEPS = 16;

  // atan(2^-i) in 2^32 per turn
  localparam logic [31:0] ATAN [STEPS] = '{
    32'd536870912, 32'd316933406, 32'd167458907, 32'd85004756,
    32'd42667331,  32'd21354465,  32'd10679838,  32'd5340245,
    32'd2670163,   32'd1335087,   32'd667544,    32'd333772,
    32'd166886,    32'd83443,     32'd41722,     32'd20861};

  logic signed [22:0] x, y;
  logic [31:0]        sum;
  logic               flip, inverted;
  logic [3:0]         i;
  logic               fine;
  logic [7:0]         coarse;
  logic               load, busy, last;

  assign last        = busy && i == 4'(STEPS - 1);
  assign nearly_done = busy && i == 4'(STEPS - 2);
  assign magnitude   = 23'(x);
  assign angle       = {sum[31] ^ flip, sum[30:0]};

  // ---- Rotation ----

  // The shift by i is a mux on fine (i[0]) and an AND-OR over the one-hot
  // coarse (i / 2), so that no decode of the step count lies ahead of the
  // adders. A subtraction inverts the term before the shift, since
  // (~a) >>> n equals ~(a >>> n), and adds a carry.
  // coarse is zero in the load cycle, which clears both terms. The operands
  // then enter beside x and y, which start has cleared, and are negated
  // there for a negative x_in. x_in and y_in must be zero outside the load
  // cycle.
  logic [22:0] x_fine, y_fine, x_term, y_term, x_base, y_base;
  logic        negative, x_carry, y_carry, angle_subtract;

  always_comb begin
    for (int k = 0; k < 23; k++) begin
      x_fine[k] = (fine ? y[(k < 22) ? k + 1 : 22] : y[k]) ^ y[22];
      y_fine[k] = (fine ? x[(k < 22) ? k + 1 : 22] : x[k]) ^ !y[22];
    end

    for (int k = 0; k < 23; k++) begin
      x_term[k] = 1'b0;
      y_term[k] = 1'b0;
      for (int m = 0; m < 8; m++) begin
        x_term[k] = x_term[k] | (coarse[m] && x_fine[(k + 2 * m < 22) ? k + 2 * m : 22]);
        y_term[k] = y_term[k] | (coarse[m] && y_fine[(k + 2 * m < 22) ? k + 2 * m : 22]);
      end
    end

    negative       = x_in[20];
    x_base         = x | (23'(x_in) ^ {23{negative}});
    y_base         = y | (23'(y_in) ^ {23{negative}});
    x_carry        = load ? negative : y[22];
    y_carry        = load ? negative : !y[22];
    angle_subtract = y[22] ^ inverted;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x <= '0;
      y <= '0;
    end else if (load || busy) begin
      x <= x_base + x_term + 23'(x_carry);
      y <= y_base + y_term + 23'(y_carry);
    end
  end

  // ---- Angle ----

  // With keep the sum carries on from the last vector, and invert
  // subtracts this vector's angle, so two vectors give their difference.
  // The half-turn of a negative x_in is kept in flip and added at the output.
  always_ff @(posedge clk) begin
    if (load) begin
      if (!keep) sum <= '0;
      flip     <= (keep && flip) ^ x_in[20];
      inverted <= invert;
    end else if (busy) begin
      sum <= sum + (ATAN[i] ^ {32{angle_subtract}}) + 32'(angle_subtract);
    end
  end

  // ---- Sequence ----

  always_ff @(posedge clk) begin
    if (rst) begin
      i      <= '0;
      fine   <= 1'b0;
      coarse <= '0;
      load   <= 1'b0;
      busy   <= 1'b0;
      done   <= 1'b0;
    end else begin
      load <= start;
      done <= last;
      if (start) begin
        i      <= '0;
        fine   <= 1'b0;
        coarse <= '0;
        busy   <= 1'b0;
      end else if (load) begin
        coarse <= 8'd1;
        busy   <= 1'b1;
      end else if (busy) begin
        i    <= i + 4'd1;
        fine <= !fine;
        if (fine) coarse <= coarse << 1;
        if (last) busy <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // ---- Operand check ----

  always_ff @(posedge clk) begin
    if (!rst && busy && !load && !start && (x_in != '0 || y_in != '0))
      $fatal(1, "lane_cordic: operands not cleared after the load cycle");
  end
`endif

endmodule
