// Directed bench for the AXI4 read side: crossing, resets of either domain, drain and replay.
`timescale 1ps/1ps

module tb_axi_rd;

  // CLOCKS
  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  integer fabric_half = 500;

  always begin
    #416 core_clk = 1'b1;
    #417 core_clk = 1'b0;
  end

  always #(fabric_half) fabric_clk = ~fabric_clk;

  // RESETS
  // The bench drives core_rst_n as the pin and builds the internal reset the way the top does.
  reg core_rst_n = 1'b0;
  reg fabric_rst_n = 1'b0;
  reg rst_stage;
  reg rst_n;

  always @(posedge core_clk) begin
    rst_stage <= core_rst_n;
    rst_n <= rst_stage;
  end

  // DUT
  reg  [3:0]    ar_valid = 4'd0;
  reg  [127:0]  ar_key = 128'd0;
  wire [3:0]    ar_ready;
  wire          replay;
  wire [3:0]    fill_valid;
  wire [127:0]  fill_key;
  wire [2047:0] fill_data;
  wire [3:0]    fill_error;
  reg  [3:0]    fill_take = 4'd0;
  wire          fill_empty;
  wire          beat_dropped;

  wire          axi_arvalid;
  reg           axi_arready = 1'b0;
  wire [39:0]   axi_araddr;
  wire [33:0]   axi_arid;
  wire [7:0]    axi_arlen;
  wire [2:0]    axi_arsize;
  wire [1:0]    axi_arburst;
  reg           axi_rvalid = 1'b0;
  wire          axi_rready;
  reg  [255:0]  axi_rdata = 256'd0;
  reg  [33:0]   axi_rid = 34'd0;
  reg  [1:0]    axi_rresp = 2'd0;
  reg           axi_rlast = 1'b0;

  scb_axi_rd #(.NUM_BANKS(4)) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ar_valid     (ar_valid),
    .ar_key       (ar_key),
    .ar_ready     (ar_ready),
    .replay       (replay),
    .fill_valid   (fill_valid),
    .fill_key     (fill_key),
    .fill_data    (fill_data),
    .fill_error   (fill_error),
    .fill_take    (fill_take),
    .fill_empty   (fill_empty),
    .beat_dropped (beat_dropped),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arid     (axi_arid),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rid      (axi_rid),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  integer errors = 0;
  integer ccycle = 0;
  integer fcycle = 0;
  integer version = 0;               // memory contents change at every core reset
  reg [8*16-1:0] test_name;

  always @(posedge core_clk)
    ccycle <= ccycle + 1;

  always @(posedge fabric_clk)
    fcycle <= fcycle + 1;

  // MEMORY
  function [255:0] beat_of(input [33:0] line, input integer mem_version, input integer beat);
    reg [31:0] v;
    begin
      v = mem_version;
      beat_of = {line, v[7:0], beat[1:0], 20'hABCDE, line ^ 34'h2_5555_AAAA, v, 128'h0} ^
                {8{line[31:0] + beat[31:0] * 32'h9E3779B9}};
    end
  endfunction

  // ---------------------------------------------------------------------------------------
  // BANKS
  // Each bank keeps a small pool of lines. A line is pending from its AR until its fill, and
  // an AR is issued again after a replay.
  // ---------------------------------------------------------------------------------------

  localparam POOL = 24;

  reg     pending [0:3][0:POOL-1];
  reg     issued [0:3][0:POOL-1];
  integer presented [0:3];           // pool index on ar_key, or -1
  integer request_percent = 30;
  integer take_percent = 60;
  integer fills = 0;
  integer unmatched = 0;
  integer errored = 0;
  integer handed = 0;
  integer replays = 0;
  integer bank;
  integer slot;
  integer pick;

  function [31:0] key_of(input integer bank_index, input integer pool_index);
    key_of = 32'h0001_0000 + bank_index * 32'h100 + pool_index * 32'h3;
  endfunction

  initial begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      presented[bank] = -1;
      for (slot = 0; slot < POOL; slot = slot + 1) begin
        pending[bank][slot] = 1'b0;
        issued[bank][slot] = 1'b0;
      end
    end
  end

  reg         rst_stage_seen = 1'b0;
  reg [255:0] expect_low;
  reg [255:0] expect_high;
  reg         found;

  always @(posedge core_clk) begin
    // HANDSHAKES
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (ar_valid[bank] && ar_ready[bank]) begin
        issued[bank][presented[bank]] = 1'b1;
        handed = handed + 1;
      end
    end

    // FILLS
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (fill_valid[bank] && fill_take[bank]) begin
        found = 1'b0;
        for (slot = 0; slot < POOL; slot = slot + 1) begin
          if (pending[bank][slot] && key_of(bank, slot) == fill_key[32*bank +: 32]) begin
            found = 1'b1;
            expect_low = beat_of({fill_key[32*bank +: 32], bank[1:0]}, version, 0);
            expect_high = beat_of({fill_key[32*bank +: 32], bank[1:0]}, version, 1);
            if (fill_data[512*bank +: 512] !== {expect_high, expect_low}) begin
              $display("ERROR c%0d: bank %0d line %h filled with wrong data (version %0d)",
                       ccycle, bank, fill_key[32*bank +: 32], version);
              errors = errors + 1;
            end
            pending[bank][slot] = 1'b0;
            issued[bank][slot] = 1'b0;
            if (presented[bank] == slot)
              presented[bank] = -1;
            fills = fills + 1;
            if (fill_error[bank])
              errored = errored + 1;
          end
        end
        if (!found)
          unmatched = unmatched + 1;
      end
    end

    // REPLAY
    if (replay) begin
      replays = replays + 1;
      for (bank = 0; bank < 4; bank = bank + 1)
        for (slot = 0; slot < POOL; slot = slot + 1)
          issued[bank][slot] = 1'b0;
    end

    // CORE RESET CLEARS THE BANKS
    // Memory changes across a core reset, from the edge at which the internal reset is seen.
    if (!rst_n && rst_stage_seen) begin
      version = version + 1;
    end
    rst_stage_seen = rst_n;
    if (!rst_n) begin
      for (bank = 0; bank < 4; bank = bank + 1) begin
        presented[bank] = -1;
        for (slot = 0; slot < POOL; slot = slot + 1) begin
          pending[bank][slot] = 1'b0;
          issued[bank][slot] = 1'b0;
        end
      end
    end

    // NEXT AR AND FILL TAKE
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (presented[bank] >= 0 && issued[bank][presented[bank]])
        presented[bank] = -1;
      if (replay)
        presented[bank] = -1;
      if (presented[bank] < 0 && rst_n) begin
        // an entry whose AR must be issued again comes first
        for (slot = 0; slot < POOL; slot = slot + 1)
          if (presented[bank] < 0 && pending[bank][slot] && !issued[bank][slot])
            presented[bank] = slot;
        if (presented[bank] < 0 && ($urandom % 100) < request_percent) begin
          pick = $urandom % POOL;
          if (!pending[bank][pick]) begin
            pending[bank][pick] = 1'b1;
            presented[bank] = pick;
          end
        end
      end
      ar_valid[bank] <= (presented[bank] >= 0);
      ar_key[32*bank +: 32] <= (presented[bank] >= 0) ? key_of(bank, presented[bank]) : 32'd0;
      fill_take[bank] <= rst_n && (($urandom % 100) < take_percent);
    end
  end

  // A bank that has handed over an AR does not take it back, so a presented AR stays until
  // ar_ready. The bench drops it only on a replay or a core reset.
  reg [3:0]   last_valid = 4'd0;
  reg [127:0] last_key = 128'd0;

  always @(posedge core_clk) begin
    last_valid <= ar_valid & ~ar_ready;
    last_key <= ar_key;
  end

  // CROSSING BOOKKEEPING
  // Every AR at the AXI side must be one that a bank handed over and that has not been issued
  // yet, and every completed line must be one whose beats the router delivered. A crossing
  // reset may lose either, but never invents or repeats one.
  localparam BOOK = 512;

  reg  [33:0] handed_line [0:BOOK-1];
  integer     handed_count = 0;
  reg  [33:0] delivered_line [0:BOOK-1];
  integer     delivered_count = 0;
  integer     h;
  integer     u;
  integer     w;
  reg         found_ar;
  reg         matched;

  always @(posedge core_clk) begin
    for (h = 0; h < 4; h = h + 1) begin
      if (ar_valid[h] && ar_ready[h] && handed_count < BOOK) begin
        handed_line[handed_count] = {ar_key[32*h +: 32], h[1:0]};
        handed_count = handed_count + 1;
      end
    end
    for (h = 0; h < 4; h = h + 1) begin
      if (queue_load(h)) begin
        matched = 1'b0;
        for (u = 0; u < delivered_count; u = u + 1)
          if (!matched && delivered_line[u] == {dut.beat_id[33:2], h[1:0]}) begin
            matched = 1'b1;
            delivered_line[u] = delivered_line[delivered_count - 1];
            delivered_count = delivered_count - 1;
          end
        if (!matched) begin
          $display("ERROR c%0d: bank %0d got line %h whose beats were not delivered", ccycle, h, dut.beat_id);
          errors = errors + 1;
        end
      end
    end
  end

  function queue_load(input integer bank_index);
    case (bank_index)
      0: queue_load = dut.g_queue[0].load;
      1: queue_load = dut.g_queue[1].load;
      2: queue_load = dut.g_queue[2].load;
      default: queue_load = dut.g_queue[3].load;
    endcase
  endfunction

  always @(posedge fabric_clk) begin
    if (axi_arvalid && axi_arready) begin
      found_ar = 1'b0;
      for (w = 0; w < handed_count; w = w + 1)
        if (!found_ar && handed_line[w] == axi_arid) begin
          found_ar = 1'b1;
          handed_line[w] = handed_line[handed_count - 1];
          handed_count = handed_count - 1;
        end
      if (!found_ar) begin
        $display("ERROR f%0d: AR %h that no bank handed over, or issued twice", fcycle, axi_arid);
        errors = errors + 1;
      end
    end

    // Once both ends are in reset, the slots and the AR FIFO are lost and only the AR output
    // register can still present a read. Long runs of resets would otherwise fill the book.
    if (dut.fabric_end_rst && dut.core_end_rst) begin
      found_ar = 1'b0;
      for (w = 0; w < handed_count; w = w + 1)
        if (!found_ar && dut.ar_out_valid && !(axi_arvalid && axi_arready) && handed_line[w] == dut.ar_out_word) begin
          found_ar = 1'b1;
          handed_line[0] = handed_line[w];
        end
      handed_count = found_ar ? 1 : 0;
    end
  end

  // ---------------------------------------------------------------------------------------
  // AXI4 SLAVE
  // ---------------------------------------------------------------------------------------

  localparam MAX_OUT = 256;

  reg  [33:0] out_line [0:MAX_OUT-1];
  integer     out_version [0:MAX_OUT-1];
  integer     out_ready_at [0:MAX_OUT-1];
  reg         out_error [0:MAX_OUT-1];
  reg         out_old [0:MAX_OUT-1];       // issued before the last core reset
  integer     out_count = 0;
  integer     arready_percent = 70;
  integer     rvalid_percent = 80;
  integer     stray_percent = 0;
  integer     error_percent = 0;
  integer     strays = 0;
  integer     r_state = 0;                 // 0 idle, 1 first beat, 2 last beat, 3 stray beat
  integer     r_index = 0;
  integer     ar_total = 0;
  integer     i;
  integer     d;
  reg         drop_pending = 1'b0;

  task remove_read(input integer index);
    begin
      out_line[index] = out_line[out_count-1];
      out_version[index] = out_version[out_count-1];
      out_ready_at[index] = out_ready_at[out_count-1];
      out_error[index] = out_error[out_count-1];
      out_old[index] = out_old[out_count-1];
      out_count = out_count - 1;
    end
  endtask

  // A read is old when the router holds it at edge a of a core reset, or when its AR was first
  // presented no later than eight fabric_clk cycles after edge a. Old reads must never fill.
  localparam real FABRIC_PERIOD = 1000.0;
  realtime   edge_a_time = -1.0e9;
  realtime   marked_time = -1.0e9;
  realtime   fabric_edge_time = 0.0;
  realtime   ar_first_time = 0.0;
  reg        ar_shown = 1'b0;
  reg        ar_is_old;

  integer old_outstanding;
  reg     trace = 1'b0;
  initial trace = $test$plusargs("trace");
  reg     ar_last_valid = 1'b0;
  reg [39:0] ar_last_addr = 40'd0;

  always @(posedge fabric_clk) begin
    // Lines delivered before a crossing reset can no longer fill once both ends are in it.
    if (dut.fabric_end_rst && dut.core_end_rst)
      delivered_count = 0;
    if (edge_a_time != marked_time) begin
      for (i = 0; i < out_count; i = i + 1)
        out_old[i] = 1'b1;
      marked_time = edge_a_time;
    end
    old_outstanding = 0;
    for (i = 0; i < out_count; i = i + 1)
      if (out_old[i])
        old_outstanding = old_outstanding + 1;

    // an AR sampled here was presented from the previous edge on
    if (axi_arvalid && !ar_shown)
      ar_first_time = fabric_edge_time;
    ar_shown = axi_arvalid & ~axi_arready;
    fabric_edge_time = $realtime;

    // AR STABILITY
    if (fabric_rst_n && ar_last_valid && (!axi_arvalid || axi_araddr !== ar_last_addr)) begin
      $display("ERROR f%0d: arvalid fell or araddr changed without a handshake", fcycle);
      errors = errors + 1;
    end
    ar_last_valid <= axi_arvalid & ~axi_arready;
    ar_last_addr <= axi_araddr;

    if (!fabric_rst_n && (axi_arvalid || axi_rready)) begin
      $display("ERROR f%0d: arvalid or rready high under fabric reset", fcycle);
      errors = errors + 1;
    end

    // AR
    if (axi_arvalid && axi_arready) begin
      if (axi_arid !== axi_araddr[39:6] || axi_araddr[5:0] != 6'd0 || axi_arlen != 8'd1 ||
          axi_arsize != 3'd5 || axi_arburst != 2'b01) begin
        $display("ERROR f%0d: bad AR fields %h %h", fcycle, axi_araddr, axi_arid);
        errors = errors + 1;
      end
      for (i = 0; i < out_count; i = i + 1)
        if (out_line[i] == axi_arid) begin
          $display("ERROR f%0d: second read of line %h while one is outstanding", fcycle, axi_arid);
          errors = errors + 1;
        end
      ar_is_old = ar_first_time <= edge_a_time + 8 * FABRIC_PERIOD;
      if (trace)
        $display("f%0d AR %h old %0d count %0d dut %0d drain %0d", fcycle, axi_arid, ar_is_old, out_count, dut.outstanding, dut.drain);
      if (old_outstanding != 0 && !ar_is_old) begin
        $display("ERROR f%0d: new AR %h while %0d reads from before the core reset are outstanding",
                 fcycle, axi_arid, old_outstanding);
        errors = errors + 1;
      end
      out_line[out_count] = axi_arid;
      out_version[out_count] = version;
      out_ready_at[out_count] = fcycle + ($urandom % 24);
      out_error[out_count] = ($urandom % 100) < error_percent;
      out_old[out_count] = ar_is_old;
      out_count = out_count + 1;
      ar_total = ar_total + 1;
    end

    // R
    if (axi_rvalid && axi_rready) begin
      if (trace)
        $display("f%0d R %h last %0d state %0d old %0d drain %0d", fcycle, axi_rid, axi_rlast, r_state,
                 (r_state == 1 || r_state == 2) ? out_old[r_index] : 1'b0, dut.drain);
      case (r_state)
        1: r_state = 2;
        2: begin
          if (!out_old[r_index] && delivered_count < BOOK) begin
            delivered_line[delivered_count] = out_line[r_index];
            delivered_count = delivered_count + 1;
          end
          remove_read(r_index);
          r_state = 0;
        end
        default: r_state = 0;
      endcase
    end

    if (r_state == 0 && ($urandom % 100) < rvalid_percent) begin
      if (($urandom % 100) < stray_percent) begin
        r_state = 3;
        strays = strays + 1;
      end else begin
        d = $urandom % (out_count + 1);
        for (i = 0; i < out_count; i = i + 1)
          if (r_state == 0 && out_ready_at[(i + d) % out_count] <= fcycle) begin
            r_index = (i + d) % out_count;
            r_state = 1;
          end
      end
    end

    case (r_state)
      1: begin
        axi_rvalid <= 1'b1;
        axi_rid <= out_line[r_index];
        axi_rdata <= beat_of(out_line[r_index], out_version[r_index], 0);
        axi_rresp <= out_error[r_index] ? 2'd2 : 2'd0;
        axi_rlast <= 1'b0;
      end
      2: begin
        axi_rvalid <= 1'b1;
        axi_rid <= out_line[r_index];
        axi_rdata <= beat_of(out_line[r_index], out_version[r_index], 1);
        axi_rresp <= 2'd0;
        axi_rlast <= 1'b1;
      end
      3: begin
        axi_rvalid <= 1'b1;
        axi_rid <= 34'h3_0000_0000 | strays;
        axi_rdata <= 256'd0;
        axi_rresp <= 2'd0;
        axi_rlast <= 1'b1;
      end
      default: axi_rvalid <= 1'b0;
    endcase

    axi_arready <= ($urandom % 100) < arready_percent;

    // FABRIC RESET: the router forgets every read
    if (!fabric_rst_n) begin
      out_count = 0;
      r_state = 0;
      axi_rvalid <= 1'b0;
    end
  end

  // R FIFO READ SIDE IN A CROSSING RESET
  // No beat leaves the R FIFO after the edge at which the core end enters reset, up to and
  // including the edge at which it leaves, so the read pointer holds until the pointer reset
  // clears it. The pointer is sampled before the edge, so each comparison judges the edge
  // before.
  reg     [3:0] read_pointer_was = 4'd0;
  reg           read_side_held = 1'b0;
  reg           read_pointer_cleared = 1'b0;
  integer       stays_with_beats = 0;

  always @(posedge core_clk) begin
    if (read_side_held && !read_pointer_cleared && dut.u_r_fifo.read_bin !== read_pointer_was) begin
      $display("ERROR c%0d: a beat left the R FIFO with the core end in reset (read pointer %0d to %0d)",
               ccycle, read_pointer_was, dut.u_r_fifo.read_bin);
      errors = errors + 1;
    end
    if (dut.core_end_rst && !read_side_held && !dut.beat_empty)
      stays_with_beats = stays_with_beats + 1;
    read_side_held = dut.core_end_rst;
    read_pointer_cleared = dut.core_pointer_rst;
    read_pointer_was = dut.u_r_fifo.read_bin;
  end

  // CORE END ENTRY
  // The core end is in reset after every edge that samples core_rst_n low, and it enters at the
  // third core_clk edge after the fabric_clk edge that first samples fabric_rst_n low. The second
  // rule is judged only where the core side stays out of reset, since a core reset enters earlier.
  reg       core_pin_low = 1'b0;
  reg       fabric_pin_was = 1'b1;
  realtime  fabric_low_time = -1.0;
  integer   core_edges_since = 0;
  integer   fabric_entries_timed = 0;
  reg       entry_judged = 1'b0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n && fabric_pin_was) begin
      fabric_low_time = $realtime;
      core_edges_since = 0;
      entry_judged = dut.core_end_rst;
    end
    fabric_pin_was = fabric_rst_n;
  end

  always @(posedge core_clk) begin
    if (core_pin_low && !dut.core_end_rst) begin
      $display("ERROR c%0d: core end out of reset after an edge that sampled core_rst_n low", ccycle);
      errors = errors + 1;
    end
    core_pin_low = !core_rst_n;

    if (!entry_judged && fabric_low_time >= 0.0 && $realtime > fabric_low_time) begin
      if (!core_rst_n || !rst_n) begin
        entry_judged = 1'b1;
      end else begin
        core_edges_since = core_edges_since + 1;
        if ((core_edges_since <= 3) == dut.core_end_rst) begin
          $display("ERROR c%0d: core end %0s the third core edge after fabric_rst_n fell",
                   ccycle, dut.core_end_rst ? "in reset before" : "still out of reset after");
          errors = errors + 1;
        end
        if (core_edges_since == 4) begin
          entry_judged = 1'b1;
          fabric_entries_timed = fabric_entries_timed + 1;
        end
      end
    end
  end

  // RREADY WHILE THE CORE END IS IN RESET
  integer core_end_cycles = 0;

  always @(posedge fabric_clk) begin
    if (dut.core_end_rst)
      core_end_cycles = core_end_cycles + 1;
    else
      core_end_cycles = 0;
    if (axi_rready && core_end_cycles > 3) begin
      $display("ERROR f%0d: rready high while the core end has been in reset for %0d cycles", fcycle, core_end_cycles);
      errors = errors + 1;
    end
  end

  // RREADY AND AR AFTER EDGE A
  // axi_rready is low at every fabric edge more than three cycles after edge a until the core
  // end leaves reset. ARs presented later than eight cycles after edge a are new, which the AR
  // check above holds to the old reads.
  reg     pin_was = 1'b0;
  reg     core_left = 1'b1;

  always @(posedge fabric_clk) begin
    if (!core_left && $realtime > edge_a_time + 3 * FABRIC_PERIOD && axi_rready) begin
      $display("ERROR f%0d: rready high %0.0f ps after edge a of a core reset", fcycle, $realtime - edge_a_time);
      errors = errors + 1;
    end
  end

  // FILL QUEUES, OPEN LINE, AR_READY AND REPLAY AROUND EVERY CROSSING RESET
  // From the cycle after the core end enters reset, no fill is offered and no line is open.
  // ar_ready is low from the cycle it enters up to and including the replay pulse, and every
  // stay in reset ends with exactly one replay after the core end has left.
  reg     core_end_prev = 1'b1;
  reg     awaiting_replay = 1'b1;
  integer core_exits = 0;
  integer replay_pulses = 0;
  integer entries_with_fill = 0;
  integer entries_with_line = 0;

  always @(posedge core_clk) begin
    if (dut.core_end_rst && !core_end_prev) begin
      if (fill_valid != 4'd0)
        entries_with_fill = entries_with_fill + 1;
      if (dut.line_open)
        entries_with_line = entries_with_line + 1;
    end
    if (dut.core_end_rst && core_end_prev && (fill_valid != 4'd0 || dut.line_open)) begin
      $display("ERROR c%0d: fill offered (%b) or line open (%0d) with the core end in reset", ccycle, fill_valid, dut.line_open);
      errors = errors + 1;
    end
    if (!dut.core_end_rst && core_end_prev) begin
      core_exits = core_exits + 1;
      core_left = 1'b1;
    end
    if (!core_rst_n && pin_was) begin
      edge_a_time = $realtime;
      core_left = 1'b0;
    end
    pin_was = core_rst_n;

    if (dut.core_end_rst)
      awaiting_replay = 1'b1;
    if (awaiting_replay && ar_ready != 4'd0) begin
      $display("ERROR c%0d: ar_ready %b between a crossing reset and its replay", ccycle, ar_ready);
      errors = errors + 1;
    end
    if (replay) begin
      if (!awaiting_replay || dut.core_end_rst) begin
        $display("ERROR c%0d: replay without a crossing reset before it, or inside one", ccycle);
        errors = errors + 1;
      end
      awaiting_replay = 1'b0;
      replay_pulses = replay_pulses + 1;
    end
    core_end_prev = dut.core_end_rst;
  end

  // CROSSING RESET ORDER
  // An end may leave reset only after the other end has entered it, and only once neither
  // domain is in reset. A leave is seen one edge late, so the pins are judged as sampled at the
  // leaving edge. The other domain's reset counts only after four edges of this clock, because
  // a reset that fell later cannot have crossed yet.
  reg     core_end_was = 1'b1;
  reg     fabric_end_was = 1'b1;
  reg     fabric_entered = 1'b1;
  reg     core_entered = 1'b1;
  integer core_entries = 0;
  integer fabric_entries = 0;
  integer drained_beats = 0;
  reg     core_pins_were_high = 1'b1;
  reg     fabric_pin_was_high = 1'b1;
  integer fabric_low_edges = 0;      // core edges since fabric_rst_n was last sampled high
  integer fabric_low_edges_was = 0;
  integer core_low_edges = 0;        // fabric edges since core_rst_n and rst_n were last both high
  integer core_low_edges_was = 0;

  always @(posedge core_clk) begin
    if (dut.core_end_rst && !core_end_was) begin
      fabric_entered = 1'b0;
      core_entries = core_entries + 1;
    end
    if (dut.core_end_rst)
      core_entered = 1'b1;
    if (!dut.core_end_rst && core_end_was && ccycle > 4) begin
      if (!fabric_entered || !core_pins_were_high || fabric_low_edges_was >= 4) begin
        $display("ERROR c%0d: core end left reset early (fabric end entered %0d)", ccycle, fabric_entered);
        errors = errors + 1;
      end
    end
    core_end_was = dut.core_end_rst;
    core_pins_were_high = core_rst_n && rst_n;
    fabric_low_edges = fabric_rst_n ? 0 : fabric_low_edges + 1;
    fabric_low_edges_was = fabric_low_edges;
  end

  always @(posedge fabric_clk) begin
    if (dut.fabric_end_rst && !fabric_end_was) begin
      core_entered = 1'b0;
      fabric_entries = fabric_entries + 1;
    end
    if (dut.fabric_end_rst)
      fabric_entered = 1'b1;
    if (!dut.fabric_end_rst && fabric_end_was && fcycle > 4) begin
      if (!core_entered || !fabric_pin_was_high || core_low_edges_was >= 4) begin
        $display("ERROR f%0d: fabric end left reset early (core end entered %0d)", fcycle, core_entered);
        errors = errors + 1;
      end
    end
    fabric_pin_was_high = fabric_rst_n;
    core_low_edges = (core_rst_n && rst_n) ? 0 : core_low_edges + 1;
    core_low_edges_was = core_low_edges;
    fabric_end_was = dut.fabric_end_rst;
    if (dut.drain && axi_rvalid && axi_rready)
      drained_beats = drained_beats + 1;
  end

  // BEAT DROPS
  integer drops = 0;

  always @(posedge core_clk)
    if (beat_dropped)
      drops = drops + 1;

  // RESET PAIRS
  // The probe notes, at the edge that first samples the second reset's pin low, whether the
  // first reset's request had fallen while its acknowledge was still high.
  time     core_rise_at = 0;
  time     fabric_rise_at = 0;
  reg      pair_armed = 1'b0;
  reg      pair_first_core = 1'b1;
  reg      pair_second_core = 1'b1;
  reg      pair_seen = 1'b0;
  reg      pair_in_window = 1'b0;

  function first_request_stale;
    first_request_stale = pair_first_core ? (!dut.core_pend && dut.core_ack) : (!dut.fabric_pend && dut.fabric_ack);
  endfunction

  always @(posedge core_clk) begin
    core_rise_at = $time;
    if (pair_armed && pair_second_core && !core_rst_n) begin
      pair_in_window = first_request_stale();
      pair_seen = 1'b1;
      pair_armed = 1'b0;
    end
  end

  always @(posedge fabric_clk) begin
    fabric_rise_at = $time;
    if (pair_armed && !pair_second_core && !fabric_rst_n) begin
      pair_in_window = first_request_stale();
      pair_seen = 1'b1;
      pair_armed = 1'b0;
    end
  end

  // ENDS IN STEP
  // Each end leaves reset with all four pointers at zero, and a pointer reset that moves a
  // pointer comes only while the other end is in reset.
  integer step_errors = 0;
  reg     core_end_before = 1'b1;
  reg     fabric_end_before = 1'b1;

  function pointers_zero;
    pointers_zero = dut.u_ar_fifo.write_bin == 0 && dut.u_ar_fifo.read_bin == 0 &&
                    dut.u_r_fifo.write_bin == 0 && dut.u_r_fifo.read_bin == 0;
  endfunction

  always @(posedge core_clk) begin
    if (core_end_before && !dut.core_end_rst && ccycle > 4 && !pointers_zero()) begin
      $display("ERROR c%0d: core end left reset with pointers AR %0d/%0d, R %0d/%0d (write/read)", ccycle,
               dut.u_ar_fifo.write_bin, dut.u_ar_fifo.read_bin, dut.u_r_fifo.write_bin, dut.u_r_fifo.read_bin);
      errors = errors + 1;
      step_errors = step_errors + 1;
    end
    if (dut.core_pointer_rst && (dut.u_ar_fifo.write_bin != 0 || dut.u_r_fifo.read_bin != 0) && !dut.fabric_end_rst) begin
      $display("ERROR c%0d: core end cleared AR write pointer %0d, R read pointer %0d with the fabric end out of reset", ccycle,
               dut.u_ar_fifo.write_bin, dut.u_r_fifo.read_bin);
      errors = errors + 1;
      step_errors = step_errors + 1;
    end
    core_end_before = dut.core_end_rst;
  end

  always @(posedge fabric_clk) begin
    if (fabric_end_before && !dut.fabric_end_rst && fcycle > 4 && !pointers_zero()) begin
      $display("ERROR f%0d: fabric end left reset with pointers AR %0d/%0d, R %0d/%0d (write/read)", fcycle,
               dut.u_ar_fifo.write_bin, dut.u_ar_fifo.read_bin, dut.u_r_fifo.write_bin, dut.u_r_fifo.read_bin);
      errors = errors + 1;
      step_errors = step_errors + 1;
    end
    if (dut.fabric_pointer_rst && (dut.u_ar_fifo.read_bin != 0 || dut.u_r_fifo.write_bin != 0) && !dut.core_end_rst) begin
      $display("ERROR f%0d: fabric end cleared AR read pointer %0d, R write pointer %0d with the core end out of reset", fcycle,
               dut.u_ar_fifo.read_bin, dut.u_r_fifo.write_bin);
      errors = errors + 1;
      step_errors = step_errors + 1;
    end
    fabric_end_before = dut.fabric_end_rst;
  end

  // Returns at a falling edge of the chosen clock such that a pin driven at the next falling
  // edge is first sampled between low and high ps after a rising edge of the other clock.
  task wait_phase(input reg on_core, input integer low, input integer high);
    integer phase;
    begin
      do begin
        if (on_core) begin
          @(negedge core_clk);
          phase = 32'(($time + 833 + 416 - fabric_rise_at) % 1000);
        end else begin
          @(negedge fabric_clk);
          phase = 32'(($time + 3 * fabric_half - core_rise_at) % 833);
        end
      end while (phase < low || phase >= high);
    end
  endtask

  function [8*6-1:0] domain_name(input reg core);
    domain_name = core ? "core" : "fabric";
  endfunction

  // ---------------------------------------------------------------------------------------
  // SEQUENCES
  // ---------------------------------------------------------------------------------------

  task core_cycles(input integer count);
    integer n;
    begin
      for (n = 0; n < count; n = n + 1)
        @(negedge core_clk);
    end
  endtask

  task pulse_core_reset(input integer length);
    begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      if (trace)
        $display("core reset of %0d cycles at %0t, fabric phase %0d ps", length, $time, $time % 1000);
      core_cycles(length);
      core_rst_n = 1'b1;
    end
  endtask

  task pulse_fabric_reset(input integer length);
    integer n;
    begin
      @(negedge fabric_clk);
      fabric_rst_n = 1'b0;
      if (trace)
        $display("fabric reset of %0d cycles at %0t, core phase %0d ps", length, $time, $time % 833);
      for (n = 0; n < length; n = n + 1)
        @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
    end
  endtask

  task settle;
    integer guard;
    integer left;
    begin
      request_percent = 0;
      guard = 0;
      left = 1;
      while (left != 0 && guard < 20000) begin
        core_cycles(1);
        guard = guard + 1;
        left = 0;
        for (bank = 0; bank < 4; bank = bank + 1)
          for (slot = 0; slot < POOL; slot = slot + 1)
            if (pending[bank][slot])
              left = left + 1;
      end
      if (left != 0) begin
        $display("ERROR c%0d: %0d lines never filled", ccycle, left);
        errors = errors + 1;
      end
      core_cycles(200);
      request_percent = 30;
      if (dut.core_end_rst || awaiting_replay) begin
        $display("ERROR c%0d: crossing still in reset or waiting for its replay after settling", ccycle);
        errors = errors + 1;
      end
    end
  endtask

  task expect_no_drops(input integer base, input [8*16-1:0] what);
    begin
      if (drops != base) begin
        $display("ERROR: %0d beats counted as dropped in %0s with a depth-1 router", drops - base, what);
        errors = errors + 1;
      end
    end
  endtask

  task wait_for_last_beat;
    integer guard;
    begin
      guard = 0;
      while (r_state != 2 && guard < 5000) begin
        core_cycles(1);
        guard = guard + 1;
      end
      if (r_state != 2) begin
        $display("ERROR c%0d: the router has had no last beat to send for 5000 cycles", ccycle);
        errors = errors + 1;
      end
    end
  endtask

  task quiet_traffic;
    integer guard;
    begin
      request_percent = 0;
      guard = 0;
      while (out_count != 0 && guard < 2000) begin
        core_cycles(1);
        guard = guard + 1;
      end
    end
  endtask

  integer round;
  integer expected_drops;
  integer base_core;
  integer base_fabric;
  integer base_exits;
  integer base_replays;
  integer base_fill_entries;
  integer base_line_entries;
  integer held_reads;
  integer guard_cycles;
  reg     ar_held;
  integer order;
  integer pair_length;
  integer pair_phase;
  integer pair_offset;
  integer pair_points;
  integer pair_window_points;
  integer pair_failed;
  integer order_points;
  integer order_window_points;
  integer order_failed;
  integer point_errors;
  integer phase_period;
  integer base_unmatched;
  reg     triples;
  integer third_delay;
  integer third_delays;
  localparam PAIR_PHASES = 20;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "all";
    core_cycles(8);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_cycles(40);
    // the release from the first reset brings one replay of its own
    replays = 0;

    if (test_name == "basic" || test_name == "all") begin
      error_percent = 10;
      core_cycles(3000);
      settle();
      error_percent = 0;
      $display("basic: %0d ARs, %0d fills, %0d with an error, %0d unmatched", ar_total, fills, errored, unmatched);
      if (errored == 0 || fills < 100) begin
        $display("ERROR: basic run too thin");
        errors = errors + 1;
      end
    end

    if (test_name == "dropped" || test_name == "all") begin
      expected_drops = drops;
      stray_percent = 5;
      core_cycles(2000);
      stray_percent = 0;
      settle();
      $display("dropped: %0d stray last beats, %0d counted", strays, drops - expected_drops);
      if (drops - expected_drops != strays) begin
        $display("ERROR: %0d stray beats but %0d counted", strays, drops - expected_drops);
        errors = errors + 1;
      end
      strays = 0;
    end

    if (test_name == "core_reset" || test_name == "all") begin
      base_core = core_entries;
      base_fabric = fabric_entries;
      base_exits = core_exits;
      base_replays = replay_pulses;
      expected_drops = drops;
      for (round = 0; round < 24; round = round + 1) begin
        arready_percent = (round % 3 == 0) ? 20 : 90;
        core_cycles(150 + round * 7);
        if (round % 2 == 1)
          wait_for_last_beat();
        pulse_core_reset(1 + (round % 4 == 3 ? 6 : 0));
      end
      core_cycles(300);
      settle();
      $display("core_reset: %0d ARs, %0d fills, %0d unmatched, %0d beats drained, ends entered reset %0d (core) %0d (fabric)",
               ar_total, fills, unmatched, drained_beats, core_entries - base_core, fabric_entries - base_fabric);
      if (drained_beats == 0 || fabric_entries - base_fabric != 24) begin
        $display("ERROR: no beat drained or a core reset did not reach the fabric end");
        errors = errors + 1;
      end
      if (core_exits - base_exits != 24 || replay_pulses - base_replays != 24) begin
        $display("ERROR: 24 core resets gave %0d exits of the core end and %0d replays",
                 core_exits - base_exits, replay_pulses - base_replays);
        errors = errors + 1;
      end
      $display("core_reset: the core end entered reset %0d times with beats waiting in the R FIFO", stays_with_beats);
      if (stays_with_beats == 0) begin
        $display("ERROR: no crossing reset found beats waiting in the R FIFO");
        errors = errors + 1;
      end
      expect_no_drops(expected_drops, "core_reset");
    end

    if (test_name == "fabric_reset" || test_name == "all") begin
      base_core = core_entries;
      base_fabric = fabric_entries;
      base_fill_entries = entries_with_fill;
      base_line_entries = entries_with_line;
      expected_drops = drops;
      replays = 0;
      // banks slow to take fills, so that the crossing reset often finds a line queued
      take_percent = 10;
      for (round = 0; round < 24; round = round + 1) begin
        core_cycles(150 + round * 7);
        if (round % 2 == 1)
          wait_for_last_beat();
        pulse_fabric_reset(1 + (round % 4 == 3 ? 5 : 0));
      end
      core_cycles(300);
      settle();
      $display("fabric_reset: %0d replays, %0d ARs, %0d fills, %0d unmatched, ends entered reset %0d (core) %0d (fabric)",
               replays, ar_total, fills, unmatched, core_entries - base_core, fabric_entries - base_fabric);
      if (core_entries - base_core != 24) begin
        $display("ERROR: a fabric reset did not reach the core end");
        errors = errors + 1;
      end
      if (replays != 24) begin
        $display("ERROR: %0d replays for 24 fabric resets", replays);
        errors = errors + 1;
      end
      $display("fabric_reset: the core end entered reset %0d times with a fill queued and %0d with a line open",
               entries_with_fill - base_fill_entries, entries_with_line - base_line_entries);
      if (entries_with_fill == base_fill_entries || entries_with_line == base_line_entries) begin
        $display("ERROR: no crossing reset found a fill queued or a line open");
        errors = errors + 1;
      end
      $display("fabric_reset: %0d entries of the core end timed from the fabric reset", fabric_entries_timed);
      if (fabric_entries_timed == 0) begin
        $display("ERROR: no entry of the core end was timed from a fabric reset");
        errors = errors + 1;
      end
      take_percent = 60;
      expect_no_drops(expected_drops, "fabric_reset");
    end

    if (test_name == "both_resets" || test_name == "all") begin
      expected_drops = drops;
      for (round = 0; round < 16; round = round + 1) begin
        core_cycles(100 + round * 5);
        fork
          pulse_core_reset(1);
          begin
            #(round * 97);
            pulse_fabric_reset(1);
          end
        join
      end
      core_cycles(300);
      settle();
      $display("both_resets: %0d ARs, %0d fills, %0d unmatched", ar_total, fills, unmatched);
      expect_no_drops(expected_drops, "both_resets");
    end

    if (test_name == "drain" || test_name == "all") begin
      expected_drops = drops;

      // AR held in the output register with no read outstanding: it still leaves after the
      // core reset, and its beats are drained
      settle();
      arready_percent = 0;
      quiet_traffic();
      request_percent = 30;
      core_cycles(30);
      request_percent = 0;
      guard_cycles = 0;
      while (!axi_arvalid && guard_cycles < 2000) begin
        core_cycles(1);
        guard_cycles = guard_cycles + 1;
      end
      ar_held = (out_count == 0);
      pulse_core_reset(1);
      guard_cycles = 0;
      while ((dut.core_end_rst || dut.fabric_end_rst) && guard_cycles < 200) begin
        core_cycles(1);
        guard_cycles = guard_cycles + 1;
      end
      core_cycles(5);
      arready_percent = 70;
      core_cycles(300);
      settle();
      if (!ar_held) begin
        $display("ERROR: drain case 1 found a read outstanding at the reset");
        errors = errors + 1;
      end

      // reads outstanding at a core reset, then a fabric reset before they return: the count
      // clears, the drain ends, and new reads flow
      arready_percent = 100;
      quiet_traffic();
      rvalid_percent = 0;
      request_percent = 30;
      core_cycles(60);
      request_percent = 0;
      core_cycles(20);
      held_reads = out_count;
      pulse_core_reset(1);
      core_cycles(30);
      pulse_fabric_reset(1);
      rvalid_percent = 80;
      arready_percent = 70;
      core_cycles(300);
      settle();
      $display("drain: AR held alone %0d, %0d reads forgotten by the router", ar_held, held_reads);
      if (held_reads == 0) begin
        $display("ERROR: drain case 2 had no read outstanding");
        errors = errors + 1;
      end
      expect_no_drops(expected_drops, "drain");
    end

    // Each order of two resets at 20 phases, with a second reset of 1 or 2 cycles started in
    // every cycle of its clock from the fall of the first request until its acknowledge has
    // fallen. Errors are charged to the point in which they appear.
    // reset_triples takes the two orders of one domain, and resets the other domain for three
    // of its cycles beside the second reset, from the same count of its own edges, or two
    // edges later, so that the other side wants a reset while the first acknowledge is stale.
    if (test_name == "reset_pairs" || test_name == "reset_triples") begin
      triples = (test_name == "reset_triples");
      third_delays = triples ? 2 : 1;
      expected_drops = drops;
      base_unmatched = unmatched;
      pair_points = 0;
      pair_window_points = 0;
      pair_failed = 0;
      for (order = 0; order < (triples ? 2 : 4); order = order + 1) begin
        pair_first_core = (order == 0 || order == 2);
        pair_second_core = (order == 0 || order == 3);
        phase_period = pair_first_core ? 1000 : 833;
        order_points = 0;
        order_window_points = 0;
        order_failed = 0;
        for (pair_length = 1; pair_length <= 2; pair_length = pair_length + 1) begin
          for (pair_phase = 0; pair_phase < PAIR_PHASES * third_delays; pair_phase = pair_phase + 1) begin
            third_delay = 2 * (pair_phase / PAIR_PHASES);
            pair_offset = 0;
            pair_in_window = 1'b1;
            while (pair_in_window && pair_offset < 24) begin
              point_errors = errors;
              core_cycles(60);

              // FIRST RESET
              wait_phase(pair_first_core, (pair_phase % PAIR_PHASES) * phase_period / PAIR_PHASES,
                         (pair_phase % PAIR_PHASES + 1) * phase_period / PAIR_PHASES);
              if (pair_first_core) begin
                pulse_core_reset(1);
                wait (dut.core_pend === 1'b0);
              end else begin
                pulse_fabric_reset(1);
                wait (dut.fabric_pend === 1'b0);
              end

              // SECOND RESET
              pair_seen = 1'b0;
              pair_in_window = 1'b0;
              fork
                if (pair_second_core) begin
                  repeat (pair_offset) @(negedge core_clk);
                  pair_armed = 1'b1;
                  pulse_core_reset(pair_length);
                end else begin
                  repeat (pair_offset) @(negedge fabric_clk);
                  pair_armed = 1'b1;
                  pulse_fabric_reset(pair_length);
                end
                if (triples) begin
                  if (pair_second_core) begin
                    repeat (pair_offset + third_delay) @(negedge fabric_clk);
                    pulse_fabric_reset(3);
                  end else begin
                    repeat (pair_offset + third_delay) @(negedge core_clk);
                    pulse_core_reset(3);
                  end
                end
              join
              if (!pair_seen) begin
                $display("ERROR c%0d: the probe missed the second reset", ccycle);
                errors = errors + 1;
              end

              // BOTH ENDS BACK AND REPLAYED
              guard_cycles = 0;
              core_cycles(4);
              while ((dut.core_end_rst || dut.fabric_end_rst || awaiting_replay) && guard_cycles < 3000) begin
                core_cycles(1);
                guard_cycles = guard_cycles + 1;
              end
              if (guard_cycles == 3000) begin
                $display("ERROR c%0d: crossing still in reset or waiting for its replay 3000 cycles after the second reset", ccycle);
                errors = errors + 1;
              end
              core_cycles(40);

              $display("%0s: %0s then %0s, second reset %0d cycles, phase %0d, offset %0d: %0s%0s",
                       test_name, domain_name(pair_first_core), domain_name(pair_second_core), pair_length, pair_phase, pair_offset,
                       pair_in_window ? "request down, acknowledge up" : "acknowledge already down",
                       errors != point_errors ? ", FAILED" : "");
              order_points = order_points + 1;
              if (pair_in_window)
                order_window_points = order_window_points + 1;
              if (errors != point_errors)
                order_failed = order_failed + 1;
              if (pair_offset == 0 && !pair_in_window) begin
                $display("ERROR: %0s then %0s at phase %0d: the first point missed the window",
                         domain_name(pair_first_core), domain_name(pair_second_core), pair_phase);
                errors = errors + 1;
              end
              pair_offset = pair_offset + 1;
            end
            settle();
          end
        end
        $display("%0s: %0s then %0s, %0d points, %0d in the window, %0d failed",
                 test_name, domain_name(pair_first_core), domain_name(pair_second_core), order_points, order_window_points, order_failed);
        pair_points = pair_points + order_points;
        pair_window_points = pair_window_points + order_window_points;
        pair_failed = pair_failed + order_failed;
      end
      $display("%0s: %0d points, %0d in the window, %0d failed, %0d ARs, %0d fills, %0d unmatched",
               test_name, pair_points, pair_window_points, pair_failed, ar_total, fills, unmatched - base_unmatched);
      if (unmatched != base_unmatched) begin
        $display("ERROR: %0d fills matched no pending line", unmatched - base_unmatched);
        errors = errors + 1;
      end
      expect_no_drops(expected_drops, test_name);
    end

    if (errors == 0)
      $display("PASS tb_axi_rd %0s", test_name);
    else
      $display("FAIL tb_axi_rd %0s (%0d errors)", test_name, errors);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL tb_axi_rd time-out");
    $finish;
  end

endmodule
