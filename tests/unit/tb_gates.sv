// Bench of the macro clock gates of two banks, one under the bank testbench and one under random inputs and scan.
`timescale 1ns/1ps

module tb_gates;

  // TRAFFIC BANK
  // The bank testbench runs the test of +test= and ends the simulation
  scb_bank_tb u_traffic ();

  // SCAN BANK
  // Random requests, reads, fills, replays and resets, with intervals of scan_en. Its
  // responses are not checked.
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg  [3:0]   req_valid = 4'd0;
  reg  [187:0] req_data = 188'd0;
  wire [3:0]   req_take;
  wire         lane_valid;
  wire [3:0]   lane_port;
  wire [7:0]   lane_id;
  wire [63:0]  lane_data;
  reg  [3:0]   lane_credit = 4'd0;
  reg  [2:0]   limit = 3'd2;
  reg          stash_enable = 1'b1;
  wire         ar_valid;
  wire [31:0]  ar_key;
  reg          ar_ready = 1'b0;
  reg          fill_valid = 1'b0;
  reg  [31:0]  fill_key = 32'd0;
  reg  [511:0] fill_data = 512'd0;
  reg          fill_error = 1'b0;
  wire         fill_take;
  reg          replay = 1'b0;

  localparam [15:0] SEED0 = 16'h9E37;
  localparam [15:0] SEED1 = 16'h79B9;

  always #0.5 clk = ~clk;

  /* verilator lint_off PINCONNECTEMPTY */
  scb_bank u_scan_bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_take        (req_take),
    .lane_valid      (lane_valid),
    .lane_port       (lane_port),
    .lane_id         (lane_id),
    .lane_data       (lane_data),
    .lane_credit     (lane_credit),
    .cfg_seed0       (SEED0),
    .cfg_seed1       (SEED1),
    .cfg_limit       (limit),
    .cfg_stash_en    (stash_enable),
    .stat_hit        (),
    .stat_miss       (),
    .stat_unmatched  (),
    .stat_fill_error (),
    .quiet           (),
    .empty           (),
    .ar_valid        (ar_valid),
    .ar_key          (ar_key),
    .ar_ready        (ar_ready),
    .fill_valid      (fill_valid),
    .fill_key        (fill_key),
    .fill_data       (fill_data),
    .fill_error      (fill_error),
    .fill_take       (fill_take),
    .replay          (replay)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // REQUESTS
  // Forty lines over four sets, so that lines are evicted, misses merge and insertions
  // displace. A head stays until it is taken. Requests stop for a while before each scan
  // interval, so that the miss unit drains and its gates are closed.
  reg          requests_on = 1'b1;
  reg          fills_on = 1'b1;
  reg          replays_on = 1'b1;
  reg          replay_now = 1'b0;
  reg          reads_stopped = 1'b0;
  reg  [31:0]  hold_keys [0:3];
  integer      hold_requests = 0;      // held entry test lines still to be requested
  integer      hold_fills = 0;         // fills of them to be offered now
  integer      hold_filled = 0;
  reg  [3:0]   taken = 4'd0;
  reg          fill_taken = 1'b0;
  reg  [31:0]  reads [0:63];
  integer      read_count = 0;
  integer      quadrant;
  integer      pick;
  reg  [31:0]  key;

  always @(posedge clk) begin
    taken <= req_take;
    fill_taken <= fill_take;
    lane_credit <= lane_valid ? (4'd1 << lane_port[3:2]) : 4'd0;
    if (rst_n && ar_valid && ar_ready && read_count < 64) begin
      reads[read_count] = ar_key;
      read_count = read_count + 1;
    end
  end

  always @(negedge clk) begin
    for (quadrant = 0; quadrant < 4; quadrant = quadrant + 1) begin
      if ((!req_valid[quadrant] || taken[quadrant]) && quadrant == 0 && hold_requests > 0) begin
        req_valid[0] = 1'b1;
        req_data[46:0] = {hold_keys[4 - hold_requests], 3'd0, 2'd0, 2'd0, 8'(hold_requests)};
        hold_requests = hold_requests - 1;
      end else if (!req_valid[quadrant] || taken[quadrant]) begin
        key = {21'd0, 4'($urandom % 10), 7'($urandom % 4)};
        req_valid[quadrant] = requests_on && ($urandom % 10) < 6;
        req_data[47 * quadrant +: 47] = {key, 3'($urandom), 2'(quadrant), 2'($urandom), 8'($urandom)};
      end
    end
    ar_ready = !reads_stopped && ($urandom % 2);

    // FILLS
    if (fill_taken)
      fill_valid = 1'b0;
    if (!fill_valid && hold_fills > 0) begin
      fill_key = hold_keys[hold_filled];
      hold_filled = hold_filled + 1;
      hold_fills = hold_fills - 1;
      fill_valid = 1'b1;
      fill_data = {16{$urandom}};
      fill_error = 1'b0;
    end else if (!fill_valid && fills_on && ($urandom % 10) < 3) begin
      if (read_count > 0 && ($urandom % 20) != 0) begin
        pick = $urandom % read_count;
        fill_key = reads[pick];
        reads[pick] = reads[read_count - 1];
        read_count = read_count - 1;
      end else begin
        fill_key = {21'd0, 4'($urandom % 10), 7'($urandom % 4)};
      end
      fill_valid = 1'b1;
      fill_data = {16{$urandom}};
      fill_error = ($urandom % 20) == 0;
    end

    replay = replay_now || (replays_on && ($urandom % 400) == 0);
    replay_now = 1'b0;
  end

  // HELD ENTRY WITHOUT A RETRY
  // One new line on free slots, then three that share both indexes, leave an entry held with
  // the stash off, fills stopped and every read issued, and the table read gate must stay
  // closed. A replay in that wait, the retry that a fill sets inside a replay scan with reads
  // stopped, and above limit 0 the run that the retry starts are each the only term for a
  // cycle or more.
  integer     hold_limit = 4;
  integer     hold_tests = 0;
  integer     hold_errors = 0;
  integer     waited;
  reg  [31:0] next_key = 32'h0001_0000;  // above the forty lines of the random requests
  reg  [31:0] swapped;
  reg  [4:0]  hold_index0;
  reg  [4:0]  hold_index1;
  integer     found;

  task hold_error(input string text);
    hold_errors = hold_errors + 1;
    $display("ERROR held entry test %0d: %0s", hold_tests + 1, text);
  endtask

  function logic free_slots(input [31:0] key);
    free_slots = !u_scan_bank.u_mshr.valid0[u_scan_bank.u_mshr.hash0(key, SEED0)]
                 && !u_scan_bank.u_mshr.valid1[u_scan_bank.u_mshr.hash1(key, SEED1)];
  endfunction

  task hold_test;
    begin
      requests_on = 1'b0;
      waited = 0;
      while ((req_valid != 4'd0 || u_scan_bank.u_mshr.held_valid || u_scan_bank.queue_count != 3'd0
              || u_scan_bank.s3_miss || u_scan_bank.miss_busy) && waited < 5000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (waited == 5000)
        hold_error("the scan bank did not settle in 5000 cycles");

      fills_on = 1'b0;
      replays_on = 1'b0;
      stash_enable = 1'b0;
      limit = hold_limit[2:0];
      while (fill_valid)
        @(negedge clk);

      // lines on free slots, the last three on the same two
      while (!free_slots(next_key))
        next_key = next_key + 1;
      hold_keys[0] = next_key;
      next_key = next_key + 1;
      while (!free_slots(next_key) || u_scan_bank.u_mshr.hash0(next_key, SEED0) == u_scan_bank.u_mshr.hash0(hold_keys[0], SEED0)
             || u_scan_bank.u_mshr.hash1(next_key, SEED1) == u_scan_bank.u_mshr.hash1(hold_keys[0], SEED1))
        next_key = next_key + 1;
      hold_keys[1] = next_key;
      hold_index0 = u_scan_bank.u_mshr.hash0(next_key, SEED0);
      hold_index1 = u_scan_bank.u_mshr.hash1(next_key, SEED1);
      found = 2;
      while (found < 4) begin
        next_key = next_key + 1;
        if (u_scan_bank.u_mshr.hash0(next_key, SEED0) == hold_index0 && u_scan_bank.u_mshr.hash1(next_key, SEED1) == hold_index1) begin
          hold_keys[found] = next_key;
          found = found + 1;
        end
      end
      next_key = next_key + 1;
      hold_requests = 4;

      waited = 0;
      while (!u_scan_bank.u_mshr.held_valid && waited < 200) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (!u_scan_bank.u_mshr.held_valid)
        hold_error("no entry held 200 cycles after the requests");
      repeat (20) @(negedge clk);
      replay_now = 1'b1;
      @(negedge clk);
      waited = 0;
      while (u_scan_bank.u_mshr.replay_scan && waited < 2000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (u_scan_bank.u_mshr.replay_scan)
        hold_error("the replay scan did not end within 2000 cycles");
      repeat (20) @(negedge clk);
      if (!u_scan_bank.u_mshr.held_valid || u_scan_bank.u_mshr.retry_pending)
        hold_error("the held entry did not wait without a retry");

      // first line's fill in a replay scan
      reads_stopped = 1'b1;
      replay_now = 1'b1;
      hold_filled = 0;
      hold_fills = 1;
      waited = 0;
      while ((hold_filled == 0 || fill_valid) && waited < 200) begin
        @(negedge clk);
        waited = waited + 1;
      end
      repeat (2) @(negedge clk);
      if (!u_scan_bank.u_mshr.held_valid || !u_scan_bank.u_mshr.retry_pending || !u_scan_bank.u_mshr.replay_scan)
        hold_error("no retry waiting for the replay scan after the first fill");
      reads_stopped = 1'b0;
      waited = 0;
      while ((u_scan_bank.u_mshr.retry_pending || u_scan_bank.u_mshr.run) && waited < 2000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      repeat (20) @(negedge clk);
      if (!u_scan_bank.u_mshr.held_valid || u_scan_bank.u_mshr.retry_pending)
        hold_error("no entry held without a retry after the first retry");

      // held line filled last
      for (found = 1; found < 3; found = found + 1) begin
        if (hold_keys[found] == u_scan_bank.u_mshr.held_key) begin
          swapped = hold_keys[3];
          hold_keys[3] = hold_keys[found];
          hold_keys[found] = swapped;
        end
      end
      hold_fills = 3;
      waited = 0;
      while (u_scan_bank.u_mshr.held_valid && waited < 2000) begin
        @(negedge clk);
        waited = waited + 1;
      end
      if (u_scan_bank.u_mshr.held_valid)
        hold_error("the held entry was not retried within 2000 cycles of the fills");
      fills_on = 1'b1;
      replays_on = 1'b1;
      requests_on = 1'b1;
      hold_tests = hold_tests + 1;
    end
  endtask

  // SCAN AND RESET SCHEDULE
  // Each interval of scan_en holds every macro gate open. One in four is followed by a
  // core reset, and one more comes inside a reset.
  integer phase;
  reg     schedule_done = 1'b0;

  initial begin
    if (!$value$plusargs("limit=%d", hold_limit))
      hold_limit = 4;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (phase = 0; phase < 12; phase = phase + 1) begin
      repeat (40 + $urandom % 120) @(negedge clk);
      if (phase % 4 == 1) begin
        hold_test;
        repeat (20) @(negedge clk);
      end
      requests_on = phase % 2;
      repeat (60) @(negedge clk);
      scan_en = 1'b1;
      repeat (2 + $urandom % 20) @(negedge clk);
      scan_en = 1'b0;
      requests_on = 1'b1;
      if (phase % 4 == 3) begin
        rst_n = 1'b0;
        repeat (1 + $urandom % 3) @(negedge clk);
        rst_n = 1'b1;
      end
      limit = $urandom % 5;
      stash_enable = $urandom % 2;
    end
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    scan_en = 1'b0;
    rst_n = 1'b1;
    schedule_done = 1'b1;
  end

  // CHECKERS
  // Nine ports of each bank. The tag SRAM is ungated, so its clock must pulse in every cycle.
`define BANK_GATES(prefix, label, bank) \
  gate_check #(.NAME({label, " tag clk"})) prefix``_tag ( \
    .clk (bank.clk), .rst_n (bank.rst_n), .scan_en (bank.scan_en), .gate_enable (1'b1), \
    .port_enable (bank.u_tag.u_ram.ce_in), .gated_clock (bank.u_tag.u_ram.clk)); \
  gate_check #(.NAME({label, " data low clk"})) prefix``_data_low ( \
    .clk (bank.clk), .rst_n (bank.rst_n), .scan_en (bank.scan_en), .gate_enable (bank.u_data_low.enable), \
    .port_enable (bank.u_data_low.u_ram.ce_in), .gated_clock (bank.u_data_low.u_ram.clk)); \
  gate_check #(.NAME({label, " data high clk"})) prefix``_data_high ( \
    .clk (bank.clk), .rst_n (bank.rst_n), .scan_en (bank.scan_en), .gate_enable (bank.u_data_high.enable), \
    .port_enable (bank.u_data_high.u_ram.ce_in), .gated_clock (bank.u_data_high.u_ram.clk)); \
  gate_check #(.NAME({label, " table 0 rclk"})) prefix``_table0_read ( \
    .clk (bank.clk), .rst_n (bank.rst_n), .scan_en (bank.scan_en), .gate_enable (bank.u_mshr.table_read_open), \
    .port_enable (bank.u_mshr.u_table0.u_rf.ren_in), .gated_clock (bank.u_mshr.u_table0.u_rf.rclk)); \
  gate_check #(.NAME({label, " table 0 wclk"})) prefix``_table0_write ( \
    .clk (bank.clk), .rst_n (bank.rst_n), .scan_en (bank.scan_en), .gate_enable (bank.u_mshr.table_write_open), \
    .port_enable (bank.u_mshr.u_table0.u_rf.wen_in), .gated_clock (bank.u_mshr.u_table0.u_rf.wclk)); \
  gate_check #(.NAME({label, " table 1 rclk"})) prefix``_table1_read ( \
    .clk (bank.clk), .rst_n (bank.rst_n), .scan_en (bank.scan_en), .gate_enable (bank.u_mshr.table_read_open), \
    .port_enable (bank.u_mshr.u_table1.u_rf.ren_in), .gated_clock (bank.u_mshr.u_table1.u_rf.rclk)); \
  gate_check #(.NAME({label, " table 1 wclk"})) prefix``_table1_write ( \
    .clk (bank.clk), .rst_n (bank.rst_n), .scan_en (bank.scan_en), .gate_enable (bank.u_mshr.table_write_open), \
    .port_enable (bank.u_mshr.u_table1.u_rf.wen_in), .gated_clock (bank.u_mshr.u_table1.u_rf.wclk)); \
  gate_check #(.NAME({label, " store rclk"})) prefix``_store_read ( \
    .clk (bank.clk), .rst_n (bank.rst_n), .scan_en (bank.scan_en), .gate_enable (bank.u_subentry.read_open), \
    .port_enable (bank.u_subentry.u_store.u_rf.ren_in), .gated_clock (bank.u_subentry.u_store.u_rf.rclk)); \
  gate_check #(.NAME({label, " store wclk"})) prefix``_store_write ( \
    .clk (bank.clk), .rst_n (bank.rst_n), .scan_en (bank.scan_en), .gate_enable (bank.u_mshr.store_write_open), \
    .port_enable (bank.u_subentry.u_store.u_rf.wen_in), .gated_clock (bank.u_subentry.u_store.u_rf.wclk));

  `BANK_GATES(traffic, "traffic bank", u_traffic.dut)
  `BANK_GATES(scan, "scan bank", u_scan_bank)

  // GATE REGISTER RULES
  // Each of the four gate registers must equal its rule on the terms of the cycle before,
  // in every cycle, so a register that opens more often than the rule fails as well.
`define BANK_RULES(prefix, label, bank) \
  gate_rules #(.NAME(label)) prefix``_rules ( \
    .clk (bank.clk), .rst_n (bank.rst_n), \
    .lookup_valid (bank.u_mshr.l1_valid), .lookup_op (bank.u_mshr.l1_op), \
    .stash_hit (|(bank.u_mshr.l1_stash_hit & bank.u_mshr.stash_valid)), \
    .slot0_full (bank.u_mshr.valid0[bank.u_mshr.l1_index0]), .slot1_full (bank.u_mshr.valid1[bank.u_mshr.l1_index1]), \
    .issue (bank.u_mshr.issue), .issue_op (bank.u_mshr.issue_op), .run (bank.u_mshr.run), .replay (bank.replay), \
    .unissued (|(bank.u_mshr.valid0 & ~bank.u_mshr.issued0) || |(bank.u_mshr.valid1 & ~bank.u_mshr.issued1)), \
    .held_valid (bank.u_mshr.held_valid), .retry_pending (bank.u_mshr.retry_pending), \
    .fill_valid (bank.fill_valid), .miss_waiting (bank.queue_count != 3'd0 || bank.s3_miss), \
    .walk_start (bank.line_load), .row_ready (bank.u_subentry.row_ready), \
    .table_read_open (bank.u_mshr.table_read_open), .table_write_open (bank.u_mshr.table_write_open), \
    .store_read_open (bank.u_subentry.read_open), .store_write_open (bank.u_mshr.store_write_open));

  `BANK_RULES(traffic, "traffic bank", u_traffic.dut)
  `BANK_RULES(scan, "scan bank", u_scan_bank)

  // IDLE MISS UNIT
  // After a cycle in which the miss unit, its queue and the walker had nothing to do, with no
  // fill offered and no replay, every miss table and subentry store gate must be closed, or
  // the gates save nothing in a hit stream.
  integer idle_cycles = 0;
  integer idle_errors = 0;

`define IDLE_CHECK(label, bank) \
  reg label``_idle_before = 1'b0; \
  always @(posedge bank.clk) begin \
    if (bank.rst_n && label``_idle_before && !bank.scan_en) begin \
      idle_cycles = idle_cycles + 1; \
      if (bank.u_mshr.table_read_open || bank.u_mshr.table_write_open || bank.u_mshr.store_write_open \
          || bank.u_subentry.read_open) begin \
        idle_errors = idle_errors + 1; \
        if (idle_errors <= 5) \
          $display("ERROR %0s: gate open after an idle cycle (table read %b, table write %b, store read %b, store write %b)", \
                   `"label`", bank.u_mshr.table_read_open, bank.u_mshr.table_write_open, \
                   bank.u_subentry.read_open, bank.u_mshr.store_write_open); \
      end \
    end \
    label``_idle_before <= !bank.pending && !bank.miss_busy && !bank.fill_busy && bank.queue_count == 3'd0 \
                           && !bank.s3_miss && !bank.walk_busy && !bank.fill_valid && !bank.replay; \
  end

  `IDLE_CHECK(traffic, u_traffic.dut)
  `IDLE_CHECK(scan, u_scan_bank)

  // VERDICT
  // The bank testbench ends the run, so the checkers report from here. Every gated port
  // must see its own enable under traffic and be opened by scan_en alone in the scan bank.
  integer errors = 0;
  integer gate_errors;
  integer gate_ports;
  integer gate_scans;
  integer rule_errors;
  integer held_closed;
  integer run_alone;
  integer replay_alone;
  integer retry_alone;

`define TALLY(gate, needs_port, needs_scan) \
  gate.report(gate_errors, gate_ports, gate_scans); \
  errors = errors + gate_errors; \
  if ((needs_port && gate_ports == 0) || (needs_scan && gate_scans == 0)) begin \
    errors = errors + 1; \
    $display("ERROR: %0s not covered", gate.NAME); \
  end

  final begin
    `TALLY(traffic_tag, 1, 0)
    `TALLY(traffic_data_low, 1, 0)
    `TALLY(traffic_data_high, 1, 0)
    `TALLY(traffic_table0_read, 1, 0)
    `TALLY(traffic_table0_write, 1, 0)
    `TALLY(traffic_table1_read, 1, 0)
    `TALLY(traffic_table1_write, 1, 0)
    `TALLY(traffic_store_read, 1, 0)
    `TALLY(traffic_store_write, 1, 0)
    `TALLY(scan_tag, 0, 0)
    `TALLY(scan_data_low, 0, 1)
    `TALLY(scan_data_high, 0, 1)
    `TALLY(scan_table0_read, 0, 1)
    `TALLY(scan_table0_write, 0, 1)
    `TALLY(scan_table1_read, 0, 1)
    `TALLY(scan_table1_write, 0, 1)
    `TALLY(scan_store_read, 0, 1)
    `TALLY(scan_store_write, 0, 1)
    traffic_rules.report(rule_errors, held_closed, run_alone, replay_alone, retry_alone);
    errors = errors + rule_errors;
    scan_rules.report(rule_errors, held_closed, run_alone, replay_alone, retry_alone);
    errors = errors + rule_errors;
    if (held_closed < 3 || replay_alone < 3 || retry_alone < 3 || (hold_limit != 0 && run_alone < 3)) begin
      errors = errors + 1;
      $display("ERROR: scan bank table read gate not covered (%0d cycles held without a retry, alone: run %0d, replay %0d, retry %0d)",
               held_closed, run_alone, replay_alone, retry_alone);
    end
    $display("held entry tests: %0d of 3, %0d errors", hold_tests, hold_errors);
    errors = errors + hold_errors;
    if (hold_tests != 3) begin
      errors = errors + 1;
      $display("ERROR: %0d held entry tests of 3 ran before the test ended", hold_tests);
    end
    $display("idle cycles checked: %0d, %0d errors", idle_cycles, idle_errors);
    errors = errors + idle_errors;
    if (idle_cycles == 0) begin
      errors = errors + 1;
      $display("ERROR: no idle cycle checked");
    end
    if (!schedule_done) begin
      errors = errors + 1;
      $display("ERROR: the scan bank's schedule did not finish before the test ended");
    end
    if (u_traffic.errors != 0) begin
      errors = errors + 1;
      $display("ERROR: the bank testbench failed with %0d errors", u_traffic.errors);
    end
    if (errors == 0)
      $display("PASS tb_gates %0s", u_traffic.test_name);
    else
      $display("FAIL tb_gates %0s (%0d errors)", u_traffic.test_name, errors);
  end

endmodule
