`timescale 1ps/1ps

// One end of the crossing reset around the FIFO. An end requests from its own reset and holds
// the request until the other end acknowledges it, clears its pointers only while it sees the
// other end in reset, and leaves once neither side requests and its clear output is high.
module tb_crossing_end (
  input  wire clk,
  input  wire slice_rule,
  input  wire domain_reset,
  input  wire other_pend,
  input  wire other_sees_pend,     // the other end's copy of pend, which returns as the acknowledge
  input  wire other_in_reset,
  input  wire clear,
  output reg  pend = 1'b1,
  output reg  in_reset = 1'b1,
  output wire sees_other,
  output wire sees_other_end,
  output wire pointer_reset,
  output wire held_by_clear,       // only the clear keeps this end in reset
  output wire leaves
);

  reg [1:0] pend_sync = 2'b00;
  reg [1:0] ack_sync = 2'b00;
  reg [1:0] end_sync = 2'b00;
  reg       owed = 1'b0;

  always @(posedge clk) begin
    pend_sync <= {pend_sync[0], other_pend};
    ack_sync <= {ack_sync[0], other_sees_pend};
    end_sync <= {end_sync[0], other_in_reset};
  end

  // A reset that comes after the request was withdrawn but before the acknowledge has fallen is
  // held back until it falls and then starts a request of its own. With the slice's rule
  // (slice_rule) the stale acknowledge ends such a request at once, and the other end may see
  // it for a cycle or not at all.
  wire ack = ack_sync[1];
  wire withdrawn = ack & ~pend & ~slice_rule;
  wire owed_next = withdrawn & (owed | domain_reset);
  wire pend_next = (pend & ~ack) | (pend & domain_reset) | (~withdrawn & (domain_reset | owed));
  wire in_reset_next = pend_next | owed_next | ack | sees_other | (in_reset & ~clear);

  assign sees_other = pend_sync[1];
  assign sees_other_end = end_sync[1];
  assign pointer_reset = in_reset & sees_other_end;
  assign held_by_clear = in_reset & ~(pend_next | owed_next | ack | sees_other);
  assign leaves = in_reset & ~in_reset_next;

  always @(posedge clk) begin
    owed <= owed_next;
    pend <= pend_next;
    in_reset <= in_reset_next;
  end

endmodule

module tb_async_fifo;

  // Every delay here comes from a variable, and none is ever zero.
  /* verilator lint_off ZERODLY */

  localparam WIDTH = 292;
  localparam AW = 3;
  localparam POINTERS = 2 << AW;
  localparam MAX_LINES = 20;

  // RUN SETTINGS
  integer write_period;            // ps, before jitter
  integer read_period;
  integer ratio_milli;             // read clock frequency over write clock frequency, x1000
  integer jitter_percent;
  integer stretch_permille;
  integer slowest_period;
  integer reset_count;
  reg     ready = 1'b0;
  reg     slice_rule = 1'b0;

  initial begin
    slice_rule = $test$plusargs("slice_rule");
    if (!$value$plusargs("write_period=%d", write_period))
      write_period = 700 + $urandom % 601;
    if (!$value$plusargs("ratio_milli=%d", ratio_milli))
      ratio_milli = 300 + $urandom % 3201;
    if (!$value$plusargs("jitter_percent=%d", jitter_percent))
      jitter_percent = $urandom % 51;
    if (!$value$plusargs("stretch_permille=%d", stretch_permille))
      stretch_permille = $urandom % 61;
    if (!$value$plusargs("resets=%d", reset_count))
      reset_count = 200;
    read_period = write_period * 1000 / ratio_milli;
    slowest_period = (read_period > write_period) ? read_period : write_period;
    $display("run: write clock %0d ps, read clock %0d ps (%0d.%03d times the write frequency), jitter %0d%%, %0d per mille of periods stretched, %0d resets",
             write_period, read_period, ratio_milli / 1000, ratio_milli % 1000, jitter_percent, stretch_permille, reset_count);
    ready = 1'b1;
  end

  // CLOCKS
  // A stretched period stands for a clock that is gated or slowed for a while. It lets a fast
  // clock have a period longer than a cycle of the slow one, so every order of edges occurs.
  reg     wclk = 1'b0;
  reg     rclk = 1'b0;
  integer write_cycle;
  integer read_cycle;

  function integer period_of(input integer nominal);
    integer period;
    begin
      period = nominal * (100 - jitter_percent + $urandom % (2 * jitter_percent + 1)) / 100;
      if ($urandom % 1000 < stretch_permille)
        period = period + $urandom % (2 * slowest_period + 1);
      period_of = (period < 40) ? 40 : period;
    end
  endfunction

  initial begin
    wait (ready);
    #(1 + $urandom % write_period);
    forever begin
      write_cycle = period_of(write_period);
      wclk = 1'b1;
      #(write_cycle / 2);
      wclk = 1'b0;
      #(write_cycle - write_cycle / 2);
    end
  end

  initial begin
    wait (ready);
    #(1 + $urandom % read_period);
    forever begin
      read_cycle = period_of(read_period);
      rclk = 1'b1;
      #(read_cycle / 2);
      rclk = 1'b0;
      #(read_cycle - read_cycle / 2);
    end
  end

  // CROSSING RESET
  reg  write_reset = 1'b1;
  reg  read_reset = 1'b1;
  wire wclear;
  wire rclear;
  wire write_pend;
  wire write_in_reset;
  wire write_sees_read;
  wire write_sees_read_end;
  wire write_pointer_reset;
  wire write_held_by_clear;
  wire write_leaves;
  wire read_pend;
  wire read_in_reset;
  wire read_sees_write;
  wire read_sees_write_end;
  wire read_pointer_reset;
  wire read_held_by_clear;
  wire read_leaves;

  tb_crossing_end write_end (
    .clk             (wclk),
    .slice_rule      (slice_rule),
    .domain_reset    (write_reset),
    .other_pend      (read_pend),
    .other_sees_pend (read_sees_write),
    .other_in_reset  (read_in_reset),
    .clear           (wclear),
    .pend            (write_pend),
    .in_reset        (write_in_reset),
    .sees_other      (write_sees_read),
    .sees_other_end  (write_sees_read_end),
    .pointer_reset   (write_pointer_reset),
    .held_by_clear   (write_held_by_clear),
    .leaves          (write_leaves)
  );

  tb_crossing_end read_end (
    .clk             (rclk),
    .slice_rule      (slice_rule),
    .domain_reset    (read_reset),
    .other_pend      (write_pend),
    .other_sees_pend (write_sees_read),
    .other_in_reset  (write_in_reset),
    .clear           (rclear),
    .pend            (read_pend),
    .in_reset        (read_in_reset),
    .sees_other      (read_sees_write),
    .sees_other_end  (read_sees_write_end),
    .pointer_reset   (read_pointer_reset),
    .held_by_clear   (read_held_by_clear),
    .leaves          (read_leaves)
  );

  // DUT
  // The write side writes only while it sees the read end out of reset, as the fabric side
  // lowers axi_rready in the slice. A word written into a read end in reset would keep that end
  // from ever seeing the pointers at zero.
  reg              write_want = 1'b0;
  reg              read_want = 1'b0;
  reg  [15:0]      generation = 16'd0;     // write pointer resets so far
  reg  [31:0]      write_serial = 32'd0;   // serial of the next word written
  wire             wfull;
  wire [AW:0]      wcount;
  wire [WIDTH-1:0] rdata;
  wire             rempty;
  wire             wen = write_want & ~write_in_reset & ~write_sees_read_end & ~wfull;
  wire             ren = read_want & ~read_in_reset & ~rempty;
  wire [WIDTH-1:0] wdata = word_of(generation, write_serial);

  scb_async_fifo #(.WIDTH(WIDTH), .AW(AW), .GATE(1)) dut (
    .scan_en (1'b0),
    .wclk    (wclk),
    .wrst    (write_pointer_reset),
    .wen     (wen),
    .wdata   (wdata),
    .wfull   (wfull),
    .wcount  (wcount),
    .wclear  (wclear),
    .rclk    (rclk),
    .rrst    (read_pointer_reset),
    .ren     (ren),
    .rdata   (rdata),
    .rempty  (rempty),
    .rclear  (rclear)
  );

  // WORDS
  function [WIDTH-1:0] word_of(input [15:0] word_generation, input [31:0] serial);
    reg [255:0] fill;
    reg [31:0]  mix;
    integer     k;
    begin
      mix = serial * 32'h9E37_79B9 ^ {word_generation, ~word_generation};
      for (k = 0; k < 8; k = k + 1)
        fill[32*k +: 32] = mix + k * 32'h0101_0101;
      word_of = {word_generation, serial, fill[WIDTH-49:0]};
    end
  endfunction

  // CHECKS
  localparam WORDS = 0;
  localparam EXITS = 1;
  localparam FLAGS = 2;
  localparam THIN = 3;

  integer errors = 0;
  integer lines = 0;
  integer failed [0:3];

  initial begin
    failed[WORDS] = 0;
    failed[EXITS] = 0;
    failed[FLAGS] = 0;
    failed[THIN] = 0;
  end

  task report(input integer check, input string text);
    begin
      errors = errors + 1;
      failed[check] = failed[check] + 1;
      if (lines < MAX_LINES || failed[check] == 1) begin
        $display("ERROR %0t ps: %0s", $time, text);
        lines = lines + 1;
      end
    end
  endtask

  // WRITE SIDE
  // A pointer reset at either end drops every word in the FIFO. The read side may see only words
  // of the generation after the last write pointer reset, written after its own last pointer reset.
  integer     write_percent = 50;
  integer     write_pointer = 0;
  integer     write_exits = 0;
  reg  [31:0] generation_start = 32'd0;   // first serial of the current generation
  reg         write_checked = 1'b0;

  always @(posedge wclk) begin
    write_want <= ($urandom % 100) < write_percent;
    if (write_pointer_reset) begin
      write_pointer <= 0;
      generation <= generation + 16'd1;
      generation_start <= write_serial;
    end else if (wen) begin
      write_pointer <= (write_pointer + 1) % POINTERS;
      write_serial <= write_serial + 32'd1;
    end

    // WRITE CLEAR AND EXIT
    if (write_checked && wclear === 1'b1 && (write_pointer != 0 || wcount != 0))
      report(FLAGS, $sformatf("wclear high with the write pointer at %0d and wcount %0d", write_pointer, wcount));
    if (write_leaves) begin
      if (write_checked && (write_pointer != 0 || wcount != 0))
        report(EXITS, $sformatf("write end left reset with the write pointer at %0d and wcount %0d", write_pointer, wcount));
      write_checked <= 1'b1;
      write_exits = write_exits + 1;
    end
  end

  // READ SIDE
  integer     read_percent = 50;
  integer     read_pointer = 0;
  integer     read_exits = 0;
  integer     words_read = 0;
  integer     entries_with_words = 0;
  integer     clear_windows = 0;
  reg  [31:0] next_serial = 32'd0;
  reg  [31:0] dropped_serial = 32'd0;   // first serial after the last read pointer reset
  reg  [31:0] expected;
  reg  [15:0] got_generation;
  reg  [31:0] got_serial;
  reg         read_checked = 1'b0;
  reg         read_was_in_reset = 1'b1;

  function [31:0] first_serial(input [31:0] serial);
    begin
      first_serial = serial;
      if (first_serial < generation_start)
        first_serial = generation_start;
      if (first_serial < dropped_serial)
        first_serial = dropped_serial;
    end
  endfunction

  always @(posedge rclk) begin
    read_want <= ($urandom % 100) < read_percent;
    expected = first_serial(next_serial);

    // WORD ORDER AND CONTENT
    if (ren) begin
      got_generation = rdata[WIDTH-1 -: 16];
      got_serial = rdata[WIDTH-17 -: 32];
      if (expected == write_serial)
        report(WORDS, $sformatf("word %0d of generation %0d read with no word written since the last write pointer reset (generation %0d)",
                         got_serial, got_generation, generation));
      else if (rdata !== word_of(generation, expected)) begin
        if (rdata !== word_of(got_generation, got_serial))
          report(WORDS, $sformatf("word %0d read corrupted", expected));
        else if (got_generation != generation)
          report(WORDS, $sformatf("word %0d of generation %0d read after the write pointer reset to generation %0d",
                           got_serial, got_generation, generation));
        else if (got_serial < next_serial)
          report(WORDS, $sformatf("word %0d read twice", got_serial));
        else
          report(WORDS, $sformatf("word %0d read where %0d was next", got_serial, expected));
      end
      next_serial <= expected + 32'd1;
      words_read = words_read + 1;
    end

    if (read_pointer_reset) begin
      read_pointer <= 0;
      dropped_serial <= write_serial;
    end else if (ren)
      read_pointer <= (read_pointer + 1) % POINTERS;

    // READ CLEAR AND EXIT
    // Every value here is the one before the edge, and the end leaves at this edge only if its
    // pointer was already at zero in the cycle before, not if the pointer reset clears it now.
    if (read_checked && rclear === 1'b1 && (read_pointer != 0 || rempty !== 1'b1))
      report(FLAGS, $sformatf("rclear high with the read pointer at %0d and rempty %b", read_pointer, rempty));
    if (read_leaves) begin
      if (read_checked && (read_pointer != 0 || rempty !== 1'b1 || expected != write_serial))
        report(EXITS, $sformatf("read end left reset with the read pointer at %0d, rempty %b and %0d words of generation %0d counted",
                         read_pointer, rempty, write_serial - expected, generation));
      read_checked <= 1'b1;
      read_exits = read_exits + 1;
    end

    // COVERAGE
    if (read_in_reset && !read_was_in_reset && read_pointer != 0)
      entries_with_words = entries_with_words + 1;
    if (read_held_by_clear && read_pointer_reset && read_pointer != 0)
      clear_windows = clear_windows + 1;
    read_was_in_reset = read_in_reset;
  end

  // RESETS
  task reset_write(input integer cycles);
    begin
      @(posedge wclk) #1 write_reset = 1'b1;
      repeat (cycles) @(posedge wclk);
      #1 write_reset = 1'b0;
    end
  endtask

  task reset_read(input integer cycles);
    begin
      @(posedge rclk) #1 read_reset = 1'b1;
      repeat (cycles) @(posedge rclk);
      #1 read_reset = 1'b0;
    end
  endtask

  function integer length_of(input integer pick);
    length_of = (pick < 60) ? 1 : (pick < 90) ? 2 + $urandom % 7 : 9 + $urandom % 24;
  endfunction

  integer round;
  integer kind;
  integer offset;
  integer guard;
  integer kinds [0:2];

  initial begin
    kinds[0] = 0;
    kinds[1] = 0;
    kinds[2] = 0;
    wait (ready);
    #(20 * slowest_period);
    fork
      @(posedge wclk) #1 write_reset = 1'b0;
      @(posedge rclk) #1 read_reset = 1'b0;
    join

    for (round = 0; round < reset_count; round = round + 1) begin
      write_percent = 5 + $urandom % 96;
      read_percent = 5 + $urandom % 96;
      if ($urandom % 2 == 1)
        #($urandom % (8 * slowest_period));
      else
        #(10 * slowest_period + $urandom % (90 * slowest_period));
      kind = $urandom % 3;
      kinds[kind] = kinds[kind] + 1;
      case (kind)
        0: reset_write(length_of($urandom % 100));
        1: reset_read(length_of($urandom % 100));
        default: begin
          offset = $urandom % (6 * slowest_period);
          fork
            reset_write(length_of($urandom % 100));
            begin
              #(offset);
              reset_read(length_of($urandom % 100));
            end
          join
        end
      endcase
    end

    // DRAIN
    // Every word written since the last write pointer reset must come out.
    #(100 * slowest_period);
    write_percent = 0;
    read_percent = 100;
    guard = 0;
    while (first_serial(next_serial) != write_serial && guard < 1000) begin
      @(posedge rclk);
      guard = guard + 1;
    end
    #(10 * slowest_period);
    if (first_serial(next_serial) != write_serial)
      report(WORDS, $sformatf("%0d words written since the last pointer resets never came out",
                       write_serial - first_serial(next_serial)));

    // COVERAGE
    $display("resets: %0d write alone, %0d read alone, %0d both; ends left reset %0d (write) %0d (read)",
             kinds[0], kinds[1], kinds[2], write_exits, read_exits);
    $display("FIGURE words_read %0d", words_read);
    $display("FIGURE read_entries_with_pointer_off_zero %0d", entries_with_words);
    $display("FIGURE read_exit_held_by_own_pointer %0d", clear_windows);
    if (words_read < 1000 || read_exits < reset_count / 4 || write_exits < reset_count / 4 || entries_with_words == 0)
      report(THIN, "run too thin: too few words, exits or read end entries with the read pointer off zero");

    $display("errors: %0d words, %0d exits, %0d clear flags, %0d coverage", failed[WORDS], failed[EXITS], failed[FLAGS], failed[THIN]);
    if (errors == 0)
      $display("PASS tb_async_fifo");
    else
      $display("FAIL tb_async_fifo (%0d errors)", errors);
    $finish;
  end

endmodule
