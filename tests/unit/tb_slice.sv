// Directed bench for the ports, both crossbars and the configuration unit, with hit-only banks.
`timescale 1ps/1ps

module tb_slice;

  // CLOCKS AND RESETS
  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg fabric_rst_n = 1'b0;

  always begin
    #416 core_clk = 1'b1;
    #417 core_clk = 1'b0;
  end

  always #500 fabric_clk = ~fabric_clk;

  // DUT
  wire [15:0]   req_valid;
  wire [15:0]   req_ready;
  wire [639:0]  req_addr;
  wire [127:0]  req_id;
  wire [15:0]   resp_valid;
  wire [127:0]  resp_id;
  wire [1023:0] resp_data;
  wire [35:0]   scan_out;
  wire          axi_arvalid;
  wire [39:0]   axi_araddr;
  wire [33:0]   axi_arid;
  wire [7:0]    axi_arlen;
  wire [2:0]    axi_arsize;
  wire [1:0]    axi_arburst;
  wire          axi_rready;
  reg           axi_arready = 1'b0;
  reg           axi_rvalid = 1'b0;
  reg  [255:0]  axi_rdata = 256'd0;
  reg  [33:0]   axi_rid = 34'd0;
  reg           axi_rlast = 1'b0;

  scb_slice dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_addr     (req_addr),
    .req_id       (req_id),
    .resp_valid   (resp_valid),
    .resp_id      (resp_id),
    .resp_data    (resp_data),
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
    .axi_rresp    (2'd0),
    .axi_rlast    (axi_rlast)
  );

  // EXPECTED WORD
  function [63:0] word_of(input [39:0] addr);
    reg [31:0] key;
    begin
      key = addr[39:8];
      word_of = {key, 8'h5A, 13'd0, addr[5:3], 6'd0, addr[7:6]} ^ {key[15:0], key[31:16], 32'hC0FFEE11};
    end
  endfunction


  // MEMORY BEHIND THE AXI4 PORT
  // Lines come back in any order after a random delay, with their two beats back to back.
  // Only the banks that miss (the real bank, not the hit-only stand-in) use it.
  reg  [33:0]   read_line [0:255];
  integer       read_ready_at [0:255];
  integer       reads = 0;
  integer       fcycle = 0;
  integer       beat_state = 0;
  integer       beat_index = 0;
  integer       sl;
  integer       offset;

  function [255:0] beat_of(input [33:0] line, input integer beat);
    integer w;
    begin
      for (w = 0; w < 4; w = w + 1)
        beat_of[64*w +: 64] = word_of({line, beat[0], w[1:0], 3'd0});
    end
  endfunction

  always @(posedge fabric_clk) begin
    fcycle <= fcycle + 1;
    if (axi_arvalid && axi_arready) begin
      read_line[reads] = axi_arid;
      read_ready_at[reads] = fcycle + 10 + ($urandom % 30);
      reads = reads + 1;
    end
    if (axi_rvalid && axi_rready) begin
      if (beat_state == 1) begin
        beat_state = 2;
      end else begin
        read_line[beat_index] = read_line[reads - 1];
        read_ready_at[beat_index] = read_ready_at[reads - 1];
        reads = reads - 1;
        beat_state = 0;
      end
    end
    if (beat_state == 0 && reads > 0) begin
      offset = $urandom % reads;
      for (sl = 0; sl < reads; sl = sl + 1)
        if (beat_state == 0 && read_ready_at[(sl + offset) % reads] <= fcycle) begin
          beat_index = (sl + offset) % reads;
          beat_state = 1;
        end
    end
    axi_rvalid <= (beat_state != 0);
    axi_rid <= read_line[beat_index];
    axi_rlast <= (beat_state == 2);
    axi_rdata <= beat_of(read_line[beat_index], (beat_state == 2) ? 1 : 0);
    axi_arready <= ($urandom % 4) != 0;
    if (!fabric_rst_n) begin
      reads = 0;
      beat_state = 0;
      axi_rvalid <= 1'b0;
    end
  end

  // TEST CONTROL
  integer       errors = 0;
  integer       cycle = 0;
  reg [8*16-1:0] test_name;
  integer       mode = 0;            // engine traffic pattern
  integer       shift = 0;
  integer       load_percent = 100;
  integer       pool = 0;            // lines a bank is asked for, 0 for any
  reg [15:0]    engine_on = 16'd0;
  reg           manual0 = 1'b0;      // port 0 driven by the configuration tasks

  localparam MODE_QUADRANT = 1;
  localparam MODE_RANDOM = 2;
  localparam MODE_BANK = 3;          // every port to bank 'shift'
  localparam MODE_LINE = 4;          // one line a port in bank 'shift'

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ENGINES
  reg  [15:0]   eng_valid = 16'd0;
  reg  [639:0]  eng_addr = 640'd0;
  reg  [127:0]  eng_id = 128'd0;
  reg           man_valid = 1'b0;
  reg  [39:0]   man_addr = 40'd0;
  reg  [7:0]    man_id = 8'd0;

  assign req_valid = manual0 ? {eng_valid[15:1], man_valid} : eng_valid;
  assign req_addr = manual0 ? {eng_addr[639:40], man_addr} : eng_addr;
  assign req_id = manual0 ? {eng_id[127:8], man_id} : eng_id;

  reg  [255:0]  busy_id [0:15];
  reg  [63:0]   expect_data [0:4095];
  integer       accept_cycle [0:4095];
  integer       accepted = 0;
  integer       answered = 0;
  integer       accepted_window = 0;
  integer       window_on = 0;
  integer       max_latency = 0;
  integer       min_latency = 1000;
  integer       bank_answers [0:3];
  integer       p;
  integer       n;

  initial begin
    for (p = 0; p < 16; p = p + 1)
      busy_id[p] = 256'd0;
    for (p = 0; p < 4; p = p + 1)
      bank_answers[p] = 0;
  end

  function [7:0] free_id(input integer port, input integer seed);
    integer i;
    reg found;
    begin
      free_id = 8'd0;
      found = 1'b0;
      for (i = 0; i < 256; i = i + 1)
        if (!found && !busy_id[port][(seed + i) % 256]) begin
          free_id = (seed + i) % 256;
          found = 1'b1;
        end
    end
  endfunction

  function [39:0] make_addr(input integer port);
    reg [1:0] bank;
    reg [39:0] a;
    begin
      a = {$random, $random};
      a[39:36] = a[39:36] & 4'h7;      // stay out of the configuration window
      if (pool != 0)
        a[39:8] = $urandom % pool;
      if (mode == MODE_LINE)
        a[39:8] = port + 32'h100;
      case (mode)
        MODE_QUADRANT: bank = (port / 4 + shift) % 4;
        MODE_BANK:     bank = shift;
        MODE_LINE:     bank = shift;
        default:       bank = a[7:6];
      endcase
      a[7:6] = bank;
      make_addr = a;
    end
  endfunction

  integer k;

  always @(posedge core_clk) begin
    // A core reset drops every outstanding request.
    if (!core_rst_n && cycle > 20) begin
      for (k = 0; k < 16; k = k + 1)
        busy_id[k] = 256'd0;
      answered = accepted;
    end

    // ACCEPTS
    for (k = 0; k < 16; k = k + 1) begin
      if (req_valid[k] && req_ready[k] && !(k == 0 && manual0)) begin
        if (busy_id[k][req_id[8*k +: 8]]) begin
          $display("ERROR %0d: port %0d reused id %0d", cycle, k, req_id[8*k +: 8]);
          errors = errors + 1;
        end
        busy_id[k][req_id[8*k +: 8]] = 1'b1;
        expect_data[256*k + req_id[8*k +: 8]] = word_of(req_addr[40*k +: 40]);
        accept_cycle[256*k + req_id[8*k +: 8]] = cycle;
        accepted = accepted + 1;
        if (window_on != 0)
          accepted_window = accepted_window + 1;
      end
    end

    // RESPONSES
    for (k = 0; k < 16; k = k + 1) begin
      if (resp_valid[k] && !(k == 0 && manual0)) begin
        n = 256 * k + resp_id[8*k +: 8];
        if (!busy_id[k][resp_id[8*k +: 8]]) begin
          $display("ERROR %0d: port %0d response for id %0d not outstanding", cycle, k, resp_id[8*k +: 8]);
          errors = errors + 1;
        end else begin
          if (resp_data[64*k +: 64] !== expect_data[n]) begin
            $display("ERROR %0d: port %0d id %0d data %h expected %h", cycle, k, resp_id[8*k +: 8],
                     resp_data[64*k +: 64], expect_data[n]);
            errors = errors + 1;
          end
          if (cycle - accept_cycle[n] > max_latency)
            max_latency = cycle - accept_cycle[n];
          if (cycle - accept_cycle[n] < min_latency)
            min_latency = cycle - accept_cycle[n];
          busy_id[k][resp_id[8*k +: 8]] = 1'b0;
          answered = answered + 1;
        end
      end
    end

    // NEXT REQUESTS
    for (k = 0; k < 16; k = k + 1) begin
      if (engine_on[k] && ($urandom % 100) < load_percent) begin
        if (!eng_valid[k] || req_ready[k]) begin
          eng_valid[k] <= 1'b1;
          eng_addr[40*k +: 40] <= make_addr(k);
          eng_id[8*k +: 8] <= free_id(k, $urandom % 256);
        end
      end else if (!engine_on[k] || req_ready[k] || ($urandom % 4) == 0) begin
        eng_valid[k] <= 1'b0;
      end
    end
  end

  // A new request may reuse an ID in the same cycle its response arrives, so the id is taken
  // from the state after this edge's responses; free_id runs before they are cleared, which is
  // only conservative.

  // PORT CONTENTION COVERAGE
  integer two_lane_cycles = 0;
  integer cover_port;
  integer cover_bank;
  integer heads;

  always @(posedge core_clk) begin
    for (cover_port = 0; cover_port < 16; cover_port = cover_port + 1) begin
      heads = 0;
      for (cover_bank = 0; cover_bank < 4; cover_bank = cover_bank + 1)
        if (lane_head_valid(cover_port / 4, cover_bank) && lane_head_port(cover_port / 4, cover_bank) == cover_port % 4)
          heads = heads + 1;
      if (heads >= 2)
        two_lane_cycles = two_lane_cycles + 1;
    end
  end

  function lane_head_valid(input integer quad, input integer bank);
    case (quad * 4 + bank)
      0:  lane_head_valid = dut.u_resp_xbar.g_quad[0].head_valid[0];
      1:  lane_head_valid = dut.u_resp_xbar.g_quad[0].head_valid[1];
      2:  lane_head_valid = dut.u_resp_xbar.g_quad[0].head_valid[2];
      3:  lane_head_valid = dut.u_resp_xbar.g_quad[0].head_valid[3];
      4:  lane_head_valid = dut.u_resp_xbar.g_quad[1].head_valid[0];
      5:  lane_head_valid = dut.u_resp_xbar.g_quad[1].head_valid[1];
      6:  lane_head_valid = dut.u_resp_xbar.g_quad[1].head_valid[2];
      7:  lane_head_valid = dut.u_resp_xbar.g_quad[1].head_valid[3];
      8:  lane_head_valid = dut.u_resp_xbar.g_quad[2].head_valid[0];
      9:  lane_head_valid = dut.u_resp_xbar.g_quad[2].head_valid[1];
      10: lane_head_valid = dut.u_resp_xbar.g_quad[2].head_valid[2];
      11: lane_head_valid = dut.u_resp_xbar.g_quad[2].head_valid[3];
      12: lane_head_valid = dut.u_resp_xbar.g_quad[3].head_valid[0];
      13: lane_head_valid = dut.u_resp_xbar.g_quad[3].head_valid[1];
      14: lane_head_valid = dut.u_resp_xbar.g_quad[3].head_valid[2];
      default: lane_head_valid = dut.u_resp_xbar.g_quad[3].head_valid[3];
    endcase
  endfunction

  function [1:0] lane_head_port(input integer quad, input integer bank);
    reg [303:0] words;
    reg [3:0]   target;
    begin
      case (quad)
        0: words = dut.u_resp_xbar.g_quad[0].head_word;
        1: words = dut.u_resp_xbar.g_quad[1].head_word;
        2: words = dut.u_resp_xbar.g_quad[2].head_word;
        default: words = dut.u_resp_xbar.g_quad[3].head_word;
      endcase
      target = words[76*bank+72 +: 4];
      lane_head_port = target[3] ? 2'd3 : target[2] ? 2'd2 : target[1] ? 2'd1 : 2'd0;
    end
  endfunction

  // Hits reported by each bank, counted in the bench.
  integer hit_total [0:3];
  integer last_ready_cycle = 0;
  integer last_bank_busy = 0;

  initial begin
    for (p = 0; p < 4; p = p + 1)
      hit_total[p] = 0;
  end

  // CONFIGURATION ACCESS
  reg  [63:0]   cfg_result;
  integer       cfg_accept_cycle;
  integer       cfg_resp_cycle;

  // The tasks drive and sample at the falling edge. The label of the next rising edge is then
  // the value of cycle.
  task cfg_access(input write, input [6:0] register, input [15:0] data, input [2:0] rsvd_high,
                  input [5:0] rsvd_low);
    reg done;
    integer waited;
    begin
      @(negedge core_clk);
      man_valid = 1'b1;
      man_addr = {4'hF, write, rsvd_high, data, rsvd_low, register, 3'd0};
      man_id = man_id + 8'd1;
      done = 1'b0;
      while (!done) begin
        @(negedge core_clk);
        if (req_ready[0])
          done = 1'b1;
      end
      cfg_accept_cycle = cycle;
      @(negedge core_clk);
      man_valid = 1'b0;
      done = 1'b0;
      waited = 0;
      while (!done && waited < 2000) begin
        waited = waited + 1;
        if (resp_valid[0]) begin
          done = 1'b1;
          cfg_result = resp_data[63:0];
          cfg_resp_cycle = cycle;
          if (resp_id[7:0] !== man_id) begin
            $display("ERROR %0d: configuration response id %0d, expected %0d", cycle, resp_id[7:0], man_id);
            errors = errors + 1;
          end
        end else begin
          if (req_ready[0]) begin
            $display("ERROR %0d: port 0 ready while a configuration access is pending", cycle);
            errors = errors + 1;
          end
          @(negedge core_clk);
        end
      end
      if (!done) begin
        $display("ERROR %0d: no configuration response", cycle);
        errors = errors + 1;
      end
    end
  endtask

  task expect_cfg(input [32:0] value, input [8*24-1:0] what);
    begin
      if (cfg_result !== {31'd0, value}) begin
        $display("ERROR %0d: %0s returned %h, expected %h", cycle, what, cfg_result, {31'd0, value});
        errors = errors + 1;
      end
    end
  endtask

  task cfg_read(input [6:0] register);
    cfg_access(1'b0, register, 16'd0, 3'd0, 6'd0);
  endtask

  task cfg_write(input [6:0] register, input [15:0] data);
    cfg_access(1'b1, register, data, 3'd0, 6'd0);
  endtask

  // HELPERS
  task wait_cycles(input integer count);
    integer i;
    begin
      for (i = 0; i < count; i = i + 1)
        @(posedge core_clk);
    end
  endtask

  task drain;
    integer guard;
    begin
      engine_on = 16'd0;
      guard = 0;
      while (answered != accepted && guard < 5000) begin
        @(posedge core_clk);
        guard = guard + 1;
      end
      if (answered != accepted) begin
        $display("ERROR %0d: %0d requests never answered", cycle, accepted - answered);
        errors = errors + 1;
      end
      wait_cycles(4);
    end
  endtask

  task measure(input integer cycles, output real rate);
    integer start;
    begin
`ifdef REAL_BANK
      wait_cycles(2000);
