// ============================================================================
// tx_framer.sv
// Outbound link frame assembly and CRC
// ============================================================================

module tx_framer
  import hbs_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [31:0]         fifo_data  [CARRIERS],
  input  logic [CARRIERS-1:0] fifo_empty,
  output logic [CARRIERS-1:0] fifo_pop,

  output logic [31:0]         word
);

  // Samples for frame n+1 are gathered during the last 20 words of frame n,
  // so the status word can describe them before the payload is sent. A
  // gathered sample m is written at word 45+m or later, after sample m of
  // the frame on the wire has been read for the last time at word 5+3m.
  localparam int GATHER_FIRST = int'(WORD_CRC) - int'(SLOTS) + 1;

  // ---- Word position ----

  // The position decodes are registered a cycle ahead to meet 200 MHz.
  // frame_start, frame_end and at_header are set while position is 0,
  // WORD_CRC and WORD_HEADER, and before_gather one word before the gather.
  logic [6:0]  position;
  logic [6:0]  word_position;
  logic        frame_start;
  logic        frame_end;
  logic        at_header;
  logic        before_gather;
  logic [11:0] frame_count;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      position      <= '0;
      word_position <= '0;
      frame_start   <= 1'b1;
      frame_end     <= 1'b0;
      at_header     <= 1'b0;
      before_gather <= 1'b0;
      frame_count   <= '0;
    end else begin
      position      <= frame_end ? '0 : position + 1'b1;
      word_position <= position;
      frame_start   <= frame_end;
      frame_end     <= position == 7'(WORD_CRC) - 1'b1;
      at_header     <= position == WORD_HEADER - 1'b1;
      before_gather <= position == 7'(GATHER_FIRST - 2);
      if (frame_end) frame_count <= frame_count + 1'b1;
    end

  // ---- Gather ----

  logic [4:0]  gather_count [CARRIERS];
  logic [7:0]  gather_state [CARRIERS];
  logic [1:0]  gather_marks [CARRIERS];
  logic        gathering;

  always_ff @(posedge clk or posedge rst)
    if (rst)                gathering <= 1'b0;
    else if (before_gather) gathering <= 1'b1;
    else if (frame_end)     gathering <= 1'b0;

  always_comb
    for (int c = 0; c < CARRIERS; c++) fifo_pop[c] = gathering && !fifo_empty[c];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int c = 0; c < CARRIERS; c++) begin
        gather_count[c] <= '0;
        gather_state[c] <= '0;
        gather_marks[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++)
        if (frame_start) begin
          gather_count[c] <= '0;
          gather_marks[c] <= '0;
        end else if (fifo_pop[c]) begin
          gather_count[c] <= gather_count[c] + 1'b1;
          gather_state[c] <= fifo_data[c][31:24];
          gather_marks[c] <= gather_marks[c] | fifo_data[c][29:28];
        end
    end

  // ---- Frame contents ----

  // HIT (bit 4) and SWITCH (bit 5) are ORed over the frame. A carrier with
  // no sample in the frame sends the state byte of its last sample again,
  // with that sample's own HIT and SWITCH.
  logic [4:0] frame_samples [CARRIERS];
  logic [7:0] frame_state   [CARRIERS];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int c = 0; c < CARRIERS; c++) begin
        frame_samples[c] <= '0;
        frame_state[c]   <= '0;
      end
    end else if (frame_start) begin
      for (int c = 0; c < CARRIERS; c++) begin
        frame_samples[c] <= gather_count[c];
        frame_state[c]   <= gather_state[c] | {2'b00, gather_marks[c], 4'b0000};
      end
    end

  // ---- Payload ----

  // Three words carry sample n of all four carriers (slots 4n to 4n+3).
  // The group counter runs two words ahead of the word being assembled,
  // because each stage memory is read into a register and then into its
  // slot. It is kept in one copy beside each stage memory, and phase_ahead
  // and header_ahead lead phase and at_header by a cycle to steer it.
  logic [1:0]          phase, phase_ahead;
  logic                header_ahead;
  logic [1:0]          slot_phase;
  logic [4:0]          remaining [CARRIERS];
  logic [CARRIERS-1:0] present;
  logic [23:0]         slot [CARRIERS];
  logic [31:0]         payload;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      header_ahead <= 1'b0;
      phase_ahead  <= 2'd1;
      phase        <= '0;
    end else begin
      header_ahead <= position == WORD_HEADER - 7'd2;
      phase_ahead  <= (header_ahead || phase_ahead == 2'd2) ? 2'd0 : phase_ahead + 1'b1;
      phase        <= phase_ahead;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int c = 0; c < CARRIERS; c++) begin
        remaining[c] <= '0;
        present[c]   <= 1'b0;
      end
    end else if (at_header) begin
      for (int c = 0; c < CARRIERS; c++) begin
        remaining[c] <= frame_samples[c];
        present[c]   <= frame_samples[c] != '0;
      end
    end else if (phase == 2'd2) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (present[c]) remaining[c] <= remaining[c] - 1'b1;
        present[c] <= remaining[c] > 5'd1;
      end
    end

  // A sample is read one cycle before its slot is loaded, and it is
  // written long after its last read, so the early read sees the same word.
  for (genvar c = 0; c < CARRIERS; c++) begin : g_stage
    logic [23:0]           stage [32];
    logic [23:0]           stage_word;
    (* keep *) logic [4:0] group;

    always_ff @(posedge clk)
      if (fifo_pop[c]) stage[gather_count[c]] <= fifo_data[c][23:0];

    always_ff @(posedge clk or posedge rst)
      if (rst)                      group <= '0;
      else if (header_ahead)        group <= '0;
      else if (phase_ahead == 2'd2) group <= group + 1'b1;

    always_ff @(posedge clk) begin
      stage_word <= stage[group];
      slot[c]    <= present[c] ? stage_word : '0;
    end

`ifndef SYNTHESIS
    // ---- Early read check ----

    // A word written in the cycle of its read is missed by that read, so
    // simulation stops if the read is then loaded into a slot.
    logic overlap;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        overlap <= 1'b0;
      end else begin
        overlap <= fifo_pop[c] && gather_count[c] == group;
        if (overlap && present[c])
          $fatal(1, "tx_framer: stage %0d written in the cycle of its read", c);
      end
`endif
  end

  always_ff @(posedge clk)
    slot_phase <= phase;

  always_comb
    case (slot_phase)
      2'd0:    payload = {slot[0],        slot[1][23:16]};
      2'd1:    payload = {slot[1][15:0],  slot[2][23:8]};
      default: payload = {slot[2][7:0],   slot[3]};
    endcase

  // ---- Frame words ----

  logic [31:0] header;
  logic [31:0] status;
  logic [31:0] assembled;

  assign header = {frame_count, frame_samples[3], frame_samples[2], frame_samples[1], frame_samples[0]};
  assign status = {frame_state[3], frame_state[2], frame_state[1], frame_state[0]};

  // The kind of each word is decoded one cycle ahead from the position.
  typedef enum logic [2:0] {
    KIND_SYNC0,
    KIND_SYNC1,
    KIND_HEADER,
    KIND_STATUS,
    KIND_PAYLOAD,
    KIND_CRC
  } kind_t;

  kind_t kind;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      kind <= KIND_SYNC0;
    end else begin
      case (position)
        7'(WORD_CRC):    kind <= KIND_SYNC0;
        7'(0):           kind <= KIND_SYNC1;
        7'(1):           kind <= KIND_HEADER;
        7'(WORD_HEADER): kind <= KIND_STATUS;
        7'(WORD_LAST):   kind <= KIND_CRC;
        default:         kind <= KIND_PAYLOAD;
      endcase
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      assembled <= '0;
    end else begin
      case (kind)
        KIND_SYNC0:  assembled <= SYNC0;
        KIND_SYNC1:  assembled <= SYNC1;
        KIND_HEADER: assembled <= header;
        KIND_STATUS: assembled <= status;
        KIND_CRC:    assembled <= '0;
        default:     assembled <= payload;
      endcase
    end

  // ---- CRC ----

  // The CRC step is linear, so it is split into the register's share and
  // the word's share. The word's share is registered one cycle ahead, which
  // keeps each XOR tree to 32 inputs, and the words are delayed to match.
  logic [31:0] word_share;
  logic [31:0] delayed;
  logic [31:0] crc;
  logic        crc_start;
  logic        crc_run;
  logic        crc_emit;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_share <= '0;
      delayed    <= '0;
      crc_start  <= 1'b0;
      crc_run    <= 1'b0;
      crc_emit   <= 1'b0;
    end else begin
      word_share <= crc32_next('0, assembled);
      delayed    <= assembled;
      crc_start  <= word_position == 7'(1);
      crc_run    <= word_position >= 7'(WORD_HEADER) && word_position <= 7'(WORD_LAST);
      crc_emit   <= word_position == 7'(WORD_CRC);
    end

  always_ff @(posedge clk)
    if (crc_start)
      crc <= CRC_INIT;
    else if (crc_run)
      crc <= crc32_next(crc, '0) ^ word_share;

  // ---- Output word ----

  always_ff @(posedge clk or posedge rst)
    if (rst)           word <= '0;
    else if (crc_emit) word <= ~crc;
    else               word <= delayed;

endmodule
