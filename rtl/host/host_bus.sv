// ============================================================================
// host_bus.sv
// Host bus interface and bus-side registers
// ============================================================================

module host_bus (
  input  logic        host_clk,
  input  logic        rst,

  input  logic        cs_q,
  input  logic        adv_q,
  input  logic        oe_q,
  input  logic        we_q,
  input  logic [15:0] ad_q,
  output logic        wait_out,
  output logic        drive,
  output logic [15:0] dout,

  output logic        req,
  output logic        req_write,
  output logic [14:0] req_addr,
  output logic [15:0] req_wdata,
  input  logic        ack_ok,
  input  logic        ack_nak,
  input  logic [15:0] ack_rdata,
  input  logic        dp_busy,
  input  logic        tx_rst,

  output logic [3:0]  reset_bits,

  input  logic        seen_frozen,
  input  logic        ready,
  input  logic [14:0] head,
  input  logic [15:0] head_word,
  output logic        pop,
  output logic        restart,
  output logic [14:0] restart_addr,
  output logic        busy,
  output logic        direct_request,
  output logic [2:0]  direct_stream,
  output logic [11:0] direct_word,
  input  logic        direct_valid,
  input  logic [15:0] direct_data
);

  localparam logic [15:0] ADDR_RESET        = 16'h0004;
  localparam logic [15:0] ADDR_BUS_STATUS   = 16'h0005;
  localparam logic [15:0] ADDR_CAPTURE_PAGE = 16'h0006;

  // ---- Input pipeline ----

  // The pads register every input on the rising edge. One more stage here
  // lets the first access after a bus-side reset be served, because that
  // reset is released by the first two edges of the access.
  logic        cs_d, adv_d, oe_d, we_d;
  logic [15:0] ad_d;

  always_ff @(posedge host_clk) begin
    cs_d  <= cs_q;
    adv_d <= adv_q;
    oe_d  <= oe_q;
    we_d  <= we_q;
    ad_d  <= ad_q;
  end

  // ---- Synchronizers ----

  logic ok_s, nak_s, busy_s, tx_s;

  sync_bit u_sync_ok   (.clk(host_clk), .rst(1'b0), .d(ack_ok),  .q(ok_s));
  sync_bit u_sync_nak  (.clk(host_clk), .rst(1'b0), .d(ack_nak), .q(nak_s));
  sync_bit u_sync_busy (.clk(host_clk), .rst(1'b0), .d(dp_busy), .q(busy_s));
  sync_bit u_sync_tx   (.clk(host_clk), .rst(1'b0), .d(tx_rst),  .q(tx_s));

  // ---- Access sequencer ----

  typedef enum logic [2:0] {
    IDLE,
    COMMAND,
    ISSUE,
    WAIT_ACK,
    HOLD,
    FILL,
    BURST,
    DIRECT
  } state_t;

  state_t      state;
  logic [15:0] addr;
  logic        write;
  logic        orphan;
  logic        aged;
  logic [2:0]  settle;
  logic        error_flag;
  logic [2:0]  page;
  logic [4:0]  beat;
  logic        refused;

  logic        address_phase;
  logic [15:0] next_addr;

  assign address_phase = !cs_d && !adv_d;
  assign next_addr     = {addr[15], addr[14:0] + 15'd1};

  // ---- DMA window ----

  // A window access is decided at E1 from the pads' own registers, one
  // stage ahead of the register path, because its first beat must be
  // registered at E1. Its direction is known only from E2, so a write to the
  // window ends as a single ignored beat after AD has been driven for one
  // cycle.
  logic window_phase, served_now, window_write;

  assign window_phase = state == IDLE && !cs_q && !adv_q && ad_q[15];
  assign served_now   = seen_frozen && ready && (window_phase ? ad_q[14:0] == head
                                                              : state == FILL && we_q);
  assign window_write = state == BURST && beat == 5'd0 && !we_q;

  assign restart      = window_phase && seen_frozen && ad_q[14:0] != head;
  assign restart_addr = ad_q[14:0];
  assign busy         = state == BURST;
  assign pop          = served_now || (state == BURST && !refused && beat < 5'd15 && !window_write);

  always_ff @(posedge host_clk or posedge rst) begin
    if (rst) begin
      state      <= IDLE;
      page       <= '0;
      beat       <= '0;
      refused    <= 1'b0;
      req        <= 1'b0;
      orphan     <= 1'b0;
      aged       <= 1'b0;
      settle     <= '0;
      error_flag <= 1'b0;
      reset_bits <= '0;
      wait_out   <= 1'b1;
      drive      <= 1'b0;
      direct_request <= 1'b0;
    end else begin
      direct_request <= 1'b0;

      // Beat strobe
      // A served beat drops WAIT for one edge and drives AD for two. The
      // next beat or the end of the access is decided six edges after it.
      if (state == HOLD) begin
        wait_out <= 1'b1;
        if (settle != 3'd0) drive <= 1'b0;
        settle <= settle + 3'd1;
      end

      unique case (state)
        IDLE: begin
          if (window_phase) begin
            if (served_now || !seen_frozen) burst(!served_now);
            else                            state <= FILL;
          end else if (address_phase) begin
            addr  <= ad_d;
            state <= COMMAND;
          end else if (!cs_d && (!oe_d || !we_d)) begin
            // access already running when the interface left reset
            serve(16'h0000, !oe_d);
          end
        end

        COMMAND: begin
          if (cs_d) begin
            state <= IDLE;
          end else if (!we_d || !oe_d) begin
            write <= !we_d;
            dispatch(addr, !we_d, ad_d);
          end
        end

        ISSUE: begin
          if (orphan && (ok_s || nak_s)) begin
            orphan <= 1'b0;
            req    <= 1'b0;
          end else if (busy_s) begin
            refuse();
          end else if (!orphan && !ok_s && !nak_s) begin
            req   <= 1'b1;
            aged  <= 1'b0;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (ok_s) begin
            req <= 1'b0;
            serve(write ? 16'h0000 : ack_rdata, !write);
          end else if (nak_s) begin
            req <= 1'b0;
            refuse();
          end else if (aged && busy_s) begin
            // The request stays up until the dp side answers it, so that a
            // request left in its synchronizer is never taken for a new one.
            orphan <= 1'b1;
            refuse();
          end else begin
            aged <= 1'b1;
          end
        end

        HOLD: begin
          if (settle == 3'd5) begin
            if (address_phase) begin
              addr  <= ad_d;
              state <= COMMAND;
            end else if (cs_d) begin
              state <= IDLE;
            end else begin
              addr <= next_addr;
              dispatch(next_addr, write, ad_d);
            end
          end
        end

        FILL: begin
          if (cs_q) begin
            state <= IDLE;
          end else if (!we_q) begin
            write <= 1'b1;
            serve(16'h0000, 1'b0);
          end else if (served_now || !seen_frozen) begin
            burst(!served_now);
          end
        end

        // Beat k of a burst is registered at E1 + k, WAIT rises at E17 and AD
        // is released at E18. The next address phase is taken once CSn has
        // been seen high.
        BURST: begin
          if (beat != 5'd31) beat <= beat + 5'd1;
          if (window_write) begin
            wait_out <= 1'b1;
            drive    <= 1'b0;
            write    <= 1'b1;
            settle   <= 3'd1;
            state    <= HOLD;
          end else begin
            if (beat == 5'd0 && refused) error_flag <= 1'b1;
            if (beat < 5'd15)       dout     <= refused ? 16'h0000 : head_word;
            else if (beat == 5'd15) wait_out <= 1'b1;
            else if (beat == 5'd16) drive    <= 1'b0;
            else if (cs_q)          state    <= IDLE;
          end
        end

        DIRECT: begin
          if (direct_valid) serve(direct_data, 1'b1);
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ---- Beat helpers ----

  task automatic serve(logic [15:0] value, logic read);
    wait_out <= 1'b0;
    drive    <= read;
    dout     <= value;
    settle   <= '0;
    state    <= HOLD;
  endtask

  task automatic burst(logic refuse_all);
    wait_out <= 1'b0;
    drive    <= 1'b1;
    dout     <= refuse_all ? 16'h0000 : head_word;
    refused  <= refuse_all;
    beat     <= '0;
    state    <= BURST;
  endtask

  task automatic refuse();
    error_flag <= 1'b1;
    serve(16'h0000, !write);
  endtask

  // Bus-side registers, direct capture access and the window beats that
  // reach the register path are served here, everything else goes to dp_clk.
  task automatic dispatch(logic [15:0] target, logic is_write, logic [15:0] data);
    if (target[15]) begin
      if (!is_write) error_flag <= 1'b1;
      serve(16'h0000, !is_write);
    end else if (target[14:12] == 3'd7) begin
      if (is_write) begin
        serve(16'h0000, 1'b0);
      end else if (!seen_frozen) begin
        error_flag <= 1'b1;
        serve(16'h0000, 1'b1);
      end else begin
        direct_request <= 1'b1;
        direct_stream  <= page;
        direct_word    <= target[11:0];
        state          <= DIRECT;
      end
    end else if (target == ADDR_CAPTURE_PAGE) begin
      if (is_write) page <= data[2:0];
      serve({13'h0000, page}, !is_write);
    end else if (target == ADDR_RESET) begin
      if (is_write) reset_bits <= data[3:0];
      serve({12'h000, reset_bits}, !is_write);
    end else if (target == ADDR_BUS_STATUS) begin
      if (!is_write) error_flag <= 1'b0;
      serve({13'h0000, tx_s, busy_s, error_flag}, !is_write);
    end else begin
      req_write <= is_write;
      req_addr  <= target[14:0];
      req_wdata <= data;
      state     <= ISSUE;
    end
  endtask

endmodule
