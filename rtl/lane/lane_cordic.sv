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
  logic               load, busy, last;

  assign last        = busy && i == 4'(STEPS - 1);
  assign nearly_done = busy && i == 4'(STEPS - 2);
  assign magnitude   = 23'(x);
  assign angle       = {sum[31] ^ flip, sum[30:0]};

  // ---- Rotation ----

  // x and y are cleared on start, so the load cycle is an ordinary step
  // from zero with the operands in place of the shifted terms. Its
  // direction follows x_in, which gives the half-turn for a negative x_in.
  // Each sum is one adder with an inverted term and a carry in, because a
  // choice between a sum and a difference is built as two adders.
  logic signed [22:0] x_term, y_term;
  logic               down, x_subtract, y_subtract, angle_subtract;

  always_comb begin
    x_term         = load ? 23'(x_in) : (y >>> i);
    y_term         = load ? 23'(y_in) : (x >>> i);
    down           = load ? !x_in[20] : !y[22];
    x_subtract     = !down;
    y_subtract     = down ^ load;
    angle_subtract = !(down ^ inverted);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      x <= '0;
      y <= '0;
    end else if (load || busy) begin
      x <= x + (x_term ^ {23{x_subtract}}) + 23'(x_subtract);
      y <= y + (y_term ^ {23{y_subtract}}) + 23'(y_subtract);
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
      i    <= '0;
      load <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      load <= start;
      done <= last;
      if (start) begin
        i    <= '0;
        busy <= 1'b0;
      end else if (load) begin
        busy <= 1'b1;
      end else if (busy) begin
        i <= i + 4'd1;
        if (last) busy <= 1'b0;
      end
    end
  end

endmodule
