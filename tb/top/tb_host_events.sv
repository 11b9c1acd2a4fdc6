// ============================================================================
// tb_host_events.sv
// Host bus scenario player from host.ev
// ============================================================================

`timescale 1ps / 1ps

module tb_host_events
  import tb_top_pkg::*;
(
  input  int   received [CARRIERS],
  input  logic [3:0] domain_reset,
  input  logic host_irq,
  output logic dp_unlock,
  output logic tx_unlock,
  output logic board_reset,
  output logic done
);

  typedef struct {
    string  trigger;
    string  op;
    int     addr;
    int     data;
    int     mask;
    int     line;
  } host_event_t;

  host_event_t events [$];
  logic [15:0] reset_bits;
  real         op_start_ps;
  int          reads;
  int          writes;
  bit          trace;
  real         release_ps [4];

  localparam int    BUS_STATUS  = 16'h0005;
  localparam int    WINDOW_BASE = 16'h8000;
  localparam int    DIRECT_BASE = 16'h7000;
  localparam int    TICK_BASE   = 16'h0088;
  localparam real   DMA_NEEDED  = 150.0;       // MB/s

  // Accesses that the design must have refused and not yet reported
  bit          refused_pending;

  // Capture image in use: per lane the trigger tick range, the first tick
  // listed and the entries of both streams, with a flag for known words
  int          image_number;
  int          image_pre;
  int          image_low   [4];
  int          image_high  [4];
  int          image_first [4];
  logic [31:0] image_entry [4][2][$];
  bit          image_known [4][2][$];
  int          image_ticks [4];
  bit          ticks_read;
  int          dma_unchecked;

  initial trace = $test$plusargs("trace_host");

  initial for (int d = 0; d < 4; d++) release_ps[d] = -1.0;

  for (genvar d = 0; d < 4; d++) begin : g_release
    always @(negedge domain_reset[d]) release_ps[d] = $realtime;
  end

  task automatic load();
    int          fd;
    string       line;
    string       path;
    host_event_t item;
    int          number;

    path   = {vector_dir, "/host.ev"};
    fd     = $fopen(path, "r");
    number = 0;
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while (!$feof(fd)) begin
      if ($fgets(line, fd) == 0) break;
      number++;
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%s %s %h %h %h", item.trigger, item.op, item.addr, item.data, item.mask) != 5 ||
          !(item.op inside {"W", "R", "POLL", "RESET", "UNLOCK", "DMA", "CR", "IRQ", "BOARD"}) ||
          !(item.trigger[0] inside {"T", "C", "+", "R"})) begin
        fail({path, ": unparsed line: ", line});
        continue;
      end
      item.line = number;
      events.push_back(item);
    end
    $fclose(fd);
    note($sformatf("host: %0d events", events.size()));
  endtask

  // ---- Triggers ----

  task automatic wait_trigger(host_event_t item);
    string  text;
    int     carrier;
    int     count;
    real    value;
    int     domain;

    text = item.trigger.substr(1, item.trigger.len() - 1);
    case (item.trigger[0])
      "T": begin
        value = real'(text.atoi()) * 1000.0;
        if (value > $realtime) #(value - $realtime);
      end
      "+": begin
        value = op_start_ps + real'(text.atoi()) * 1000.0;
        if (value > $realtime) #(value - $realtime);
      end
      "C": begin
        if ($sscanf(text, "%d:%d", carrier, count) != 2 || carrier < 0 || carrier >= CARRIERS) begin
          fail($sformatf("host.ev line %0d: bad trigger %s", item.line, item.trigger));
          return;
        end
        wait (received[carrier] >= count);
      end
      "R": begin
        // A release during the previous line counts, so that an access can
        // follow the write that ends a reset.
        domain = text.atoi();
        if (domain < 0 || domain > 3) begin
          fail($sformatf("host.ev line %0d: bad trigger %s", item.line, item.trigger));
          return;
        end
        if (!(release_ps[domain] > op_start_ps)) begin
          wait (domain_reset[domain] === 1'b1);
          wait (domain_reset[domain] === 1'b0);
        end
      end
      default: ;
    endcase
  endtask

  // ---- Capture images ----

  task automatic load_image(int number);
    int    fd;
    string path;
    string line;
    string word [2];
    int    lane;
    int    count;

    if (number == image_number) return;
    image_number = number;
    ticks_read   = 0;
    path = {vector_dir, $sformatf("/capture%0d.txt", number)};
    fd   = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    if ($fscanf(fd, "pre %d\n", image_pre) != 1) fail({path, ": unparsed pre line"});
    for (int c = 0; c < 4; c++) begin
      if ($fscanf(fd, "lane %d %d %d %d %d\n", lane, image_low[c], image_high[c],
                  image_first[c], count) != 5 || lane != c) begin
        fail($sformatf("%s: unparsed header of lane %0d", path, c));
        break;
      end
      for (int x = 0; x < 2; x++) begin
        image_entry[c][x].delete();
        image_known[c][x].delete();
      end
      for (int i = 0; i < count; i++) begin
        if ($fscanf(fd, "%s %s\n", word[0], word[1]) != 2) begin
          fail($sformatf("%s: lane %0d ends after %0d entries", path, c, i));
          break;
        end
        for (int x = 0; x < 2; x++) begin
          image_known[c][x].push_back(word[x] != "xxxxxxxx");
          image_entry[c][x].push_back(word[x].atohex());
        end
      end
    end
    $fclose(fd);
  endtask

  // The words read from an image must all fit one trigger tick per lane
  // inside the range that the model gives, and TRIGGER_TICK must be that
  // tick. Each lane keeps the ticks of its range that every word so far fits.
  bit [127:0]  image_fits   [4];
  bit          tick_told    [4];
  bit          fit_told     [4];
  string       image_misses [4][$];

  task automatic read_trigger_ticks(int line);
    logic [15:0] low;
    logic [15:0] high;

    if (ticks_read) return;
    for (int c = 0; c < 4; c++) begin
      tb_top.bus_read(16'(TICK_BASE + 2 * c), low);
      tb_top.bus_read(16'(TICK_BASE + 2 * c + 1), high);
      reads += 2;
      image_ticks[c]  = int'({high, low});
      image_fits[c]   = '0;
      for (int k = 0; k <= image_high[c] - image_low[c]; k++) image_fits[c][k] = 1'b1;
      tick_told[c]    = 0;
      fit_told[c]     = 0;
      image_misses[c].delete();
    end
    ticks_read = 1;
  endtask

  function automatic bit entry_at(int c, int x, int tick, int n, int h, output logic [15:0] value);
    int i;
    i = tick - image_pre + n - image_first[c];
    value = '0;
    if (i < 0 || i >= image_entry[c][x].size() || !image_known[c][x][i]) return 0;
    value = h ? image_entry[c][x][i][31:16] : image_entry[c][x][i][15:0];
    return 1;
  endfunction

  // One window word of stream s, sample n, half h against every tick that
  // still fits. A word that no tick determines is counted.
  function automatic void take_word(int s, int n, int h, logic [15:0] value, int line,
                                    string where);
    logic [15:0] expected;
    int          c;
    int          known;

    c     = s / 2;
    known = 0;
    for (int k = 0; k <= image_high[c] - image_low[c]; k++) begin
      if (!image_fits[c][k] || !entry_at(c, s % 2, image_low[c] + k, n, h, expected)) continue;
      known++;
      if (value !== expected) begin
        image_fits[c][k] = 1'b0;
        // The word that leaves no tick is the one to show
        if (image_fits[c] == 0 && image_misses[c].size() < 4)
          image_misses[c].push_back($sformatf(
            "host.ev line %0d: %s (stream %0d, sample %0d) read %04h, expected %04h with trigger tick %0d",
            line, where, s, n, value, expected, image_low[c] + k));
      end
    end
    if (known == 0) dma_unchecked++;
  endfunction

  function automatic void judge_image(int line);
    string fits;
    int    listed;
    for (int c = 0; c < 4; c++) begin
      fits   = "";
      listed = 0;
      for (int k = 0; k <= image_high[c] - image_low[c]; k++)
        if (image_fits[c][k]) begin
          listed++;
          if (listed <= 4)      fits = {fits, $sformatf(" %0d", image_low[c] + k)};
          else if (listed == 5) fits = {fits, " and more"};
        end
      if (image_fits[c] == 0) begin
        if (!fit_told[c]) begin
          fail($sformatf("host.ev line %0d: the words of lane %0d fit no trigger tick from %0d to %0d",
                         line, c, image_low[c], image_high[c]));
          foreach (image_misses[c][i]) fail(image_misses[c][i]);
        end
        fit_told[c] = 1;
      end else if (!tick_told[c] && (image_ticks[c] < image_low[c] || image_ticks[c] > image_high[c] ||
                                     !image_fits[c][image_ticks[c] - image_low[c]])) begin
        fail($sformatf("host.ev line %0d: TRIGGER_TICK of lane %0d is %0d, the words read fit%s",
                       line, c, image_ticks[c], fits));
        tick_told[c] = 1;
      end
    end
  endfunction

  // ---- DMA bursts ----

  task automatic dma(host_event_t item, bit in_reset);
    logic [15:0] data [16];
    int          cycles;
    int          first_cycles;
    int          word;
    int          wrong;
    real         after_first_ps;
    real         rate;

    if (item.mask != 0) begin
      load_image(item.mask);
      read_trigger_ticks(item.line);
    end
    wrong = 0;
    for (int b = 0; b < item.data; b++) begin
      tb_top.bus_burst(16'(item.addr + 16 * b), data, cycles);
      if (b == 0) begin
        first_cycles   = cycles;
        after_first_ps = $realtime;
      end
      note($sformatf("host: DMA burst %0d at %04h, %0d cycles", b, item.addr + 16 * b, cycles));
      if (trace)
        for (int beat = 0; beat < 16; beat += 2)
          note($sformatf("host: DMA words %04h %04h%04h", item.addr + 16 * b + beat,
                         data[beat + 1], data[beat]));
      for (int beat = 0; beat < 16; beat++) begin
        word = item.addr + 16 * b + beat - WINDOW_BASE;
        if (item.mask != 0) begin
          take_word(word / 4096, (word % 4096) / 2, word % 2, data[beat], item.line,
                    $sformatf("DMA word %04h", word + WINDOW_BASE));
        end else if (data[beat] !== '0) begin
          wrong++;
          if (wrong <= 4)
            fail($sformatf("host.ev line %0d: refused DMA word %04h read %04h", item.line,
                           word + WINDOW_BASE, data[beat]));
        end
      end
    end
    if (item.mask != 0) judge_image(item.line);
    if (item.mask == 0 || in_reset) begin
      refused_pending = 1;
      return;
    end
    if (item.data > 1) begin
      rate = 32.0 * real'(item.data - 1) / (($realtime - after_first_ps) * 1.0e-6);
      note($sformatf("host: DMA %0d bursts, first %0d cycles, %0.1f MB/s after the first (%0.1f needed)",
                     item.data, first_cycles, rate, DMA_NEEDED));
      if (rate < DMA_NEEDED)
        fail($sformatf("host.ev line %0d: DMA throughput %0.1f MB/s, below %0.1f",
                       item.line, rate, DMA_NEEDED));
    end
  endtask

  // ---- Operations ----

  // An access that lies wholly inside dp_rst must be refused: a read gives
  // 0, and the next read of BUS_STATUS must show bit 0.
  bit dp_released;

  always @(negedge domain_reset[2]) dp_released = 1'b1;

  function automatic bit bus_side(int addr);
    return addr inside {16'h0004, 16'h0005, 16'h0006};
  endfunction

  task automatic check_status(host_event_t item, logic [15:0] value);
    if (item.addr != BUS_STATUS) return;
    if (refused_pending && value[0] !== 1'b1)
      fail($sformatf("host.ev line %0d: BUS_STATUS %04h after a refused access, bit 0 clear",
                     item.line, value));
    refused_pending = 0;
  endtask

  task automatic run_event(host_event_t item);
    logic [15:0] value;
    int          tries;
    bit          reset_at_start;
    bit          in_reset;

    op_start_ps    = $realtime;
    reset_at_start = domain_reset[2] === 1'b1;
    dp_released    = 1'b0;
    case (item.op)
      "W": begin
        tb_top.bus_write(16'(item.addr), 16'(item.data));
        writes++;
        if (item.addr == 4) reset_bits = 16'(item.data);
      end
      "R": begin
        tb_top.bus_read(16'(item.addr), value);
        reads++;
        if (trace) note($sformatf("host: read %04h = %04h", item.addr, value));
        if ((value & 16'(item.mask)) != (16'(item.data) & 16'(item.mask)))
          fail($sformatf("host.ev line %0d: read %04h gave %04h, expected %04h under mask %04h",
                         item.line, item.addr, value, item.data, item.mask));
        check_status(item, value);
      end
      "POLL": begin
        // Read until the value under mask matches
        tries = 0;
        do begin
          tb_top.bus_read(16'(item.addr), value);
          reads++;
          tries++;
          check_status(item, value);
          if ((value & 16'(item.mask)) == (16'(item.data) & 16'(item.mask))) break;
          #(1000.0);
        end while (tries < 1000);
        if (tries == 1000)
          fail($sformatf("host.ev line %0d: %04h never read %04h under mask %04h (last %04h)",
                         item.line, item.addr, item.data, item.mask, value));
      end
      "DMA": begin
        dma(item, reset_at_start);
      end
      "CR": begin
        // data is the stream that CAPTURE_PAGE selects, mask the image
        if (item.mask != 0) begin
          load_image(item.mask);
          read_trigger_ticks(item.line);
        end
        tb_top.bus_read(16'(item.addr), value);
        reads++;
        if (item.mask != 0) begin
          take_word(item.data, (item.addr % 4096) / 2, item.addr % 2, value, item.line,
                    $sformatf("direct read %04h", item.addr));
          judge_image(item.line);
        end else if (value !== '0) begin
          fail($sformatf("host.ev line %0d: refused direct read %04h gave %04h", item.line,
                         item.addr, value));
        end
        if (item.mask == 0) refused_pending = 1;
      end
      "IRQ": begin
        if (host_irq !== item.data[0])
          fail($sformatf("host.ev line %0d: host_irq is %b, expected %0d", item.line, host_irq,
                         item.data));
      end
      "RESET": begin
        if (item.data != 0) reset_bits = reset_bits | 16'(item.addr);
        else                reset_bits = reset_bits & ~16'(item.addr);
        tb_top.bus_write(16'h0004, reset_bits);
        writes++;
      end
      "BOARD": begin
        // The board reset for data ns after mask ns, while the next lines
        // go on. It clears BUS_STATUS and RESET.
        fork
          begin
            #(real'(item.mask) * 1000.0);
            board_reset     = 1'b1;
            refused_pending = 0;
            reset_bits      = '0;
            #(real'(item.data) * 1000.0);
            board_reset     = 1'b0;
          end
        join_none
      end
      "UNLOCK": begin
        // addr selects the PLL (0 datapath, 1 link), mask is the wait before
        // the unlock and data its length, both in ns.
        fork
          begin
            #(real'(item.mask) * 1000.0);
            if (item.addr == 0) dp_unlock = 1'b1; else tx_unlock = 1'b1;
            #(real'(item.data) * 1000.0);
            if (item.addr == 0) dp_unlock = 1'b0; else tx_unlock = 1'b0;
          end
        join_none
      end
      default: ;
    endcase

    // Wholly inside dp_rst
    in_reset = reset_at_start && domain_reset[2] === 1'b1 && !dp_released;
    if (in_reset && item.op inside {"W", "R", "POLL", "DMA", "CR"} && !bus_side(item.addr)) begin
      if (item.op inside {"R", "POLL", "CR"} && value !== '0)
        fail($sformatf("host.ev line %0d: %04h read %04h while dp_rst was asserted",
                       item.line, item.addr, value));
      refused_pending = 1;
    end
  endtask

  initial begin
    done        = 1'b0;
    dp_unlock   = 1'b0;
    board_reset = 1'b0;
    tx_unlock   = 1'b0;
    reset_bits  = '0;
    reads       = 0;
    writes      = 0;
    op_start_ps = 0.0;
    refused_pending = 0;
    image_number    = -1;
    dma_unchecked   = 0;
    wait (started);
    load();
    foreach (events[i]) begin
      wait_trigger(events[i]);
      run_event(events[i]);
    end
    note($sformatf("host: all events done, %0d writes, %0d reads, %0d DMA words undetermined by the model",
                   writes, reads, dma_unchecked));
    done = 1'b1;
  end

endmodule