`else
      wait_cycles(200);
`endif
      accepted_window = 0;
      window_on = 1;
      start = cycle;
      wait_cycles(cycles);
      window_on = 0;
      rate = accepted_window * 1.0 / (cycle - start);
    end
  endtask

  // TESTS
  real    rate;
  integer base;
  integer r;
  integer a;

  task test_latency;
    integer b;
    integer pass;
    begin
      // The first pass brings the lines in where the banks miss.
      for (pass = 0; pass < 2; pass = pass + 1) begin
        max_latency = 0;
        min_latency = 1000;
        for (p = 0; p < 16; p = p + 1) begin
          for (b = 0; b < 4; b = b + 1) begin
            mode = MODE_LINE;
            shift = b;
            engine_on[p] = 1'b1;
            @(posedge core_clk);
            engine_on[p] = 1'b0;
            wait_cycles(12);
          end
        end
        drain();
      end
      $display("FIGURE hit_latency_cycles %0d (min %0d)", max_latency, min_latency);
      if (max_latency != 7 || min_latency != 7) begin
        $display("ERROR: uncontended hit latency %0d to %0d, expected 7", min_latency, max_latency);
        errors = errors + 1;
      end
    end
  endtask

  task test_quadrant;
    begin
`ifdef REAL_BANK
      // Every line of the pool is brought in first, so that the windows below see hits only.
      mode = MODE_RANDOM;
      load_percent = 100;
      engine_on = 16'hFFFF;
      wait_cycles(4000);
      drain();
`endif
      for (shift = 0; shift < 4; shift = shift + 1) begin
        mode = MODE_QUADRANT;
        load_percent = 100;
        engine_on = 16'hFFFF;
        measure(2000, rate);
        $display("quadrant q to bank (q+%0d)%%4: %f accepted a cycle", shift, rate);
        if (rate < 3.99) begin
          $display("ERROR: quadrant mapping %0d accepts %f a cycle, expected 4", shift, rate);
          errors = errors + 1;
        end
        drain();
      end
      mode = MODE_BANK;
      shift = 2;
      engine_on = 16'hFFFF;
      measure(1000, rate);
      $display("every port to bank 2: %f accepted a cycle", rate);
      if (rate < 0.99) begin
        $display("ERROR: one bank accepts %f a cycle, expected 1", rate);
        errors = errors + 1;
      end
      drain();
    end
  endtask

  task test_random;
    integer round;
    begin
      mode = MODE_RANDOM;
      for (round = 0; round < 6; round = round + 1) begin
        load_percent = 30 + 14 * round;
        engine_on = 16'hFFFF;
        for (r = 0; r < 400; r = r + 1) begin
          @(posedge core_clk);
