// ============================================================================
// capture_ram.sv
// Capture memory, 2,048 x 16, written in dp_clk
// ============================================================================

module capture_ram (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [10:0] wr_addr,
  input  logic [15:0] wr_data,

  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [10:0] rd_addr,
  output logic [15:0] rd_data
);

  logic [15:0] memory [2048];

  always_ff @(posedge wr_clk)
    if (wr_en) memory[wr_addr] <= wr_data;

  // A memory that is not read gives 0, through the output register's reset,
  // so that the read data of all memories can be joined by an OR.
  always_ff @(posedge rd_clk)
    if (!rd_en) rd_data <= '0;
    else        rd_data <= memory[rd_addr];

endmodule
