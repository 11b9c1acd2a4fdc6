// ============================================================================
// host_dma.sv
// Read-ahead FIFO and capture reads on host_clk
// ============================================================================

module host_dma
  import hbs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        frozen,
  input  logic [10:0] start        [CARRIERS],

  output logic        seen_frozen,
  output logic        ready,
  output logic [14:0] head,
  output logic [15:0] head_word,
  input  logic        pop,
  input  logic        restart,
  input  logic [14:0] restart_addr,
  input  logic        busy,

  input  logic        direct_request,
  input  logic [2:0]  direct_stream,
  input  logic [11:0] direct_word,
  output logic        direct_valid,

  output logic        ram_read,
  output logic [3:0]  ram_sel,
  output logic [10:0] ram_addr,
  input  logic [15:0] ram_data
);

  localparam int DEPTH = 32;
  localparam int LAG   = 4;              // read issue to ram_data

  // ---- Capture state ----

  // The start addresses are held in dp_clk from the freeze until the next
  // arm or dp_rst, so they are copied unsynchronized at the edge at which
  // FROZEN is first seen. Every read address is formed from the copy,
  // because a dp_rst clears the start addresses two edges before the bus
  // side sees FROZEN fall.
  logic [10:0] frozen_start [CARRIERS];

  sync_bit u_sync_frozen (.clk(clk), .rst(1'b0), .d(frozen), .q(seen_frozen));

  always_ff @(posedge clk)
    if (!seen_frozen) frozen_start <= start;

  // ---- FIFO ----

  logic [15:0] fifo [DEPTH];
  logic [4:0]  write_ptr, read_ptr;
  logic [5:0]  count, reserved;
  logic [14:0] fetch;
  logic [LAG-1:0] fill_tag, direct_tag;
  logic        flush, issue, push;

  assign flush     = restart || (!seen_frozen && !busy);
  assign issue     = seen_frozen && !flush && !direct_request && reserved != 6'(DEPTH);
  assign push      = fill_tag[LAG-1];
  assign ready     = count >= 6'd16;
  assign head_word = fifo[read_ptr];

  always_ff @(posedge clk)
    if (push && !flush) fifo[write_ptr] <= ram_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      count      <= '0;
      reserved   <= '0;
      head       <= '0;
      fetch      <= '0;
      fill_tag   <= '0;
      direct_tag <= '0;
    end else begin
      direct_tag <= {direct_tag[LAG-2:0], direct_request};

      if (flush) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
        reserved  <= '0;
        head      <= restart ? restart_addr : 15'd0;
        fetch     <= restart ? restart_addr : 15'd0;
        fill_tag  <= '0;
      end else begin
        fill_tag <= {fill_tag[LAG-2:0], issue};
        if (issue) fetch     <= fetch + 15'd1;
        if (push)  write_ptr <= write_ptr + 5'd1;
        if (pop) begin
          read_ptr <= read_ptr + 5'd1;
          head     <= head + 15'd1;
        end
        count    <= count + 6'(push) - 6'(pop);
        reserved <= reserved + 6'(issue) - 6'(pop);
      end
    end
  end

  assign direct_valid = direct_tag[LAG-1];

  // ---- Capture read port ----

  // A direct read takes the port ahead of the fill, which resumes from the
  // same word in the next cycle.
  logic [2:0]  stream;
  logic [10:0] sample;
  logic        half;

  always_comb begin
    if (direct_request) begin
      stream = direct_stream;
      sample = direct_word[11:1];
      half   = direct_word[0];
    end else begin
      stream = fetch[14:12];
      sample = fetch[11:1];
      half   = fetch[0];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ram_read <= 1'b0;
      ram_sel  <= '0;
      ram_addr <= '0;
    end else begin
      ram_read <= issue || direct_request;
      ram_sel  <= {stream, half};
      ram_addr <= frozen_start[stream[2:1]] + sample;
    end
  end

endmodule
