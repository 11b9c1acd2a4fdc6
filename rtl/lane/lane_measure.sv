// ============================================================================
// lane_measure.sv
// Timing, phase, step and quality from one pilot window
// ============================================================================

module lane_measure #(
  parameter string GAIN_FILE = "rtl/lane/quality_gain.hex"
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [20:0] early_re  [2],
  input  logic signed [20:0] early_im  [2],
  input  logic signed [20:0] half1_re  [2],
  input  logic signed [20:0] half1_im  [2],
  input  logic signed [20:0] half2_re  [2],
  input  logic signed [20:0] half2_im  [2],
  input  logic signed [20:0] late_re   [2],
  input  logic signed [20:0] late_im   [2],
  input  logic [31:0]        energy    [2],
  output logic               done,
  output logic signed [15:0] timing    [2],
  output logic [31:0]        phase     [2],
  output logic [31:0]        step      [2],
  output logic [7:0]         quality   [2]
);

  localparam int          GAIN_BITS     = 15;
  localparam int          GAIN_WORDS    = 800;
  localparam int          SIGNAL_SHIFT  = 24;
  localparam int          QUALITY_MUL   = 771;
  localparam int          QUALITY_SHIFT = 12;
  localparam int          QUALITY_LIMIT = 80;

  localparam logic [5:0] LOG_TABLE [64] = '{
    6'd0,  6'd1,  6'd3,  6'd4,  6'd6,  6'd7,  6'd8,  6'd10, 6'd11, 6'd12, 6'd13, 6'd15, 6'd16,
    6'd17, 6'd18, 6'd19, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd29, 6'd30,
    6'd31, 6'd32, 6'd34, 6'd35, 6'd35, 6'd36, 6'd37, 6'd38, 6'd39, 6'd40, 6'd41, 6'd42, 6'd43,
    6'd44, 6'd45, 6'd46, 6'd47, 6'd47, 6'd48, 6'd49, 6'd50, 6'd51, 6'd52, 6'd52, 6'd53, 6'd54,
    6'd55, 6'd56, 6'd56, 6'd57, 6'd58, 6'd59, 6'd60, 6'd60, 6'd61, 6'd62, 6'd63, 6'd63};

  // Vectors in order
  localparam logic [2:0] EARLY  = 3'd0;
  localparam logic [2:0] LATE   = 3'd1;
  localparam logic [2:0] HALF1  = 3'd2;
  localparam logic [2:0] HALF2  = 3'd3;
  localparam logic [2:0] PROMPT = 3'd4;

  // ========================================================================
  // ---- Vector sequence ----
  // ========================================================================

  logic               busy, launch;
  logic               branch, final_vector;
  logic [2:0]         item;
  logic               result_branch;
  logic [2:0]         result_item;
  logic               cordic_start, cordic_next, cordic_done;
  logic [22:0]        cordic_magnitude;
  logic [31:0]        cordic_angle;
  logic signed [20:0] operand_x, operand_y;
  logic               measure_end;

  assign cordic_start = launch || (cordic_done && !final_vector);

  lane_cordic u_cordic (
    .clk, .rst,
    .start       (cordic_start),
    .keep        (item == HALF2),
    .invert      (item == HALF1),
    .x_in        (operand_x),
    .y_in        (operand_y),
    .nearly_done (cordic_next),
    .done        (cordic_done),
    .magnitude   (cordic_magnitude),
    .angle       (cordic_angle));

  // ---- Operand selection ----

  // Each window sum is copied every cycle into a register that is cleared
  // unless the sum belongs to the current vector. The selection is then an
  // OR of four registers on each side of the operand adder, and the prompt
  // takes one half from each side.
  logic               pick_early [2], pick_late [2], pick_half1 [2], pick_half2 [2];
  logic signed [20:0] early_x [2], early_y [2], late_x [2], late_y [2];
  logic signed [20:0] half1_x [2], half1_y [2], half2_x [2], half2_y [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pick_early[b] = branch == 1'(b) && item == EARLY;
      pick_late[b]  = branch == 1'(b) && item == LATE;
      pick_half1[b] = branch == 1'(b) && (item == HALF1 || item == PROMPT);
      pick_half2[b] = branch == 1'(b) && (item == HALF2 || item == PROMPT);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      early_x[b] <= pick_early[b] ? early_re[b] : '0;
      early_y[b] <= pick_early[b] ? early_im[b] : '0;
      late_x[b]  <= pick_late[b]  ? late_re[b]  : '0;
      late_y[b]  <= pick_late[b]  ? late_im[b]  : '0;
      half1_x[b] <= pick_half1[b] ? half1_re[b] : '0;
      half1_y[b] <= pick_half1[b] ? half1_im[b] : '0;
      half2_x[b] <= pick_half2[b] ? half2_re[b] : '0;
      half2_y[b] <= pick_half2[b] ? half2_im[b] : '0;
    end
  end

  // The CORDIC ORs its operands into x and y, so they are held for its
  // load cycle only and cleared after it.
  always_ff @(posedge clk) begin
    if (cordic_start) begin
      operand_x <= (early_x[0] | early_x[1] | half2_x[0] | half2_x[1])
                 + (late_x[0]  | late_x[1]  | half1_x[0] | half1_x[1]);
      operand_y <= (early_y[0] | early_y[1] | half2_y[0] | half2_y[1])
                 + (late_y[0]  | late_y[1]  | half1_y[0] | half1_y[1]);
    end else begin
      operand_x <= '0;
      operand_y <= '0;
    end
  end

  // ---- Sequence ----

  // The CORDIC starts one cycle after start, when the copies hold the
  // first sums. Later vectors are selected two cycles before the CORDIC
  // finishes, so that their copies and operands are ready as it restarts.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy          <= 1'b0;
      launch        <= 1'b0;
      branch        <= 1'b0;
      item          <= EARLY;
      final_vector  <= 1'b0;
      result_branch <= 1'b0;
      result_item   <= EARLY;
    end else begin
      launch <= start && !busy;
      if (start && !busy) begin
        busy         <= 1'b1;
        final_vector <= 1'b0;
      end
      if (cordic_next) begin
        result_branch <= branch;
        result_item   <= item;
        if (item == PROMPT) begin
          item         <= EARLY;
          branch       <= !branch;
          final_vector <= branch;
        end else begin
          item <= item + 3'd1;
        end
      end
      if (measure_end) busy <= 1'b0;
    end
  end

  // ---- Results of the CORDIC ----

  logic [22:0] magnitudes [3];
  logic [31:0] energy_copy [2];
  logic        divide_start, quality_start, quality_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_start  <= 1'b0;
      quality_start <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        phase[b] <= '0;
        step[b]  <= '0;
      end
    end else begin
      divide_start  <= cordic_done && result_item == LATE;
      quality_start <= cordic_done && result_item == PROMPT;
      if (cordic_done) begin
        case (result_item)
          HALF2:  step[result_branch]  <= cordic_angle;
          PROMPT: phase[result_branch] <= cordic_angle;
          default: ;
        endcase
      end
    end
  end

  // The energy is copied with the prompt's magnitude, cleared for the
  // other branch, so that the quality loads it through an OR.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      energy_copy[b] <= (cordic_done && result_item == PROMPT && result_branch == 1'(b)) ? energy[b] : '0;
  end

  // The magnitudes queue up as early, late and prompt, with the newest
  // first. The quality moves the queue on as it takes each one, and the
  // next branch's early magnitude enters only the first place, which keeps
  // the queue free of multiplexers. This holds because the quality takes
  // the late magnitude within 12 cycles of the prompt, and the next late
  // one arrives 36 cycles after it.
  always_ff @(posedge clk) begin
    if (cordic_done && (result_item == EARLY || result_item == LATE || result_item == PROMPT))
      magnitudes[0] <= cordic_magnitude;
    if ((cordic_done && (result_item == LATE || result_item == PROMPT)) || quality_take)
      magnitudes[1] <= magnitudes[0];
    if ((cordic_done && result_item == PROMPT) || quality_take)
      magnitudes[2] <= magnitudes[1];
  end

  // ========================================================================
  // ---- Timing discriminator ----
  // ========================================================================

  // Non-restoring division of |late - early| by late + early. The partial
  // remainder is kept negated for late > early and one's-complemented for
  // late <= early, so that both take the same step and a quotient bit is
  // the sign of the remainder (or its being zero in the first case). A zero
  // early or late magnitude gives all ones, the saturated 32767, unaided.
  logic signed [23:0] offset;
  logic               divide_branch, divide_negative;
  logic [4:0]         divide_count;
  logic signed [25:0] remainder;
  logic [23:0]        divisor;
  logic [14:0]        quotient;
  logic               quotient_bit;

  assign offset       = signed'(24'(magnitudes[0]) + ~24'(magnitudes[1]));
  assign quotient_bit = remainder[25] || (!divide_negative && remainder == '0);

  always_ff @(posedge clk) begin
    if (divide_start) begin
      divide_negative <= offset[23];
      remainder       <= 26'(signed'(offset ^ {24{!offset[23]}}));
      divisor         <= 24'(magnitudes[0]) + 24'(magnitudes[1]);
      divide_branch   <= result_branch;
    end else begin
      remainder <= {remainder[24:0], divide_negative}
                 + (26'(divisor) ^ {26{!quotient_bit}}) + 26'(!quotient_bit);
    end
    quotient <= {quotient[13:0], quotient_bit};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_count <= '0;
      for (int b = 0; b < 2; b++) timing[b] <= '0;
    end else begin
      if (divide_start)
        divide_count <= 5'd1;
      else if (divide_count != 5'd0)
        divide_count <= divide_count + 5'd1;
      if (divide_count == 5'd17) begin
        divide_count <= '0;
        if (divisor == '0) timing[divide_branch] <= '0;
        else               timing[divide_branch] <= signed'(({1'b0, quotient} ^ {16{divide_negative}})
                                                            + 16'(divide_negative));
      end
    end
  end

  // ========================================================================
  // ---- Quality ----
  // ========================================================================

  typedef enum logic [3:0] {Q_IDLE, Q_SHIFT, Q_ADD, Q_GAIN, Q_REST, Q_NORMAL, Q_LOG,
                            Q_DIFFERENCE, Q_SCALE, Q_WRITE} quality_state_t;

  quality_state_t     quality_state;
  logic               quality_branch;
  logic [1:0]         operand;
  logic [1:0]         additions;
  logic [2:0]         shift, shift_count;
  logic [3:0]         gain_index;
  logic [14:0]        signal_gain;
  logic [15:0]        gain_pattern;
  logic [22:0]        scaled;
  logic [33:0]        square;
  logic [36:0]        weighted, gated, accumulated;
  logic [31:0]        total;
  logic [32:0]        signal_value, noise_value;
  logic signed [6:0]  exponent_difference;
  logic [5:0]         log_signal, log_value;
  logic signed [12:0] difference;
  logic signed [22:0] product;

  // magnitudes above 17 bits set the shift of all three
  logic [5:0] high_bits;
  logic [2:0] top_shift;

  assign high_bits = magnitudes[0][22:17] | magnitudes[1][22:17] | magnitudes[2][22:17];

  always_comb begin
    top_shift = '0;
    for (int b = 0; b < 6; b++) if (high_bits[b]) top_shift = 3'(b + 1);
  end

  // ---- Gain of the step and timing ----

  // The gain is interpolated between the four nodes around this branch's
  // step and timing, both written before its second half left the CORDIC,
  // and is ready about 14 cycles later, well ahead of Q_GAIN. Rows hold a
  // step node each, 2^-6 turn apart, and columns a timing node, 1/8 apart.
  logic [14:0]        gain_rom [GAIN_WORDS];
  logic [9:0]         gain_address;
  logic [14:0]        gain_read, gain_word;
  logic [14:0]        corner_near, corner_far;
  logic [14:0]        gain_near, gain_far;
  logic [3:0]         interp_step;
  logic               interp_go, interp_branch, gain_ready;
  logic signed [11:0] step_position;
  logic signed [9:0]  timing_position;
  logic [10:0]        step_node;
  logic [4:0]         gain_row, gain_column;
  logic [5:0]         step_fraction, timing_fraction;
  logic signed [15:0] mul_a;
  logic signed [6:0]  mul_b;
  logic signed [22:0] mul_product;
  logic signed [16:0] mul_shifted;

  initial $readmemh(GAIN_FILE, gain_rom);

  assign step_position   = 12'((step[interp_branch] - 32'h0080_0000) >> 20);
  assign timing_position = 10'(timing[interp_branch] >>> 6);
  assign step_node       = (step_position < -12'sd768) ? 11'd0
                         : (step_position > 12'sd767)  ? 11'd1535
                         : 11'(step_position + 12'sd768);
  assign gain_pattern    = 16'(signal_gain);
  assign mul_shifted     = 17'(mul_product >>> 6);

  always_ff @(posedge clk) begin
    gain_read   <= gain_rom[gain_address];
    gain_word   <= gain_read;
    mul_product <= mul_a * mul_b;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      interp_go   <= 1'b0;
      interp_step <= '0;
      gain_ready  <= 1'b0;
    end else begin
      interp_go <= cordic_done && result_item == HALF2;
      if (cordic_done && result_item == HALF2) begin
        interp_branch <= result_branch;
        gain_ready    <= 1'b0;
      end
      if (interp_go) interp_step <= 4'd1;
      else if (interp_step != '0) interp_step <= (interp_step == 4'd12) ? 4'd0 : interp_step + 4'd1;
      if (interp_step == 4'd12) gain_ready <= 1'b1;
    end
  end

  // ---- Interpolation steps ----

  // Corners are read near-near, near-far, far-near and far-far (step
  // first), and a word appears three steps after its address.
  always_ff @(posedge clk) begin
    if (interp_go) begin
      gain_row        <= 5'(step_node[10:6]);
      gain_column     <= 5'(4'(timing_position[9:6] ^ 4'b1000));
      step_fraction   <= step_node[5:0];
      timing_fraction <= timing_position[5:0];
    end
    case (interp_step)
      4'd1: gain_address <= {gain_row, gain_column};
      4'd2: gain_address <= {gain_row, gain_column + 5'd1};
      4'd3: gain_address <= {gain_row + 5'd1, gain_column};
      4'd4: begin
        gain_address <= {gain_row + 5'd1, gain_column + 5'd1};
        corner_near  <= gain_word;
      end
      4'd5: begin
        mul_a <= signed'(16'(gain_word)) - signed'(16'(corner_near));
        mul_b <= signed'({1'b0, timing_fraction});
      end
      4'd6: corner_far <= gain_word;
      4'd7: begin
        gain_near <= 15'(17'(corner_near) + mul_shifted);
        mul_a     <= signed'(16'(gain_word)) - signed'(16'(corner_far));
      end
      4'd9: gain_far <= 15'(17'(corner_far) + mul_shifted);
      4'd10: begin
        mul_a <= signed'(16'(gain_far)) - signed'(16'(gain_near));
        mul_b <= signed'({1'b0, step_fraction});
      end
      4'd12: signal_gain <= 15'(17'(gain_near) + mul_shifted);
      default: ;
    endcase
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && quality_state == Q_GAIN && gain_index == 4'd0 && !gain_ready)
      $fatal(1, "lane_measure: gain not ready for the quality");
  end
`endif

  // signal and noise energies before the logarithm
  logic [27:0]        signal_energy;
  logic signed [33:0] rest;

  // A rest of 0 or 1 gives a noise of 1. The zero case is found by an
  // equality of the operands beside the subtractor rather than by a test
  // of its result, which would follow the carry chain.
  logic rest_zero;

  assign signal_energy = accumulated[36:SIGNAL_SHIFT - GAIN_BITS];
  assign rest          = signed'(34'(total) - 34'(signal_energy));
  assign rest_zero     = total == 32'(signal_energy);

  assign measure_end  = quality_state == Q_WRITE && quality_branch;
  assign quality_take = (quality_state == Q_IDLE && quality_start)
                     || (quality_state == Q_ADD && additions == 2'd1 && operand == 2'd0);

  assign log_value = LOG_TABLE[(quality_state == Q_LOG) ? signal_value[31:26] : noise_value[31:26]];

  always_ff @(posedge clk) begin
    square  <= scaled[16:0] * scaled[16:0];
    product <= difference * signed'(11'(QUALITY_MUL));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quality_state <= Q_IDLE;
      done          <= 1'b0;
      for (int b = 0; b < 2; b++) quality[b] <= '0;
    end else begin
      done <= 1'b0;
      case (quality_state)
        Q_IDLE: if (quality_start) begin
          quality_branch <= result_branch;
          scaled         <= magnitudes[2];
          shift          <= top_shift;
          shift_count    <= top_shift;
          total          <= energy_copy[0] | energy_copy[1];
          weighted       <= '0;
          operand        <= 2'd0;
          quality_state  <= Q_SHIFT;
        end

        // the energy moves by twice the magnitude shift
        Q_SHIFT: begin
          if (shift_count != 3'd0) begin
            scaled      <= scaled >> 1;
            shift_count <= shift_count - 3'd1;
            if (operand == 2'd0) total <= total >> 2;
          end else begin
            additions     <= (operand == 2'd2) ? 2'd1 : 2'd3;
            quality_state <= Q_ADD;
          end
        end

        // early and late squares are added three times, the prompt once
        Q_ADD: begin
          weighted  <= weighted + 37'(square);
          additions <= additions - 2'd1;
          if (additions == 2'd1) begin
            if (operand == 2'd2) begin
              gain_index    <= '0;
              quality_state <= Q_GAIN;
            end else begin
              scaled        <= magnitudes[2];
              shift_count   <= shift;
              operand       <= operand + 2'd1;
              quality_state <= Q_SHIFT;
            end
          end
        end

        // product with the gain, one gain bit per cycle from the bottom.
        // Halving every partial sum gives the floor that a single shift at
        // the end would give, in a register 14 bits narrower.
        Q_GAIN: begin
          gated       <= gain_pattern[gain_index] ? weighted : '0;
          accumulated <= (gain_index == 4'd0) ? '0 : 37'((38'(accumulated) + 38'(gated)) >> 1);
          gain_index  <= gain_index + 4'd1;
          if (gain_index == 4'(GAIN_BITS)) quality_state <= Q_REST;
        end

        Q_REST: begin
          signal_value        <= (signal_energy != '0) ? 33'(signal_energy) : 33'd1;
          noise_value         <= (rest[33] || rest_zero) ? 33'd1 : 33'(rest);
          exponent_difference <= '0;
          quality_state       <= Q_NORMAL;
        end

        // both values normalized until bit 32 is set
        Q_NORMAL: begin
          if (!signal_value[32] || !noise_value[32]) begin
            if (!signal_value[32]) signal_value <= signal_value << 1;
            if (!noise_value[32])  noise_value  <= noise_value << 1;
            exponent_difference <= exponent_difference
                                 + 7'(!noise_value[32]) - 7'(!signal_value[32]);
          end else begin
            quality_state <= Q_LOG;
          end
        end

        Q_LOG: begin
          log_signal    <= log_value;
          quality_state <= Q_DIFFERENCE;
        end

        Q_DIFFERENCE: begin
          difference    <= signed'({exponent_difference, log_signal}) - 13'(log_value);
          quality_state <= Q_SCALE;
        end

        Q_SCALE: quality_state <= Q_WRITE;

        Q_WRITE: begin
          if (product < 0)
            quality[quality_branch] <= 8'd0;
          else if (product[22:QUALITY_SHIFT] > 11'(QUALITY_LIMIT))
            quality[quality_branch] <= 8'(QUALITY_LIMIT);
          else
            quality[quality_branch] <= 8'(product[22:QUALITY_SHIFT]);
          done          <= quality_branch;
          quality_state <= Q_IDLE;
        end

        default: quality_state <= Q_IDLE;
      endcase
    end
  end

endmodule