`ifndef REAL_BANK
          dut.g_bank[0].u_bank.hold = ($urandom % 8) == 0;
          dut.g_bank[1].u_bank.hold = ($urandom % 3) == 0;
          dut.g_bank[2].u_bank.hold = 1'b0;
          dut.g_bank[3].u_bank.hold = ($urandom % 16) == 0;
`endif
        end
`ifndef REAL_BANK
        dut.g_bank[0].u_bank.hold = 1'b0;
        dut.g_bank[1].u_bank.hold = 1'b0;
        dut.g_bank[3].u_bank.hold = 1'b0;
`endif
        drain();
      end
      $display("random: %0d requests, %0d cycles with two or more lane heads for one port", accepted, two_lane_cycles);
      if (two_lane_cycles == 0) begin
        $display("ERROR: no cycle with two lanes answering one port");
        errors = errors + 1;
      end
    end
  endtask

  task test_backpressure;
    integer stalled;
    begin
      mode = MODE_BANK;
      shift = 2;
      load_percent = 100;
`ifndef REAL_BANK
      dut.g_bank[2].u_bank.hold = 1'b1;
`endif
      engine_on = 16'hFFFF;
      base = accepted;
      wait_cycles(60);
      stalled = accepted;
      wait_cycles(20);
      stalled = accepted - stalled;
      // Every port holds three (head and skid) and every channel three entries.
      if (stalled != 0 || accepted - base != 16 * 3 + 4 * 3) begin
        $display("ERROR: with the bank held %0d accepted in total, %0d in the last 20 cycles", accepted - base, stalled);
        errors = errors + 1;
      end
      if (req_ready != 16'd0) begin
        $display("ERROR: ready %h with every queue full", req_ready);
        errors = errors + 1;
      end
      $display("backpressure: %0d requests held with the bank stalled", accepted - base);
`ifndef REAL_BANK
      dut.g_bank[2].u_bank.hold = 1'b0;
`endif
      wait_cycles(100);
      drain();
    end
  endtask

  task test_reset(input integer length);
    integer edge_a;
    integer edge_r;
    integer e;
    integer accepted_at;
    begin
      mode = MODE_RANDOM;
      load_percent = 100;
      engine_on = 16'hFFFF;
      wait_cycles(50);

      // Keep every valid high across the asserting edge.
      @(negedge core_clk);
      core_rst_n = 1'b0;
      edge_a = cycle;
      for (e = 0; e < length; e = e + 1)
        @(negedge core_clk);
      core_rst_n = 1'b1;
      edge_r = cycle;
      accepted_at = -1;

      for (e = 0; e < 12; e = e + 1) begin
        @(negedge core_clk);
        if (req_ready != 16'd0 && accepted_at < 0)
          accepted_at = cycle;
      end
      // Ready is seen at the edge that ends the cycle in which it is high.
      if (accepted_at != edge_r + 4) begin
        $display("ERROR: after a %0d-cycle reset the first accepting edge is %0d, expected r+4 = %0d",
                 length, accepted_at, edge_r + 4);
        errors = errors + 1;
      end else begin
        $display("reset of %0d cycles: a = %0d, r = %0d, first accepting edge %0d",
                 length, edge_a, edge_r, accepted_at);
      end
      wait_cycles(100);
      drain();
    end
  endtask

  // Checks that run through every reset: nothing accepted and no response from edge a on.
  reg     prev_pin = 1'b0;
  integer reset_edge = -100;
  integer release_edge = -100;

  always @(posedge core_clk) begin
    if (!core_rst_n && prev_pin)
      reset_edge = cycle;
    if (core_rst_n && !prev_pin)
      release_edge = cycle;
    prev_pin = core_rst_n;
    if ((!core_rst_n || cycle <= release_edge + 3) && cycle > 20) begin
      if ((req_valid & req_ready) != 16'd0) begin
        $display("ERROR %0d: request accepted during or right after a core reset", cycle);
        errors = errors + 1;
      end
    end
    if (cycle > 20 && (reset_edge > release_edge || cycle <= release_edge + 10)) begin
      if (resp_valid != 16'd0) begin
        $display("ERROR %0d: resp_valid %h during a core reset", cycle, resp_valid);
        errors = errors + 1;
      end
    end
  end

  task test_config;
    integer b;
    integer fall;
    begin
      // Counters and registers start from a core reset.
      @(negedge core_clk);
      core_rst_n = 1'b0;
      wait_cycles(3);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      wait_cycles(8);
      manual0 = 1'b1;

      // RESET VALUES
      cfg_read(7'h00);
      expect_cfg({1'b1, 32'h1}, "CTRL");
      cfg_read(7'h01);
      expect_cfg({1'b1, 32'h9E37}, "SEED0");
      cfg_read(7'h02);
      expect_cfg({1'b1, 32'h79B9}, "SEED1");
      cfg_read(7'h03);
      expect_cfg({1'b1, 32'h4}, "LIMIT");
      cfg_read(7'h04);
      expect_cfg({1'b1, 32'h04}, "INFO");
      $display("read latency: accepted at %0d, response sampled at %0d", cfg_accept_cycle, cfg_resp_cycle);
      for (b = 8; b < 19; b = b + 1) begin
        cfg_read(b[6:0]);
        expect_cfg({1'b1, 32'h0}, "counter");
      end

      // REFUSALS
      cfg_read(7'h05);
      expect_cfg({1'b0, 32'h0}, "register 5");
      cfg_read(7'h13);
      expect_cfg({1'b0, 32'h0}, "register 0x13");
      cfg_access(1'b0, 7'h01, 16'd0, 3'd4, 6'd0);
      expect_cfg({1'b0, 32'h9E37}, "reserved high");
      cfg_access(1'b0, 7'h01, 16'd0, 3'd0, 6'd1);
      expect_cfg({1'b0, 32'h9E37}, "reserved low");
      cfg_write(7'h04, 16'h0055);
      expect_cfg({1'b0, 32'h04}, "write INFO");
      cfg_write(7'h08, 16'h0055);
      expect_cfg({1'b0, 32'h0}, "write HITS");
      cfg_write(7'h01, 16'h1234);
      expect_cfg({1'b0, 32'h9E37}, "guarded write while enabled");

      // COUNTERS AFTER TRAFFIC
      mode = MODE_RANDOM;
      load_percent = 60;
      engine_on = 16'hFFFE;
      wait_cycles(300);
      drain();
      for (b = 0; b < 4; b = b + 1) begin
        cfg_read(7'h08 + b[6:0]);
        if (cfg_result[31:0] != count_bank_hits(b)) begin
          $display("ERROR: HITS[%0d] = %0d, bank reported %0d", b, cfg_result[31:0], count_bank_hits(b));
          errors = errors + 1;
        end
      end
      $display("HITS read back: %0d %0d %0d %0d", hit_total[0], hit_total[1], hit_total[2], hit_total[3]);

      // DISABLE WITH TRAFFIC
      mode = MODE_RANDOM;
      load_percent = 100;
      engine_on = 16'hFFFE;
      wait_cycles(20);
      cfg_write(7'h00, 16'h0000);
      expect_cfg({1'b1, 32'h0}, "CTRL write 0");
      $display("enable write: accepted at %0d, response sampled at %0d", cfg_accept_cycle, cfg_resp_cycle);
      fall = last_ready_cycle;
      if (fall >= cfg_resp_cycle) begin
        $display("ERROR: port ready until %0d, response at %0d", fall, cfg_resp_cycle);
        errors = errors + 1;
      end

      // GUARDED WRITE RIGHT AFTER THE DISABLE, WITH REQUESTS STILL IN FLIGHT
`ifdef REAL_BANK
      // A real bank may still hold an entry whose second read is outstanding after every
      // request has been answered, so the write waits until every bank reports empty.
      r = 0;
      while ((dut.bank_empty != 4'hF || !dut.fill_empty) && r < 5000) begin
        @(posedge core_clk);
        r = r + 1;
      end
`endif
      cfg_write(7'h01, 16'h1234);
      expect_cfg({1'b1, 32'h1234}, "SEED0 write");
      $display("guarded write: accepted at %0d, response sampled at %0d, last bank activity %0d",
               cfg_accept_cycle, cfg_resp_cycle, last_bank_busy);
      if (cfg_resp_cycle - last_bank_busy < 8) begin
        $display("ERROR: guarded write answered %0d cycles after the last bank activity",
                 cfg_resp_cycle - last_bank_busy);
        errors = errors + 1;
      end
      for (b = 0; b < 4; b = b + 1)
        if (dut.bank_seed0[16*b +: 16] !== 16'h1234) begin
          $display("ERROR: bank %0d seed0 %h at the response", b, dut.bank_seed0[16*b +: 16]);
          errors = errors + 1;
        end
      cfg_write(7'h02, 16'hBEEF);
      expect_cfg({1'b1, 32'hBEEF}, "SEED1 write");
      cfg_write(7'h03, 16'h0005);
      expect_cfg({1'b0, 32'h4}, "LIMIT 5");
      cfg_write(7'h03, 16'h0002);
      expect_cfg({1'b1, 32'h2}, "LIMIT 2");
      if (dut.bank_limit[8:6] !== 3'd2) begin
        $display("ERROR: bank 2 limit %0d at the response", dut.bank_limit[8:6]);
        errors = errors + 1;
      end

      // REFUSED WHEN A BANK HOLDS AN ENTRY
`ifndef REAL_BANK
      dut.g_bank[2].u_bank.pending = 1'b1;
      cfg_write(7'h01, 16'h4321);
      expect_cfg({1'b0, 32'h1234}, "SEED0 with a pending entry");
      dut.g_bank[2].u_bank.pending = 1'b0;
`endif

      // PORT 0 KEEPS ACCEPTING WHILE DISABLED
      engine_on = 16'd0;
      wait_cycles(10);
      if (req_ready[15:1] != 15'd0) begin
        $display("ERROR: ports 1 to 15 ready %h while disabled", req_ready[15:1]);
        errors = errors + 1;
      end

      // ENABLE AGAIN
      cfg_write(7'h00, 16'h0003);
      expect_cfg({1'b1, 32'h1}, "CTRL write 3 (A0 stash reads 0)");
      wait_cycles(4);
      if (req_ready[15:1] != 15'h7FFF) begin
        $display("ERROR: ports 1 to 15 ready %h after enable", req_ready[15:1]);
        errors = errors + 1;
      end
      manual0 = 1'b0;
      drain();
    end
  endtask


  always @(posedge core_clk) begin
    if (!dut.rst_n_cfg) begin
      hit_total[0] = 0;
      hit_total[1] = 0;
      hit_total[2] = 0;
      hit_total[3] = 0;
    end
    if (dut.stat_hit[0]) hit_total[0] = hit_total[0] + 1;
    if (dut.stat_hit[1]) hit_total[1] = hit_total[1] + 1;
    if (dut.stat_hit[2]) hit_total[2] = hit_total[2] + 1;
    if (dut.stat_hit[3]) hit_total[3] = hit_total[3] + 1;
  end

  function integer count_bank_hits(input integer bank);
    count_bank_hits = hit_total[bank];
  endfunction


  always @(posedge core_clk) begin
    if (req_ready[15:1] != 15'd0)
      last_ready_cycle = cycle;
    if (dut.bank_quiet != 4'hF || dut.xbar_busy)
      last_bank_busy = cycle;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "all";
    if (!$value$plusargs("pool=%d", pool))
      pool = 0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    wait_cycles(6);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_cycles(10);

    if (test_name == "latency" || test_name == "all")
      test_latency();
    if (test_name == "quadrant" || test_name == "all")
      test_quadrant();
    if (test_name == "random" || test_name == "all")
      test_random();
`ifndef REAL_BANK
    if (test_name == "backpressure" || test_name == "all")
      test_backpressure();
`endif
    if (test_name == "reset" || test_name == "all") begin
      test_reset(1);
      test_reset(2);
      test_reset(5);
    end
    if (test_name == "config" || test_name == "all")
      test_config();

    $display("%0d requests accepted, %0d answered, %0d errors", accepted, answered, errors);
    if (errors == 0)
      $display("PASS tb_slice %0s", test_name);
    else
      $display("FAIL tb_slice %0s", test_name);
    $finish;
  end

  initial begin
    #400000000;
    $display("FAIL tb_slice time-out");
    $finish;
  end

endmodule
