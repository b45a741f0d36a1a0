// Unit testbench of one cache bank with a memory, fill queue and lane model.
`timescale 1ns/1ps
module scb_bank_tb;

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  integer cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT PORTS
  reg  [3:0]   req_valid;
  reg  [187:0] req_data;
  wire [3:0]   req_take;
  wire         lane_valid;
  wire [3:0]   lane_port;
  wire [7:0]   lane_id;
  wire [63:0]  lane_data;
  reg  [3:0]   lane_credit;
  reg  [15:0]  cfg_seed0 = 16'h9E37;
  reg  [15:0]  cfg_seed1 = 16'h79B9;
  reg  [2:0]   cfg_limit = 3'd4;
  wire         stat_hit;
  wire         stat_miss;
  wire         stat_unmatched;
  wire         stat_fill_error;
  wire         quiet;
  wire         empty;
  wire         ar_valid;
  wire [31:0]  ar_key;
  reg          ar_ready;
  reg          fill_valid;
  reg  [31:0]  fill_key;
  reg  [511:0] fill_data;
  reg          fill_error;
  wire         fill_take;
  reg          replay;

  scb_bank dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_take        (req_take),
    .lane_valid      (lane_valid),
    .lane_port       (lane_port),
    .lane_id         (lane_id),
    .lane_data       (lane_data),
    .lane_credit     (lane_credit),
    .cfg_seed0       (cfg_seed0),
    .cfg_seed1       (cfg_seed1),
    .cfg_limit       (cfg_limit),
    .cfg_stash_en    (1'b0),
    .stat_hit        (stat_hit),
    .stat_miss       (stat_miss),
    .stat_unmatched  (stat_unmatched),
    .stat_fill_error (stat_fill_error),
    .quiet           (quiet),
    .empty           (empty),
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

  // MEMORY CONTENTS
  function [63:0] memory_word;
    input [31:0] key;
    input [2:0]  word;
    begin
      memory_word = {key, 3'd0, word, ~key[25:0]};
    end
  endfunction

  function [511:0] memory_line;
    input [31:0] key;
    integer w;
    begin
      for (w = 0; w < 8; w = w + 1)
        memory_line[64 * w +: 64] = memory_word(key, w[2:0]);
    end
  endfunction

  // ERRORS
  integer errors = 0;
  reg [8*16-1:0] test_name;

  task automatic fail;
    input [8*96-1:0] text;
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR at cycle %0d: %0s", cycle, text);
    end
  endtask

  // REQUEST SOURCES
  // One FIFO of requests per quadrant; its head is presented to the bank.
  localparam SOURCE_DEPTH = 4096;
  reg  [46:0] source [0:4*SOURCE_DEPTH-1];
  integer source_head [0:3];
  integer source_tail [0:3];
  reg  [3:0] source_enable;
  reg  [7:0] next_id [0:15];

  integer q;

  always @* begin
    for (q = 0; q < 4; q = q + 1) begin
      req_valid[q] = source_enable[q] && (source_head[q] != source_tail[q]);
      req_data[47 * q +: 47] = source[q * SOURCE_DEPTH + (source_head[q] % SOURCE_DEPTH)];
    end
  end

  task request;
    input [3:0]  port;
    input [31:0] key;
    input [2:0]  word;
    integer quadrant;
    begin
      quadrant = port / 4;
      source[quadrant * SOURCE_DEPTH + (source_tail[quadrant] % SOURCE_DEPTH)] = {key, word, port, next_id[port]};
      source_tail[quadrant] = source_tail[quadrant] + 1;
      next_id[port] = next_id[port] + 8'd1;
    end
  endtask

  // SCOREBOARD
  reg         out_valid [0:4095];
  reg  [31:0] out_key [0:4095];
  reg  [2:0]  out_word [0:4095];
  integer     out_cycle [0:4095];
  integer     taken = 0;
  integer     answered = 0;
  integer     hits = 0;
  integer     misses = 0;
  integer     unmatched = 0;
  integer     fill_errors = 0;
  integer     last_latency = 0;
  integer     walk_words = 0;
  reg  [46:0] taken_request;
  reg  [11:0] slot;

  always @(posedge clk) begin
    if (rst_n) begin
      for (q = 0; q < 4; q = q + 1) begin
        if (req_take[q]) begin
          if (!req_valid[q])
            fail("take without a head");
          taken_request = req_data[47 * q +: 47];
          slot = {taken_request[11:8], taken_request[7:0]};
          if (out_valid[slot]) begin
            fail("request ID reused while outstanding");
            $display("  port %0d id %0d key %h taken at %0d", slot[11:8], slot[7:0], out_key[slot], out_cycle[slot]);
          end
          out_valid[slot] <= 1'b1;
          out_key[slot] <= taken_request[46:15];
          out_word[slot] <= taken_request[14:12];
          out_cycle[slot] <= cycle;
          source_head[q] <= source_head[q] + 1;
          taken = taken + 1;
        end
      end
      if ((req_take & (req_take - 4'd1)) != 4'd0)
        fail("two takes in one cycle");
      if (lane_valid) begin
        slot = {lane_port, lane_id};
        if (!out_valid[slot]) begin
          fail("response without a request");
        end else begin
          if (lane_data != memory_word(out_key[slot], out_word[slot]))
            fail("wrong response data");
          out_valid[slot] <= 1'b0;
          last_latency = cycle - out_cycle[slot];
          answered = answered + 1;
        end
      end
      if (stat_hit)
        hits = hits + 1;
      if (stat_miss)
        misses = misses + 1;
      if (stat_unmatched)
        unmatched = unmatched + 1;
      if (stat_fill_error)
        fill_errors = fill_errors + 1;
      if (dut.walk_send)
        walk_words = walk_words + 1;
    end
  end

  // TRACE
  reg trace = 1'b0;

  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (req_take != 4'd0)
        $display("%0d take %b", cycle, req_take);
      if (lane_valid)
        $display("%0d lane port %0d id %0d data %h", cycle, lane_port, lane_id, lane_data);
      if (ar_valid && ar_ready)
        $display("%0d read %h", cycle, ar_key);
      if (fill_take)
        $display("%0d fill taken %h match %0d", cycle, fill_key, dut.fill_match);
      if (stat_hit || stat_miss)
        $display("%0d lookup hit %0d miss %0d", cycle, stat_hit, stat_miss);
    end
  end

  // LANE CREDITS
  // A credit comes back a set number of cycles after its word was on the lane, unless the
  // test holds the quadrant's credits. Each quadrant keeps a FIFO of due cycles.
  integer credit_delay = 3;
  reg [3:0] hold_credit;
  integer due_cycle [0:255];
  integer due_head [0:3];
  integer due_tail [0:3];

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= 4'd0;
      for (q = 0; q < 4; q = q + 1) begin
        due_head[q] = 0;
        due_tail[q] = 0;
      end
    end else begin
      if (lane_valid) begin
        q = lane_port[3:2];
        due_cycle[q * 64 + due_tail[q] % 64] = cycle + credit_delay;
        due_tail[q] = due_tail[q] + 1;
      end
      for (q = 0; q < 4; q = q + 1) begin
        if (!hold_credit[q] && due_head[q] != due_tail[q] && due_cycle[q * 64 + due_head[q] % 64] <= cycle) begin
          lane_credit[q] <= 1'b1;
          due_head[q] = due_head[q] + 1;
        end else begin
          lane_credit[q] <= 1'b0;
        end
      end
    end
  end

  // READS AND FILLS
  // Reads handed over wait a random latency, then enter the one-line fill queue in any order.
  localparam READS = 256;
  reg         read_valid [0:READS-1];
  reg  [31:0] read_key [0:READS-1];
  integer     read_due [0:READS-1];
  integer     ar_count = 0;
  integer     ar_ready_percent = 100;
  integer     fill_min = 10;
  integer     fill_span = 40;
  reg         fills_enabled;
  reg  [31:0] error_key;
  reg         error_armed;
  integer     ar_seen [0:255];         // reads of the keys 0 to 255 handed over
  integer     r;
  integer     pick;
  integer     oldest;

  always @(posedge clk) begin
    if (!rst_n)
      ar_ready <= 1'b0;
    else
      ar_ready <= ($urandom % 100) < ar_ready_percent;
  end

  // Called from more than one process, so it keeps its own variables
  task automatic add_read;
    input [31:0] key;
    input integer latency;
    integer slot_index;
    integer free_slot;
    begin
      free_slot = -1;
      for (slot_index = 0; slot_index < READS; slot_index = slot_index + 1) begin
        if (!read_valid[slot_index] && free_slot < 0)
          free_slot = slot_index;
      end
      if (free_slot < 0) begin
        fail("read table of the testbench full");
      end else begin
        read_valid[free_slot] = 1'b1;
        read_key[free_slot] = key;
        read_due[free_slot] = cycle + latency;
        if (trace)
          $display("%0d add %h slot %0d due %0d", cycle, key, free_slot, read_due[free_slot]);
      end
    end
  endtask

  integer     error_percent = 0;
  reg         replayed = 1'b0;         // a fabric reset happened in this test
  integer     repeated_reads = 0;

  always @(posedge clk) begin
    if (rst_n && ar_valid && ar_ready) begin
      for (r = 0; r < READS; r = r + 1) begin
        if (read_valid[r] && read_key[r] == ar_key) begin
          if (replayed)
            repeated_reads = repeated_reads + 1;
          else
            fail("second read of a line with a read outstanding");
        end
      end
      if (fill_valid && fill_key == ar_key && !replayed)
        fail("read of a line whose fill is waiting");
      add_read(ar_key, fill_min + ($urandom % fill_span));
      ar_count = ar_count + 1;
      if (ar_key < 256)
        ar_seen[ar_key] = ar_seen[ar_key] + 1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else if (fill_valid && !fill_take) begin
      fill_valid <= 1'b1;
    end else begin
      fill_valid <= 1'b0;
      if (fills_enabled) begin
        // mostly the oldest read that is due, sometimes a random one
        pick = -1;
        oldest = -1;
        for (r = 0; r < READS; r = r + 1) begin
          if (read_valid[r] && read_due[r] <= cycle) begin
            if (oldest < 0 || read_due[r] < read_due[oldest])
              oldest = r;
            if (pick < 0 || ($urandom % 4) == 0)
              pick = r;
          end
        end
        if (($urandom % 4) != 0)
          pick = oldest;
        if (pick >= 0) begin
          if (trace)
            $display("%0d offer %h due %0d", cycle, read_key[pick], read_due[pick]);
          read_valid[pick] = 1'b0;
          fill_valid <= 1'b1;
          fill_key <= read_key[pick];
          fill_data <= memory_line(read_key[pick]);
          fill_error <= (error_armed && read_key[pick] == error_key) || ($urandom % 100) < error_percent;
          if (error_armed && read_key[pick] == error_key)
            error_armed = 1'b0;
        end
      end
    end
    if (rst_n && fill_take && !fill_valid)
      fail("fill taken while none is offered");
  end

  // INVARIANTS
  integer run_steps = 0;
  integer fills_waiting_on_run = 0;
  integer fills_after_run = 0;
  integer run_end_cycle = -100;
  integer max_run = 0;
  integer held_cycles = 0;
  integer walk_wait = 0;
  integer max_walk_wait = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_mshr.held_valid && req_take != 4'd0)
        fail("take while an entry is held");
      if (dut.u_mshr.held_valid)
        held_cycles = held_cycles + 1;
      if (dut.u_mshr.run)
        run_steps = run_steps + 1;
      else
        run_steps = 0;
      if (run_steps > max_run)
        max_run = run_steps;
      if (dut.u_mshr.run && dut.u_mshr.step_count > cfg_limit)
        fail("displacement beyond the limit");
      if (dut.u_mshr.l1_valid && dut.u_mshr.run)
        fail("lookup during an insertion run");
      if (fill_valid && dut.u_mshr.run)
        fills_waiting_on_run = fills_waiting_on_run + 1;
      if (dut.u_mshr.run)
        run_end_cycle = cycle;
      if (dut.u_mshr.l1_fill && cycle - run_end_cycle <= 2)
        fills_after_run = fills_after_run + 1;
      if (dut.walk_valid && !dut.walk_send)
        walk_wait = walk_wait + 1;
      else
        walk_wait = 0;
      if (walk_wait > max_walk_wait)
        max_walk_wait = walk_wait;
    end
  end

  // Progress watchdog: dumps the bank state when nothing moves for 3000 cycles
  integer idle_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && (req_take != 4'd0 || lane_valid || fill_take || (ar_valid && ar_ready) || (empty && req_valid == 4'd0)))
      idle_cycles = 0;
    else
      idle_cycles = idle_cycles + 1;
    if (idle_cycles == 3000) begin
      fail("no progress for 3000 cycles");
      $display("  req_valid %b credit %h queue %0d held %0d retry %0d run %0d l1 %0d replay %0d", req_valid, dut.credit, dut.queue_count, dut.u_mshr.held_valid, dut.u_mshr.retry_pending, dut.u_mshr.run, dut.u_mshr.l1_valid, dut.u_mshr.replay_scan);
      $display("  free rows %0d walker busy %0d valid0 %h valid1 %h issued0 %h issued1 %h", dut.free_rows, dut.walk_busy, dut.u_mshr.valid0, dut.u_mshr.valid1, dut.u_mshr.issued0, dut.u_mshr.issued1);
      $display("  ar_valid %0d ar_key %h fill_valid %0d fill_key %h fill_ready %0d lock %0d hash_valid %0d", ar_valid, ar_key, fill_valid, fill_key, dut.fill_ready, dut.u_mshr.fill_lock, dut.u_mshr.fill_hash_valid);
      $display("  held key %h issued %0d index %0d %0d", dut.u_mshr.held_key, dut.u_mshr.held_issued, dut.u_mshr.held_index0, dut.u_mshr.held_index1);
      for (r = 0; r < READS; r = r + 1) begin
        if (read_valid[r])
          $display("  read waiting %h due %0d", read_key[r], read_due[r]);
      end
      $display("FAIL %0s with %0d errors", test_name, errors);
      $fatal(1, "bank made no progress");
    end
  end

  // No unknown control output after reset, and known data beside every valid
  always @(posedge clk) begin
    if (rst_n) begin
      if ((^{req_take, lane_valid, ar_valid, fill_take, stat_hit, stat_miss, stat_unmatched, stat_fill_error, quiet, empty}) === 1'bx)
        begin
          fail("unknown control output");
          if (errors <= 3)
            $display("  take %b lane %b read %b fill %b status %b%b%b%b quiet %b empty %b", req_take, lane_valid, ar_valid, fill_take, stat_hit, stat_miss, stat_unmatched, stat_fill_error, quiet, empty);
        end
      if (lane_valid && (^{lane_port, lane_id, lane_data}) === 1'bx)
        fail("unknown response");
      if (ar_valid && (^ar_key) === 1'bx)
        fail("unknown read key");
    end
  end

  // A line is held in one way only
  integer set;
  reg [63:0] tag_word;

  task check_tags;
    begin
      for (set = 0; set < 128; set = set + 1) begin
        tag_word = dut.u_tag.u_ram.mem[set];
        if (dut.valid_way0[set] && dut.valid_way1[set] && tag_word[24:0] == tag_word[56:32])
          fail("line held in two ways");
      end
    end
  endtask

  // Every request held in the tables or waiting is one the testbench still expects
  integer outstanding;
  integer index;

  task count_outstanding;
    begin
      outstanding = 0;
      for (index = 0; index < 4096; index = index + 1) begin
        if (out_valid[index])
          outstanding = outstanding + 1;
      end
    end
  endtask

  function integer queued;
    input integer unused;
    integer quadrant;
    begin
      queued = unused;
      for (quadrant = 0; quadrant < 4; quadrant = quadrant + 1)
        queued = queued + source_tail[quadrant] - source_head[quadrant];
    end
  endfunction

  // TEST STEPS
  task wait_cycles;
    input integer count;
    begin
      repeat (count) @(posedge clk);
    end
  endtask

  task drain;
    input integer limit;
    integer waited;
    begin
      waited = 0;
      count_outstanding;
      while ((outstanding + queued(0) != 0 || !empty) && waited < limit) begin
        @(posedge clk);
        waited = waited + 1;
        if (waited % 64 == 0)
          count_outstanding;
      end
      wait_cycles(4);
      count_outstanding;
      if (outstanding != 0)
        fail("requests left unanswered");
      if (!empty)
        fail("bank not empty after the drain");
      if (hits + misses != taken)
        fail("hit and miss pulses do not add up to the requests taken");
      check_tags;
    end
  endtask

  task reset_bank;
    begin
      rst_n = 1'b0;
      replay = 1'b0;
      source_enable = 4'hf;
      hold_credit = 4'd0;
      fills_enabled = 1'b1;
      error_armed = 1'b0;
      for (q = 0; q < 4; q = q + 1) begin
        source_head[q] = 0;
        source_tail[q] = 0;
      end
      for (index = 0; index < 4096; index = index + 1)
        out_valid[index] = 1'b0;
      for (r = 0; r < READS; r = r + 1)
        read_valid[r] = 1'b0;
      for (index = 0; index < 256; index = index + 1)
        ar_seen[index] = 0;
      wait_cycles(3);
      @(negedge clk);
      rst_n = 1'b1;
      @(posedge clk);
    end
  endtask

  // Keys of distinct lines spread over the sets
  function [31:0] line_key;
    input integer number;
    begin
      line_key = number;
    end
  endfunction

  // TESTS
  integer k;
  integer count_before;
  integer seed;

  // Hit latency: take to lane in three cycles
  task test_latency;
    begin
      request(4'd1, 32'h0000_1234, 3'd5);
      drain(2000);
      if (misses != 1 || hits != 0)
        fail("first access not a single miss");
      request(4'd1, 32'h0000_1234, 3'd2);
      drain(200);
      if (last_latency != 3)
        fail("hit latency not 3 cycles");
      $display("hit latency %0d cycles from take to lane", last_latency);
      request(4'd6, 32'h0000_1234, 3'd7);
      drain(200);
      if (last_latency != 3 || hits != 2)
        fail("hit in the high half not in 3 cycles");
    end
  endtask

  // Misses to one line merge into one read
  task test_merge;
    begin
      fill_min = 60;
      fill_span = 1;
      for (k = 0; k < 16; k = k + 1)
        request(k[3:0], 32'h0000_0077, k[2:0]);
      drain(3000);
      if (ar_seen[32'h77] != 1)
        fail("merged misses issued more than one read");
      if (misses != 16 || answered != 16)
        fail("merge counts wrong");
      $display("16 merged misses, %0d read, %0d answered", ar_seen[32'h77], answered);
    end
  endtask

  // Displacement to the limit and the held entry, with fills held back
  task test_displace;
    input [2:0] limit;
    begin
      cfg_limit = limit;
      fills_enabled = 1'b0;
      for (k = 0; k < 64; k = k + 1)
        request(k[3:0], line_key(k * 7 + 3), k[2:0]);
      wait_cycles(600);
      $display("limit %0d: %0d taken, held %0d cycles, longest run %0d cycles, reads %0d", limit, taken, held_cycles, max_run, ar_count);
      if (held_cycles == 0)
        fail("no held entry with the tables full");
      fills_enabled = 1'b1;
      drain(20000);
      if (ar_count != 64 || answered != 64)
        fail("displacement lost or repeated a read");
      cfg_limit = 3'd4;
    end
  endtask

  // A fill with no entry is dropped and not installed
  task test_unmatched;
    begin
      add_read(32'h0000_0555, 1);
      wait_cycles(40);
      if (unmatched != 1)
        fail("unmatched fill not counted");
      request(4'd3, 32'h0000_0555, 3'd1);
      drain(2000);
      if (misses != 1 || answered != 1)
        fail("unmatched fill was installed");
    end
  endtask

  // An error fill is answered, counted and not installed
  task test_error;
    begin
      error_key = 32'h0000_0666;
      error_armed = 1'b1;
      request(4'd9, 32'h0000_0666, 3'd3);
      request(4'd10, 32'h0000_0666, 3'd4);
      drain(2000);
      if (fill_errors != 1 || answered != 2)
        fail("error fill not answered or not counted");
      request(4'd9, 32'h0000_0666, 3'd3);
      drain(2000);
      if (misses != 3)
        fail("error fill was installed");
      request(4'd9, 32'h0000_0666, 3'd6);
      drain(2000);
      if (hits != 1)
        fail("good fill after an error not installed");
    end
  endtask

  // Replay after a fabric reset issues every pending read again, once
  task test_replay;
    begin
      fills_enabled = 1'b0;
      ar_ready_percent = 100;
      for (k = 0; k < 12; k = k + 1)
        request(k[3:0], line_key(k + 16), 3'd0);
      wait_cycles(100);
      ar_ready_percent = 0;
      for (k = 12; k < 24; k = k + 1)
        request(k[3:0], line_key(k + 16), 3'd0);
      wait_cycles(100);
      // the router forgets every read it had taken
      for (r = 0; r < READS; r = r + 1)
        read_valid[r] = 1'b0;
      count_before = ar_count;
      @(negedge clk);
      replay = 1'b1;
      @(negedge clk);
      replay = 1'b0;
      ar_ready_percent = 50;
      wait_cycles(300);
      for (k = 0; k < 24; k = k + 1) begin
        if (ar_seen[k + 16] != ((k < 12) ? 2 : 1))
          fail("replay did not issue every pending read exactly once");
      end
      $display("replay: %0d reads before, %0d after", count_before, ar_count - count_before);
      fills_enabled = 1'b1;
      drain(5000);
      ar_ready_percent = 100;
    end
  endtask

  // Credits held for one quadrant stop its takes after six
  task test_credits;
    begin
      request(4'd5, 32'h0000_0321, 3'd0);
      drain(2000);
      hold_credit = 4'b0010;
      count_before = taken;
      for (k = 0; k < 20; k = k + 1)
        request(4'd4 + k[1:0], 32'h0000_0321, k[2:0]);
      wait_cycles(100);
      if (taken - count_before != 6)
        fail("quadrant took more or fewer than six requests without credits");
      $display("credits held: %0d taken", taken - count_before);
      hold_credit = 4'b0000;
      drain(2000);
    end
  endtask

  // The walker gets its words out under a flood of hits
  task test_starve;
    begin
      credit_delay = 8;
      request(4'd0, 32'h0000_0100, 3'd0);
      drain(2000);
      fill_min = 300;
      fill_span = 1;
      for (k = 0; k < 40; k = k + 1)
        request(4'd1 + (k % 3), 32'h0000_0200, k[2:0]);
      for (k = 0; k < 200; k = k + 1) begin
        request(4'd0, 32'h0000_0100, k[2:0]);
        request(4'd4, 32'h0000_0100, k[2:0]);
        request(4'd8, 32'h0000_0100, k[2:0]);
        request(4'd12, 32'h0000_0100, k[2:0]);
      end
      drain(20000);
      $display("walker: %0d words, longest wait %0d cycles", walk_words, max_walk_wait);
      if (max_walk_wait > 24)
        fail("walker word waited too long");
      credit_delay = 3;
    end
  endtask

  // Random traffic over a small pool of lines
  task test_random;
    input integer count;
    input integer pool;
    integer port;
    begin
      ar_ready_percent = 70;
      fill_min = 5;
      fill_span = 80;
      for (k = 0; k < count; k = k + 1) begin
        port = $urandom % 16;
        request(port[3:0], ($urandom % pool) * 5 + ($urandom % 2) * 32'h0001_0000, $urandom % 8);
        if (trace && k % 1000 == 999)
          $display("%0d requests queued at cycle %0d, %0d answered", k + 1, cycle, answered);
        if (k % 64 == 63) begin
          wait_cycles($urandom % 40);
          count_outstanding;
          while (outstanding + queued(0) > 300) begin
            wait_cycles(20);
            count_outstanding;
          end
          if ($urandom % 8 == 0)
            credit_delay = 1 + $urandom % 12;
        end
      end
      drain(200000);
      $display("random: %0d taken, %0d answered, %0d hits, %0d misses, %0d reads, %0d unmatched, longest run %0d, held %0d cycles", taken, answered, hits, misses, ar_count, unmatched, max_run, held_cycles);
      if (answered != count)
        fail("random run lost responses");
    end
  endtask

  // Mostly misses, with error fills, stray fills and fabric resets
  reg no_replay = 1'b0;

  task test_stress;
    input integer count;
    integer port;
    begin
      ar_ready_percent = 80;
      fill_min = 5;
      fill_span = 120;
      error_percent = 5;
      for (k = 0; k < count; k = k + 1) begin
        port = $urandom % 16;
        request(port[3:0], $urandom % 1500, $urandom % 8);
        if (k % 32 == 31) begin
          wait_cycles($urandom % 30);
          count_outstanding;
          while (outstanding + queued(0) > 300) begin
            wait_cycles(20);
            count_outstanding;
          end
          if ($urandom % 4 == 0)
            add_read(32'h8000_0000 + $urandom % 1000, $urandom % 50);
          if (!no_replay && $urandom % 40 == 0) begin
            ar_ready_percent = 0;
            wait_cycles(2 + $urandom % 20);
            for (r = 0; r < READS; r = r + 1)
              read_valid[r] = 1'b0;
            replayed = 1'b1;
            @(negedge clk);
            replay = 1'b1;
            @(negedge clk);
            replay = 1'b0;
            ar_ready_percent = 80;
          end
        end
      end
      drain(400000);
      $display("stress: %0d cycles, %0d answered, %0d misses, %0d reads, %0d unmatched, %0d error fills, %0d repeated reads, longest run %0d, held %0d cycles, %0d fill cycles waiting on a run, %0d fills right after a run", cycle, answered, misses, ar_count, unmatched, fill_errors, repeated_reads, max_run, held_cycles, fills_waiting_on_run, fills_after_run);
      if (answered != count)
        fail("stress run lost responses");
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if ($test$plusargs("trace"))
      trace = 1'b1;
    if ($test$plusargs("noreplay"))
      no_replay = 1'b1;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    r = $urandom(seed);
    for (k = 0; k < 16; k = k + 1)
      next_id[k] = 8'd0;
    reset_bank;
    if (test_name == "latency")
      test_latency;
    else if (test_name == "merge")
      test_merge;
    else if (test_name == "displace4")
      test_displace(3'd4);
    else if (test_name == "displace1")
      test_displace(3'd1);
    else if (test_name == "displace0")
      test_displace(3'd0);
    else if (test_name == "unmatched")
      test_unmatched;
    else if (test_name == "error")
      test_error;
    else if (test_name == "replay")
      test_replay;
    else if (test_name == "credits")
      test_credits;
    else if (test_name == "starve")
      test_starve;
    else if (test_name == "random") begin
      if (!$value$plusargs("limit=%d", k))
        k = 4;
      cfg_limit = k[2:0];
      if (!$value$plusargs("count=%d", k))
        k = 20000;
      test_random(k, 96);
    end
    else if (test_name == "stress") begin
      if (!$value$plusargs("limit=%d", k))
        k = 4;
      cfg_limit = k[2:0];
      if (!$value$plusargs("count=%d", k))
        k = 10000;
      test_stress(k);
    end
    else
      fail("unknown test");
    if (errors == 0) begin
      $display("PASS %0s", test_name);
      $finish;
    end else begin
      $display("FAIL %0s with %0d errors", test_name, errors);
      $fatal(1, "bank test failed");
    end
  end

  initial begin
    #2000000;
    $display("FAIL %0s time-out", test_name);
    $fatal(1, "bank test timed out");
  end

endmodule
