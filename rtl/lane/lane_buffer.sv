// ============================================================================
// lane_buffer.sv
// Delay buffer of one branch in eight banks
// ============================================================================

module lane_buffer (
  input  logic        clk,
  input  logic [7:0]  wr_en,
  input  logic [8:0]  wr_row  [8],
  input  logic [24:0] wr_word,
  input  logic [8:0]  rd_row  [8],
  output logic [24:0] rd_word [8]
);

  // Bank b holds the words whose address is b modulo 8, so the eight taps
  // of a tick always fall in eight different banks.
  //
  // A read and a write never meet on one row of a bank, because the taps
  // trail the newest sample by about the delay. The memories are therefore
  // marked to need no collision bypass, which saves about 280 LUTs and 140
  // flip-flops a buffer. The block RAM's output for a meeting would be
  // undefined, so the simulation stops on one.
  for (genvar b = 0; b < 8; b++) begin : bank
    (* no_rw_check *) logic [24:0] memory [384];

    always_ff @(posedge clk) begin
      if (wr_en[b]) memory[wr_row[b]] <= wr_word;
      rd_word[b] <= memory[rd_row[b]];
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
      if (wr_en[b] && wr_row[b] == rd_row[b])
        $fatal(1, "lane_buffer: bank %0d row %0d written and read in one cycle", b, wr_row[b]);
`endif
  end

endmodule
