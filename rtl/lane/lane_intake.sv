// ============================================================================
// lane_intake.sv
// Registered transport of one branch's words from its front-end FIFO to the
// lane
// ============================================================================

module lane_intake #(
  parameter int WIDTH = 25
) (
  input  logic             clk,
  input  logic             rst,

  // Front-end FIFO, show-ahead
  input  logic [WIDTH-1:0] fifo_data,
  input  logic             fifo_empty,
  output logic             fifo_pop,
  input  logic             branch_down,

  // Lane side, show-ahead
  output logic [WIDTH-1:0] q_data,
  output logic             q_empty,
  input  logic             q_pop,
  output logic             q_branch_down
);

  // The front-end FIFOs sit at the left edge of the die and the lanes in
  // bands across it. Words therefore leave the FIFO on a pop that depends on
  // registers beside it alone, cross the die through two register stages and
  // wait in a queue of eight beside the writer. The pop side holds one credit
  // for each free queue entry, and a pop from the queue returns its credit
  // through two more registers, so the queue never overflows and the round
  // trip of six cycles is shorter than the queue.
  localparam int DEPTH   = 8;
  localparam int CREDITS = $clog2(DEPTH + 1);

  // ---- Pop side ----

  logic [CREDITS-1:0] credit;
  logic               s1_valid, s2_valid;
  logic [WIDTH-1:0]   s1_data, s2_data;
  (* keep *)
  logic               s1_down, s2_down;
  logic               return1, return2;

  assign fifo_pop = !fifo_empty && credit != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit   <= CREDITS'(DEPTH);
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s1_down  <= 1'b0;
      s2_down  <= 1'b0;
      return1  <= 1'b0;
      return2  <= 1'b0;
    end else begin
      credit   <= credit - CREDITS'(fifo_pop) + CREDITS'(return2);
      s1_valid <= fifo_pop;
      s2_valid <= s1_valid;
      s1_down  <= branch_down;
      s2_down  <= s1_down;
      return1  <= q_pop && !q_empty;
      return2  <= return1;
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= fifo_data;
    s2_data <= s1_data;
  end

  // ---- Queue ----

  logic [WIDTH-1:0] queue [DEPTH];
  logic [2:0]       wr_ptr, rd_ptr;
  logic [3:0]       level;

  always_ff @(posedge clk)
    if (s2_valid) queue[wr_ptr] <= s2_data;

  assign q_data        = queue[rd_ptr];
  assign q_empty       = level == 4'd0;
  assign q_branch_down = s2_down;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      level  <= '0;
    end else begin
      if (s2_valid)           wr_ptr <= wr_ptr + 3'd1;
      if (q_pop && !q_empty)  rd_ptr <= rd_ptr + 3'd1;
      level <= level + 4'(s2_valid) - 4'(q_pop && !q_empty);
    end
  end

`ifndef SYNTHESIS
  // The credits bound the queue; a word arriving at a full queue would be
  // lost.
  always_ff @(posedge clk)
    if (!rst && s2_valid && level == 4'(DEPTH) && !(q_pop && !q_empty))
      $fatal(1, "lane_intake: word arrived at a full queue");
`endif

endmodule
