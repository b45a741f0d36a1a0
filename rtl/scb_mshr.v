// Miss unit of a bank: two cuckoo-hashed tables, displacement, held entry and read issue.
module scb_mshr (
  input  wire        clk,
  input  wire        rst_n,

  // HASH OF THE REQUEST STAGE
  input  wire [31:0] hash_key,
  output wire [4:0]  hash_index0,
  output wire [4:0]  hash_index1,

  // CONFIGURATION
  input  wire [15:0] cfg_seed0,
  input  wire [15:0] cfg_seed1,
  input  wire [2:0]  cfg_limit,

  // MISS QUEUE HEAD
  input  wire        miss_valid,
  input  wire [31:0] miss_key,
  input  wire [14:0] miss_sub,         // {port, id, word}
  input  wire [4:0]  miss_index0,
  input  wire [4:0]  miss_index1,
  output wire        miss_pop,

  // FILL LOOKUP
  input  wire        fill_valid,
  input  wire [31:0] fill_key,
  input  wire        fill_ready,       // line buffer and walker free
  output reg         fill_done,        // lookup finished, the fill is popped now
  output reg         fill_match,
  output reg  [5:0]  fill_row,
  output reg  [1:0]  fill_slots,

  // SUBENTRY STORE
  output wire        sub_write,
  output wire [5:0]  sub_address,
  output wire [63:0] sub_wdata,
  output wire [63:0] sub_wmask,
  output wire        row_alloc,
  input  wire [5:0]  free_row,
  input  wire [6:0]  free_rows,

  // READ REQUESTS
  output reg         ar_valid,
  output reg  [31:0] ar_key,
  input  wire        ar_ready,
  input  wire        replay,

  // STATUS
  output wire        held_stall,
  output wire        miss_busy,
  output wire        fill_busy,
  output wire        pending
);

  // TABLE ENTRY
  // [31:0] key, [36:32] index in the other table, [42:37] first row, [44:43] slots used in it
  localparam OTHER_LSB = 32;
  localparam ROW_LSB = 37;
  localparam SLOTS_LSB = 43;

  localparam OP_MISS = 2'd0;
  localparam OP_FILL = 2'd1;
  localparam OP_RETRY = 2'd2;
  localparam OP_SCAN = 2'd3;

  function [45:0] pack_entry;
    input [31:0] key;
    input [4:0]  other;
    input [5:0]  row;
    input [1:0]  slots;
    begin
      pack_entry = {1'b0, slots, row, other, key};
    end
  endfunction

  // HASH FUNCTIONS
  // Both fold the mixed key into 5 bits. The second rotates each 5-bit group by its group
  // number, so keys that collide in one table do not collide in the other.
  function [4:0] hash0;
    input [31:0] key;
    input [15:0] seed;
    reg   [31:0] mixed;
    begin
      mixed = key ^ ({key[15:0], key[31:16]} & {seed, seed});
      hash0 = mixed[4:0] ^ mixed[9:5] ^ mixed[14:10] ^ mixed[19:15] ^ mixed[24:20] ^ mixed[29:25] ^ {3'b000, mixed[31:30]};
    end
  endfunction

  function [4:0] hash1;
    input [31:0] key;
    input [15:0] seed;
    reg   [31:0] mixed;
    begin
      mixed = key ^ ({key[7:0], key[31:8]} & {seed, seed});
      hash1 = mixed[4:0] ^ {mixed[8:5], mixed[9]} ^ {mixed[12:10], mixed[14:13]} ^ {mixed[16:15], mixed[19:17]} ^ {mixed[20], mixed[24:21]} ^ mixed[29:25] ^ {2'b00, mixed[31:30], 1'b0};
    end
  endfunction

  assign hash_index0 = hash0(hash_key, cfg_seed0);
  assign hash_index1 = hash1(hash_key, cfg_seed1);

  // STATE
  reg  [31:0] valid0;
  reg  [31:0] valid1;
  reg  [31:0] issued0;                 // read issued for the entry
  reg  [31:0] issued1;

  reg         l1_valid;                // lookup stage
  reg  [1:0]  l1_op;
  reg  [31:0] l1_key;
  reg  [14:0] l1_sub;
  reg  [4:0]  l1_index0;
  reg  [4:0]  l1_index1;
  reg         l1_table;                // table of a scan

  reg         run;                     // displacement step register
  reg         step_table;              // table the entry goes to
  reg  [2:0]  step_count;              // entries displaced so far
  reg  [31:0] step_key;
  reg  [5:0]  step_row;
  reg  [1:0]  step_slots;
  reg  [4:0]  step_index0;
  reg  [4:0]  step_index1;
  reg         step_issued;

  reg         held_valid;
  reg  [31:0] held_key;
  reg  [5:0]  held_row;
  reg  [1:0]  held_slots;
  reg  [4:0]  held_index0;
  reg  [4:0]  held_index1;
  reg         held_issued;
  reg         retry_pending;

  reg         bypass0;                 // the last write hit the word read at that edge
  reg         bypass1;
  reg  [45:0] last_data;

  reg  [4:0]  fill_hash0;
  reg  [4:0]  fill_hash1;
  reg         fill_hash_valid;
  reg         fill_lock;
  reg         replay_scan;

  // TABLES
  reg         read0;
  reg         read1;
  reg  [4:0]  read_address0;
  reg  [4:0]  read_address1;
  wire [45:0] rdata0;
  wire [45:0] rdata1;
  reg         write0;
  reg         write1;
  wire [4:0]  write_address0;
  wire [4:0]  write_address1;
  wire [45:0] wdata0;
  wire [45:0] wdata1;

  scb_rf_mshr u_table0 (
    .clk           (clk),
    .read          (read0),
    .read_address  (read_address0),
    .rdata         (rdata0),
    .write         (write0),
    .write_address (write_address0),
    .wdata         (wdata0),
    .wmask         ({46{1'b1}})
  );

  scb_rf_mshr u_table1 (
    .clk           (clk),
    .read          (read1),
    .read_address  (read_address1),
    .rdata         (rdata1),
    .write         (write1),
    .write_address (write_address1),
    .wdata         (wdata1),
    .wmask         ({46{1'b1}})
  );

  // A read at the edge of a write to the same word returns the old word, so the lookup
  // takes the entry being written instead.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [45:0] entry0 = bypass0 ? last_data : rdata0;  // bit 45 is spare
  wire [45:0] entry1 = bypass1 ? last_data : rdata1;
  /* verilator lint_on UNUSEDSIGNAL */

  // LOOKUP COMPARE
  wire        l1_miss = l1_valid && (l1_op == OP_MISS);
  wire        l1_fill = l1_valid && (l1_op == OP_FILL);
  wire        l1_retry = l1_valid && (l1_op == OP_RETRY);
  wire        l1_scan = l1_valid && (l1_op == OP_SCAN);

  wire        occupied0 = valid0[l1_index0];
  wire        occupied1 = valid1[l1_index1];
  // The key compare against the word being written is done a cycle early, so the
  // compare of the read data starts straight at the macro outputs.
  reg         last_key_match;
  wire        key_equal0 = bypass0 ? last_key_match : (rdata0[31:0] == l1_key);
  wire        key_equal1 = bypass1 ? last_key_match : (rdata1[31:0] == l1_key);
  wire        match0 = occupied0 && key_equal0;
  wire        match1 = occupied1 && key_equal1;

  // HELD ENTRY
  // A run that ends with no free slot leaves its last entry here. Fills compare it, a fill
  // that frees a table slot asks for a retry, and the bank takes no request while it is valid.
  wire        held_match = held_valid && (held_key == l1_key);
  wire        held_unissued = held_valid && !held_issued;
  wire        held_capture = held_unissued && !ar_valid && !l1_scan && !l1_fill && !replay;

  // INSERTION DECISION
  wire        retry_live = l1_retry && held_valid;  // a fill may have freed it meanwhile
  wire        insert_op = l1_miss || retry_live;
  wire        both_full = occupied0 && occupied1;
  wire        merge = l1_miss && (match0 || match1);
  wire        insert = insert_op && !merge;
  wire        place0 = insert && !occupied0;
  wire        place1 = insert && occupied0 && !occupied1;
  wire        limit_zero = cfg_limit == 3'd0;
  wire        hold_new = l1_miss && insert && both_full && limit_zero;
  wire        run_start = insert && both_full && !limit_zero;

  // Any insertion that may need the read ports for a run stops the next issue. The test
  // uses only the valid bits, which keeps the key compare off the read address path.
  wire        squash = insert_op && both_full;

  wire [5:0]  new_row = l1_retry ? held_row : free_row;
  wire [1:0]  new_slots = l1_retry ? held_slots : 2'd1;
  wire        new_issued = l1_retry && (held_issued || held_capture);

  // MERGE
  // A merge keeps the key and the other index, and changes only the first row and its
  // slot count, which are prepared for both tables before the compare settles.
  wire [1:0]  slots0 = entry0[SLOTS_LSB +: 2];
  wire [1:0]  slots1 = entry1[SLOTS_LSB +: 2];
  wire [5:0]  row0 = entry0[ROW_LSB +: 6];
  wire [5:0]  row1 = entry1[ROW_LSB +: 6];
  wire [7:0]  merged0 = (slots0 != 2'd3) ? {slots0 + 2'd1, row0} : {2'd1, free_row};
  wire [7:0]  merged1 = (slots1 != 2'd3) ? {slots1 + 2'd1, row1} : {2'd1, free_row};
  wire [1:0]  merge_slots = match0 ? slots0 : slots1;
  wire [5:0]  merge_row = match0 ? row0 : row1;
  wire        merge_append = merge_slots != 2'd3;

  // DISPLACEMENT STEP
  wire        step_occupied = step_table ? valid1[step_index1] : valid0[step_index0];
  wire        step_occupant_issued = step_table ? issued1[step_index1] : issued0[step_index0];
  wire [44:0] step_occupant = step_table ? entry1[44:0] : entry0[44:0];
  wire        step_last = step_count >= cfg_limit;
  wire        step_hold = run && step_occupied && step_last;
  wire        step_continue = run && step_occupied && !step_last;
  wire        step_place = run && !step_hold;

  // WRITE PORT
  // Each table is written only at the lookup's own index or at the step's index, so the
  // addresses and most of the data come from registers and the compare gates the enables.
  wire [31:0] write_key = run ? step_key : l1_key;
  wire [7:0]  new_fields = run ? {step_slots, step_row} : {new_slots, new_row};
  wire [7:0]  fields0 = merge ? merged0 : new_fields;
  wire [7:0]  fields1 = merge ? merged1 : new_fields;

  assign write_address0 = run ? step_index0 : l1_index0;
  assign write_address1 = run ? step_index1 : l1_index1;
  assign wdata0 = {1'b0, fields0, write_address1, write_key};
  assign wdata1 = {1'b0, fields1, write_address0, write_key};

  always @* begin
    if (run) begin
      write0 = step_place && !step_table;
      write1 = step_place && step_table;
    end else if (merge) begin
      write0 = match0;
      write1 = !match0;
    end else begin
      write0 = place0 || run_start;
      write1 = place1;
    end
  end

  wire        write_any = write0 || write1;
  wire        write_issued = run ? step_issued : new_issued;

  // SUBENTRY WRITE
  // Every miss lookup writes one subentry: into a free slot of the first row, or as slot 0
  // of a new row linked in front of the chain. The write is registered, which is safe
  // because the walker reads a chain two edges after its last lookup at the earliest.
  wire        sub_new_row = !(merge && merge_append);
  reg         sub_write_q;
  reg  [5:0]  sub_address_q;
  reg  [14:0] sub_q;
  reg  [5:0]  sub_next_q;
  reg         sub_last_q;
  reg  [1:0]  sub_slot_q;              // 0 for a new row
  reg  [63:0] sub_mask;

  always @(posedge clk) begin
    if (!rst_n)
      sub_write_q <= 1'b0;
    else
      sub_write_q <= l1_miss;
  end

  always @(posedge clk) begin
    sub_address_q <= sub_new_row ? free_row : merge_row;
    sub_q <= l1_sub;
    sub_next_q <= merge_row;
    sub_last_q <= !merge;
    sub_slot_q <= sub_new_row ? 2'd0 : merge_slots;
  end

  always @* begin
    case (sub_slot_q)
      2'd1:    sub_mask = {34'd0, 15'h7fff, 15'd0};
      2'd2:    sub_mask = {19'd0, 15'h7fff, 30'd0};
      default: sub_mask = {12'd0, 1'b1, 6'h3f, 30'd0, 15'h7fff};
    endcase
  end

  assign sub_write = sub_write_q;
  assign sub_address = sub_address_q;
  assign sub_wdata = {12'd0, sub_last_q, sub_next_q, sub_q, sub_q, sub_q};
  assign sub_wmask = sub_mask;
  assign row_alloc = l1_miss && sub_new_row;

  // FILL DECISION
  wire        fill_free0 = l1_fill && match0;
  wire        fill_free1 = l1_fill && !match0 && match1;
  wire        fill_free_held = l1_fill && !match0 && !match1 && held_match;

  // READ ISSUE
  wire [31:0] unissued0 = valid0 & ~issued0;
  wire [31:0] unissued1 = valid1 & ~issued1;
  wire        scan_found0 = |unissued0;
  wire        scan_found1 = |unissued1;
  reg  [4:0]  scan_index0;
  reg  [4:0]  scan_index1;

  integer index;

  always @* begin
    scan_index0 = 5'd0;
    scan_index1 = 5'd0;
    for (index = 31; index >= 0; index = index - 1) begin
      if (unissued0[index])
        scan_index0 = index[4:0];
      if (unissued1[index])
        scan_index1 = index[4:0];
    end
  end

  wire        scan_table = !scan_found0;
  wire [4:0]  scan_index = scan_found0 ? scan_index0 : scan_index1;
  wire        scan_hit = l1_table ? (valid1[l1_index1] && !issued1[l1_index1]) : (valid0[l1_index0] && !issued0[l1_index0]);
  wire        scan_capture = l1_scan && scan_hit && !replay;

  // ISSUE STAGE
  wire        can_issue = !run;
  wire        rows_ok = free_rows > {6'd0, l1_miss};
  wire        want_fill = fill_valid && fill_hash_valid && fill_ready && !fill_lock && !fill_done;
  wire        want_retry = held_valid && retry_pending && !replay_scan;
  wire        want_scan = (scan_found0 || scan_found1) && !ar_valid && !l1_scan && !held_unissued;
  wire        want_miss = miss_valid && !held_valid && !replay_scan && rows_ok;

  reg  [1:0]  issue_op;
  reg  [4:0]  issue_index0;
  reg  [4:0]  issue_index1;
  reg  [31:0] issue_key;

  always @* begin
    issue_op = OP_MISS;
    issue_key = miss_key;
    issue_index0 = miss_index0;
    issue_index1 = miss_index1;
    if (want_fill) begin
      issue_op = OP_FILL;
      issue_key = fill_key;
      issue_index0 = fill_hash0;
      issue_index1 = fill_hash1;
    end else if (want_retry) begin
      issue_op = OP_RETRY;
      issue_key = held_key;
      issue_index0 = held_index0;
      issue_index1 = held_index1;
    end else if (want_scan) begin
      issue_op = OP_SCAN;
      issue_index0 = scan_index;
      issue_index1 = scan_index;
    end
  end

  wire        issue_any = can_issue && (want_fill || want_retry || want_scan || want_miss);
  wire        issue = issue_any && !squash;

  assign miss_pop = issue && (issue_op == OP_MISS);

  // READ PORTS
  // In a run the occupant's own index into the other table drives that table's read
  // address straight from the read data, so each step takes one cycle.
  always @* begin
    read0 = 1'b0;
    read1 = 1'b0;
    read_address0 = issue_index0;
    read_address1 = issue_index1;
    if (run) begin
      read0 = step_table;
      read1 = !step_table;
      read_address0 = entry1[OTHER_LSB +: 5];
      read_address1 = entry0[OTHER_LSB +: 5];
    end else if (squash) begin
      read1 = 1'b1;
      read_address1 = entry0[OTHER_LSB +: 5];
    end else if (issue_any) begin
      read0 = 1'b1;
      read1 = 1'b1;
    end
  end

  // LOOKUP STAGE REGISTERS
  always @(posedge clk) begin
    if (!rst_n)
      l1_valid <= 1'b0;
    else
      l1_valid <= issue;
  end

  always @(posedge clk) begin
    if (issue) begin
      l1_op <= issue_op;
      l1_key <= issue_key;
      l1_sub <= miss_sub;
      l1_index0 <= issue_index0;
      l1_index1 <= issue_index1;
      l1_table <= scan_table;
    end
  end

  // BYPASS
  always @(posedge clk) begin
    if (!rst_n) begin
      bypass0 <= 1'b0;
      bypass1 <= 1'b0;
    end else begin
      bypass0 <= write0 && read0 && (write_address0 == read_address0);
      bypass1 <= write1 && read1 && (write_address1 == read_address1);
    end
  end

  always @(posedge clk) begin
    if (write_any)
      last_data <= write0 ? wdata0 : wdata1;
    last_key_match <= issue_key == write_key;
  end

  // VALID AND ISSUED BITS
  always @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 32'd0;
      valid1 <= 32'd0;
      issued0 <= 32'd0;
      issued1 <= 32'd0;
    end else begin
      if (write0)
        valid0[write_address0] <= 1'b1;
      if (write1)
        valid1[write_address1] <= 1'b1;
      if (fill_free0)
        valid0[l1_index0] <= 1'b0;
      if (fill_free1)
        valid1[l1_index1] <= 1'b0;
      if (replay) begin
        issued0 <= 32'd0;
        issued1 <= 32'd0;
      end else begin
        if (write0 && !merge)
          issued0[write_address0] <= write_issued;
        if (write1 && !merge)
          issued1[write_address1] <= write_issued;
        if (scan_capture && !l1_table)
          issued0[l1_index0] <= 1'b1;
        if (scan_capture && l1_table)
          issued1[l1_index1] <= 1'b1;
      end
    end
  end

  // RUN
  always @(posedge clk) begin
    if (!rst_n)
      run <= 1'b0;
    else if (run_start)
      run <= 1'b1;
    else if (run && !step_continue)
      run <= 1'b0;
  end

  always @(posedge clk) begin
    if (run_start) begin
      step_table <= 1'b1;
      step_count <= 3'd1;
      step_key <= entry0[31:0];
      step_row <= entry0[ROW_LSB +: 6];
      step_slots <= entry0[SLOTS_LSB +: 2];
      step_index0 <= l1_index0;
      step_index1 <= entry0[OTHER_LSB +: 5];
      step_issued <= issued0[l1_index0] && !replay;
    end else if (step_continue) begin
      step_table <= !step_table;
      step_count <= step_count + 3'd1;
      step_key <= step_occupant[31:0];
      step_row <= step_occupant[ROW_LSB +: 6];
      step_slots <= step_occupant[SLOTS_LSB +: 2];
      step_issued <= step_occupant_issued && !replay;
      if (step_table)
        step_index0 <= step_occupant[OTHER_LSB +: 5];
      else
        step_index1 <= step_occupant[OTHER_LSB +: 5];
    end
  end

  // HELD ENTRY UPDATE
  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_issued <= 1'b0;
      retry_pending <= 1'b0;
    end else begin
      if (hold_new || step_hold)
        held_valid <= 1'b1;
      else if ((retry_live && !both_full) || (retry_live && run_start) || fill_free_held)
        held_valid <= 1'b0;

      if (replay)
        held_issued <= 1'b0;
      else if (hold_new)
        held_issued <= 1'b0;
      else if (step_hold)
        held_issued <= step_issued;
      else if (held_capture)
        held_issued <= 1'b1;

      if ((fill_free0 || fill_free1) && held_valid)
        retry_pending <= 1'b1;
      else if (issue && (issue_op == OP_RETRY))
        retry_pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (hold_new) begin
      held_key <= l1_key;
      held_row <= free_row;
      held_slots <= 2'd1;
      held_index0 <= l1_index0;
      held_index1 <= l1_index1;
    end else if (step_hold) begin
      held_key <= step_key;
      held_row <= step_row;
      held_slots <= step_slots;
      held_index0 <= step_index0;
      held_index1 <= step_index1;
    end
  end

  // FILL RESULT
  always @(posedge clk) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
      fill_lock <= 1'b0;
      fill_hash_valid <= 1'b0;
    end else begin
      fill_done <= l1_fill;
      if (issue && (issue_op == OP_FILL))
        fill_lock <= 1'b1;
      else if (fill_done)
        fill_lock <= 1'b0;
      fill_hash_valid <= fill_valid && !fill_done;
    end
  end

  always @(posedge clk) begin
    fill_hash0 <= hash0(fill_key, cfg_seed0);
    fill_hash1 <= hash1(fill_key, cfg_seed1);
    if (l1_fill) begin
      fill_match <= match0 || match1 || held_match;
      if (match0) begin
        fill_row <= entry0[ROW_LSB +: 6];
        fill_slots <= entry0[SLOTS_LSB +: 2];
      end else if (match1) begin
        fill_row <= entry1[ROW_LSB +: 6];
        fill_slots <= entry1[SLOTS_LSB +: 2];
      end else begin
        fill_row <= held_row;
        fill_slots <= held_slots;
      end
    end
  end

  // READ REQUEST REGISTER
  always @(posedge clk) begin
    if (!rst_n)
      ar_valid <= 1'b0;
    else if (replay)
      ar_valid <= 1'b0;
    else if (held_capture || scan_capture)
      ar_valid <= 1'b1;
    else if (ar_ready)
      ar_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (held_capture)
      ar_key <= held_key;
    else if (scan_capture)
      ar_key <= l1_table ? entry1[31:0] : entry0[31:0];
  end

  // REPLAY SCAN
  // No insertion run and no retry starts until every pending entry has issued its read again.
  always @(posedge clk) begin
    if (!rst_n)
      replay_scan <= 1'b0;
    else if (replay)
      replay_scan <= 1'b1;
    else if (!run && !scan_found0 && !scan_found1 && !held_unissued && !l1_scan)
      replay_scan <= 1'b0;
  end

  // STATUS
  assign held_stall = held_valid;
  assign miss_busy = l1_miss || run;
  assign fill_busy = fill_lock || fill_done;
  assign pending = (|valid0) || (|valid1) || held_valid || run;

endmodule
