// ============================================================================
// lane_corr.sv
// Pilot window correlations and energy of both branches
// ============================================================================

module lane_corr #(
  parameter string REF_FILE = "rtl/lane/pilot_ref.hex"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               step,
  input  logic [7:0]         position,
  input  logic signed [11:0] z_i          [2],
  input  logic signed [11:0] z_q          [2],
  input  logic [1:0]         valid,
  output logic signed [20:0] early_re     [2],
  output logic signed [20:0] early_im     [2],
  output logic signed [20:0] half1_re     [2],
  output logic signed [20:0] half1_im     [2],
  output logic signed [20:0] half2_re     [2],
  output logic signed [20:0] half2_im     [2],
  output logic signed [20:0] late_re      [2],
  output logic signed [20:0] late_im      [2],
  output logic [31:0]        energy       [2],
  output logic [1:0]         window_valid
);

  // Window position w holds tick b - 1 + w. The early lag uses reference
  // sample w, the prompt w - 1 and the late lag w - 2.
  localparam int LAST         = 129;
  localparam int ENERGY_FIRST = 5;
  localparam int ENERGY_LAST  = 124;

  // ---- Cycles of a step ----

  // The samples are registered first, branch 0 in the step's cycle and
  // branch 1 in the next. Terms follow a cycle later and the sums another
  // cycle later, so every enable of the sums comes from a register. Steps
  // are at least two cycles apart, so the third cycle can be the next step
  // but never its second.
  logic second, third, fourth;

  always_ff @(posedge clk) begin
    if (rst) begin
      second <= 1'b0;
      third  <= 1'b0;
      fourth <= 1'b0;
    end else begin
      second <= step;
      third  <= second;
      fourth <= third;
    end
  end

  // Sample of the branch in work
  logic signed [11:0] zi, zq, sample_i, sample_q;
  assign zi = second ? z_i[1] : z_i[0];
  assign zq = second ? z_q[1] : z_q[0];

  always_ff @(posedge clk) begin
    sample_i <= zi;
    sample_q <= zq;
  end

  // ---- Reference codes ----

  logic [3:0] ref_rom [128];
  initial $readmemh(REF_FILE, ref_rom);

  // The prompt and late codes are the early code one and two steps back,
  // which holds only because the position counts up by one per step from
  // 0. They move in the third cycle, after branch 1 has used them, and a
  // step at position 0 clears them.
  logic [3:0] code [3];

  always_ff @(posedge clk) begin
    if (step) code[0] <= position[7] ? 4'b0 : ref_rom[position[6:0]];
    if (step && position == 8'd0) begin
      code[1] <= 4'b0;
      code[2] <= 4'b0;
    end else if (third) begin
      code[1] <= code[0];
      code[2] <= code[1];
    end
  end

  // ---- Terms ----

  // A code of 11 (-1) gives ~x and a carry of one. The first operand's
  // carry enters the term and the second's the window sum.
  function automatic logic signed [11:0] operand(logic signed [11:0] x, logic [1:0] select,
                                                 logic invert);
    return select[0] ? (((select == 2'b11) != invert) ? ~x : x) : 12'sd0;
  endfunction

  function automatic logic operand_carry(logic [1:0] select, logic invert);
    return select[0] && ((select == 2'b11) != invert);
  endfunction

  // Lag n, real part 2n and imaginary part 2n + 1
  logic signed [12:0] term [6];
  logic [5:0]         term_carry;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 3; n++) begin
      term[2*n]       <= 13'(operand(sample_i, code[n][3:2], 1'b0))
                         + 13'(operand(sample_q, code[n][1:0], 1'b0))
                         + 13'(operand_carry(code[n][3:2], 1'b0));
      term[2*n+1]     <= 13'(operand(sample_q, code[n][3:2], 1'b0))
                         + 13'(operand(sample_i, code[n][1:0], 1'b1))
                         + 13'(operand_carry(code[n][3:2], 1'b0));
      term_carry[2*n]   <= operand_carry(code[n][1:0], 1'b0);
      term_carry[2*n+1] <= operand_carry(code[n][1:0], 1'b1);
    end
  end

  // ---- Step flags ----

  // Constant comparisons bit by bit, off the carry chains
  function automatic logic at_least(logic [7:0] value, logic [7:0] bound);
    logic reached;
    reached = 1'b1;
    for (int i = 0; i < 8; i++) reached = bound[i] ? (value[i] && reached) : (value[i] || reached);
    return reached;
  endfunction

  logic       early_due, half1_due, half2_due, late_due, energy_due;
  logic       clear;
  logic [1:0] valid_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_due  <= 1'b0;
      half1_due  <= 1'b0;
      half2_due  <= 1'b0;
      late_due   <= 1'b0;
      energy_due <= 1'b0;
      clear      <= 1'b0;
      valid_seen <= '0;
    end else if (step) begin
      early_due  <= !position[7];
      half1_due  <= !at_least(position, 8'd65);
      half2_due  <= at_least(position, 8'd65) && !at_least(position, 8'd129);
      late_due   <= !at_least(position, 8'(LAST + 1));
      energy_due <= at_least(position, 8'(ENERGY_FIRST)) && !at_least(position, 8'(ENERGY_LAST + 1));
      clear      <= position == 8'd0;
      valid_seen <= valid;
    end
  end

  // ---- Window sums ----

  // One adder per pair reads the front register and writes the back one,
  // while the back one moves to the front. Between the two moves of a step
  // the branches are swapped. Each sum stops at its last position, so only
  // the late sums move at the window's last step and settle three cycles
  // after it.
  localparam int SUMS = 8;
  localparam int TERM_OF [SUMS] = '{0, 1, 2, 3, 2, 3, 4, 5};

  // At position 0 the front register is cleared before each branch
  // reaches the adder. The second half begins at position 65, so both of
  // its registers are cleared at once. Every sum has its own copy of the
  // enables to keep their fan-out short.
  logic signed [20:0] front [SUMS], back [SUMS];
  logic [SUMS-1:0]    moving, restart, cleared;
  logic [SUMS-1:0]    due;

  assign due = {{2{late_due}}, {2{half2_due}}, {2{half1_due}}, {2{early_due}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      moving  <= '0;
      restart <= '0;
      cleared <= '0;
    end else begin
      moving  <= {SUMS{second || third}} & due;
      restart <= {SUMS{(step && position == 8'd0) || (second && clear)}} & 8'b1100_1111;
      cleared <= {SUMS{step && position == 8'd0}} & 8'b0011_0000;
    end
  end

  for (genvar k = 0; k < SUMS; k++) begin : sums
    always_ff @(posedge clk) begin
      if (rst || cleared[k]) begin
        front[k] <= '0;
        back[k]  <= '0;
      end else begin
        if (moving[k]) begin
          front[k] <= back[k];
          back[k]  <= front[k] + 21'(term[TERM_OF[k]]) + 21'(term_carry[TERM_OF[k]]);
        end
        if (restart[k]) front[k] <= '0;
      end
    end
  end

  assign early_re = '{front[0], back[0]};
  assign early_im = '{front[1], back[1]};
  assign half1_re = '{front[2], back[2]};
  assign half1_im = '{front[3], back[3]};
  assign half2_re = '{front[4], back[4]};
  assign half2_im = '{front[5], back[5]};
  assign late_re  = '{front[6], back[6]};
  assign late_im  = '{front[7], back[7]};

  // ---- Window valid ----

  always_ff @(posedge clk) begin
    for (int x = 0; x < 2; x++) begin
      if (rst)
        window_valid[x] <= 1'b0;
      else if (late_due && (x == 0 ? second : third))
        window_valid[x] <= (clear || window_valid[x]) && valid_seen[x];
    end
  end

  // ---- Energy ----

  // The energy moves in the same cycles as the window sums.
  logic [23:0] square_i, square_q, square_sum;
  logic        energy_moving;

  always_ff @(posedge clk) begin
    square_i <= 24'(24'(sample_i) * 24'(sample_i));
    square_q <= 24'(24'(sample_q) * 24'(sample_q));
  end

  assign square_sum = square_i + square_q;

  always_ff @(posedge clk) begin
    if (rst)
      energy_moving <= 1'b0;
    else if (second)
      energy_moving <= energy_due;
  end

  // The clear in the second cycle of position 0 overrides the last move of
  // the step before.
  logic [31:0] energy_front, energy_back;

  always_ff @(posedge clk) begin
    if (rst || (second && clear)) begin
      energy_front <= '0;
      energy_back  <= '0;
    end else if ((third || fourth) && energy_moving) begin
      energy_front <= energy_back;
      energy_back  <= energy_front + 32'(square_sum);
    end
  end

  assign energy = '{energy_front, energy_back};

endmodule
