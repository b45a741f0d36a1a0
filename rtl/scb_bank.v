// One cache bank: pipeline, tag and data arrays, miss unit and chain walker.
/* verilator lint_off UNUSEDPARAM */
module scb_bank #(
  parameter BANK = 0
) (
  input  wire         clk,
  input  wire         rst_n,          // synchronous, from the core reset tree
  input  wire         scan_en,

  // REQUEST CHANNELS
  input  wire [3:0]   req_valid,      // head of quadrant q's channel
  input  wire [187:0] req_data,       // q at [47q+46:47q]: {key[31:0], word[2:0], port[3:0], id[7:0]}
  output wire [3:0]   req_take,       // head of quadrant q taken this cycle

  // RESPONSE LANE
  output wire         lane_valid,
  output wire [3:0]   lane_port,
  output wire [7:0]   lane_id,
  output wire [63:0]  lane_data,
  input  wire [3:0]   lane_credit,    // one credit back for quadrant q

  // CONFIGURATION
  input  wire [15:0]  cfg_seed0,
  input  wire [15:0]  cfg_seed1,
  input  wire [2:0]   cfg_limit,
  input  wire         cfg_stash_en,

  // STATUS
  output wire         stat_hit,
  output wire         stat_miss,
  output wire         stat_unmatched,
  output wire         stat_fill_error,
  output wire         quiet,
  output wire         empty,

  // READ REQUESTS
  output wire         ar_valid,
  output wire [31:0]  ar_key,
  input  wire         ar_ready,

  // FILLS
  input  wire         fill_valid,
  input  wire [31:0]  fill_key,
  input  wire [511:0] fill_data,
  input  wire         fill_error,
  output wire         fill_take,

  // REPLAY AFTER A FABRIC RESET
  input  wire         replay
);

  /* verilator lint_on UNUSEDPARAM */

  // Revision A0 has no stash, so the stash enable is not used
  wire unused_stash_enable = cfg_stash_en;

  // REQUEST FIELDS
  // {key[31:0], word[2:0], port[3:0], id[7:0]}; key = {tag[24:0], set[6:0]}
  localparam QUEUE_WIDTH = 57;         // {key, port, id, word, index0, index1}

  // FILL LINE
  reg  [511:0] line_data;
  reg  [31:0]  line_key;
  wire         line_clock;
  wire         fill_done;
  wire         fill_match;
  wire         line_load = fill_done && fill_match;

  scb_icg u_line_gate (
    .clk     (clk),
    .en      (line_load),
    .test_en (scan_en),
    .gclk    (line_clock)
  );

  always @(posedge line_clock) begin
    line_data <= fill_data;
    line_key <= fill_key;
  end

  // WALKER INTERFACE
  wire        walk_valid;
  wire [3:0]  walk_port;
  wire [7:0]  walk_id;
  wire [2:0]  walk_word;
  wire        walk_busy;
  wire [1:0]  walk_quadrant = walk_port[3:2];

  // PIPELINE REGISTERS
  reg         install_read;            // fill slot 1 in the request stage
  reg         install_write;           // fill slot 2 in the request stage
  reg         s2_request;
  reg         s2_read;
  reg         s2_write;
  reg         s2_install;
  reg         s2_victim;
  reg  [31:0] s2_key;
  reg  [2:0]  s2_word;
  reg  [3:0]  s2_port;
  reg  [7:0]  s2_id;
  reg  [4:0]  s2_index0;
  reg  [4:0]  s2_index1;

  reg         s3_hit;
  reg         s3_miss;
  reg         s3_way;
  reg  [31:0] s3_key;
  reg  [2:0]  s3_word;
  reg  [3:0]  s3_port;
  reg  [7:0]  s3_id;
  reg  [4:0]  s3_index0;
  reg  [4:0]  s3_index1;

  // CREDITS
  // Flags for one and for two credits are kept beside the counts, so the walker and the
  // arbiter decide from registers.
  reg  [11:0] credit;                  // quadrant q at [3q+2:3q]
  reg  [3:0]  credit_some;
  reg  [3:0]  credit_many;
  wire        walk_send = walk_valid && !s3_hit && credit_some[walk_quadrant];
  reg  [3:0]  credit_ok;

  integer quadrant;

  // A walker word waiting for the lane keeps the last credit of its quadrant from the arbiter
  wire        walk_claim = walk_valid && !s3_hit;

  always @* begin
    for (quadrant = 0; quadrant < 4; quadrant = quadrant + 1) begin
      if (walk_claim && (walk_quadrant == quadrant[1:0]))
        credit_ok[quadrant] = credit_many[quadrant];
      else
        credit_ok[quadrant] = credit_some[quadrant];
    end
  end

  // MISS QUEUE
  reg  [QUEUE_WIDTH-1:0] queue [0:3];
  reg  [1:0]  queue_head;
  reg  [1:0]  queue_tail;
  reg  [2:0]  queue_count;
  wire        queue_pop;
  wire [QUEUE_WIDTH-1:0] queue_entry = queue[queue_head];
  wire [2:0]  queue_claim = queue_count + {2'd0, s2_request} + {2'd0, s3_miss};
  wire        queue_room = queue_claim < 3'd4;

  always @(posedge clk) begin
    if (s3_miss)
      queue[queue_tail] <= {s3_key, s3_port, s3_id, s3_word, s3_index0, s3_index1};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (s3_miss)
        queue_tail <= queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head + 2'd1;
      if (s3_miss && !queue_pop)
        queue_count <= queue_count + 3'd1;
      else if (queue_pop && !s3_miss)
        queue_count <= queue_count - 3'd1;
    end
  end

  // WALKER STARVATION
  // After eight cycles without a send the bank skips grants, which frees the lane three
  // cycles later and lets credits come back.
  reg  [3:0]  walk_wait;
  wire        walk_starved = walk_wait[3];

  always @(posedge clk) begin
    if (!rst_n)
      walk_wait <= 4'd0;
    else if (!walk_valid || walk_send)
      walk_wait <= 4'd0;
    else if (!walk_starved)
      walk_wait <= walk_wait + 4'd1;
  end

  // ARBITER
  wire        held_stall;
  wire        install_slot = install_read || install_write;
  wire        take_enable = rst_n && !install_slot && !held_stall && !walk_starved && queue_room;
  wire [3:0]  candidates = req_valid & credit_ok & {4{take_enable}};
  reg  [1:0]  round;
  reg  [1:0]  grant;
  reg  [1:0]  probe;
  reg         take;
  integer     offset;

  always @* begin
    take = 1'b0;
    grant = round;
    for (offset = 3; offset >= 0; offset = offset - 1) begin
      probe = round + offset[1:0];
      if (candidates[probe]) begin
        take = 1'b1;
        grant = probe;
      end
    end
  end

  assign req_take = {3'd0, take} << grant;

  always @(posedge clk) begin
    if (!rst_n)
      round <= 2'd0;
    else if (take)
      round <= grant + 2'd1;
  end

  // REQUEST STAGE
  wire [46:0] head = req_data[47 * grant +: 47];
  wire [31:0] s1_key = install_slot ? line_key : head[46:15];
  wire [4:0]  hash_index0;
  wire [4:0]  hash_index1;

  always @(posedge clk) begin
    if (!rst_n) begin
      install_read <= 1'b0;
      install_write <= 1'b0;
      s2_request <= 1'b0;
      s2_read <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      install_read <= line_load && !fill_error;
      install_write <= install_read;
      s2_request <= take;
      s2_read <= install_read;
      s2_write <= install_write;
    end
  end

  always @(posedge clk) begin
    s2_key <= s1_key;
    s2_word <= head[14:12];
    s2_port <= head[11:8];
    s2_id <= head[7:0];
    s2_index0 <= hash_index0;
    s2_index1 <= hash_index1;
  end

  // TAG ARRAY
  reg  [127:0] valid_way0;
  reg  [127:0] valid_way1;
  reg  [127:0] replace_way;            // way a fill takes when both are valid
  wire [63:0]  tag_rdata;
  wire [24:0]  tag_way0 = tag_rdata[24:0];
  wire [24:0]  tag_way1 = tag_rdata[56:32];
  wire [6:0]   s2_set = s2_key[6:0];
  wire         way_valid0 = valid_way0[s2_set];
  wire         way_valid1 = valid_way1[s2_set];
  wire         way_match0 = way_valid0 && (tag_way0 == s2_key[31:7]);
  wire         way_match1 = way_valid1 && (tag_way1 == s2_key[31:7]);
  wire         line_present = way_match0 || way_match1;
  wire         hit = s2_request && line_present;
  wire         victim = way_valid0 ? (way_valid1 ? replace_way[s2_set] : 1'b1) : 1'b0;
  wire         install = s2_read && !line_present;
  wire [63:0]  tag_wdata = victim ? {7'd0, line_key[31:7], tag_rdata[31:0]} : {tag_rdata[63:32], 7'd0, line_key[31:7]};

  // Slot 2 of a fill writes the tag word in the cycle in which slot 1 compares the set.
  scb_sram_tag u_tag (
    .clk     (clk),
    .enable  (take || install_slot),
    .write   (install_write && install),
    .address (s1_key[6:0]),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_way0 <= 128'd0;
      valid_way1 <= 128'd0;
      replace_way <= 128'd0;
    end else if (s2_write && s2_install) begin
      if (s2_victim)
        valid_way1[s2_set] <= 1'b1;
      else
        valid_way0[s2_set] <= 1'b1;
      replace_way[s2_set] <= !s2_victim;
    end else if (s3_hit) begin
      replace_way[s3_key[6:0]] <= !s3_way;
    end
  end

  always @(posedge clk) begin
    s2_install <= install;
    s2_victim <= victim;
  end

  // DATA ARRAYS
  wire [255:0] data_rdata_low;
  wire [255:0] data_rdata_high;
  wire         fill_write = s2_write && s2_install;
  wire [7:0]   data_address = {s2_set, s2_write ? s2_victim : way_match1};

  scb_sram_data u_data_low (
    .clk     (clk),
    .enable  ((s2_request && !s2_word[2]) || fill_write),
    .write   (fill_write),
    .address (data_address),
    .wdata   (line_data[255:0]),
    .rdata   (data_rdata_low)
  );

  scb_sram_data u_data_high (
    .clk     (clk),
    .enable  ((s2_request && s2_word[2]) || fill_write),
    .write   (fill_write),
    .address (data_address),
    .wdata   (line_data[511:256]),
    .rdata   (data_rdata_high)
  );

  // TAG STAGE RESULT
  always @(posedge clk) begin
    if (!rst_n) begin
      s3_hit <= 1'b0;
      s3_miss <= 1'b0;
    end else begin
      s3_hit <= hit;
      s3_miss <= s2_request && !line_present;
    end
  end

  always @(posedge clk) begin
    s3_way <= way_match1;
    s3_key <= s2_key;
    s3_word <= s2_word;
    s3_port <= s2_port;
    s3_id <= s2_id;
    s3_index0 <= s2_index0;
    s3_index1 <= s2_index1;
  end

  // CREDIT COUNT
  reg  [11:0] credit_next;
  integer     counter;

  always @* begin
    for (counter = 0; counter < 4; counter = counter + 1) begin
      credit_next[3 * counter +: 3] = credit[3 * counter +: 3]
                                    + {2'd0, lane_credit[counter]}
                                    + {2'd0, s3_miss && (s3_port[3:2] == counter[1:0])}
                                    - {2'd0, take && (grant == counter[1:0])}
                                    - {2'd0, walk_send && (walk_quadrant == counter[1:0])};
    end
  end

  integer flag;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit <= {4{3'd6}};
      credit_some <= 4'hf;
      credit_many <= 4'hf;
    end else begin
      credit <= credit_next;
      for (flag = 0; flag < 4; flag = flag + 1) begin
        credit_some[flag] <= credit_next[3 * flag +: 3] != 3'd0;
        credit_many[flag] <= credit_next[3 * flag +: 3] > 3'd1;
      end
    end
  end

  // RESPONSE LANE
  reg          lane_valid_q;
  reg  [3:0]   lane_port_q;
  reg  [7:0]   lane_id_q;
  reg  [63:0]  lane_data_q;
  wire [255:0] hit_half = s3_word[2] ? data_rdata_high : data_rdata_low;
  wire [63:0]  hit_word = hit_half[64 * s3_word[1:0] +: 64];
  wire [63:0]  walk_data = line_data[64 * walk_word +: 64];

  always @(posedge clk) begin
    if (!rst_n)
      lane_valid_q <= 1'b0;
    else
      lane_valid_q <= s3_hit || walk_send;
  end

  always @(posedge clk) begin
    if (s3_hit) begin
      lane_port_q <= s3_port;
      lane_id_q <= s3_id;
      lane_data_q <= hit_word;
    end else begin
      lane_port_q <= walk_port;
      lane_id_q <= walk_id;
      lane_data_q <= walk_data;
    end
  end

  assign lane_valid = lane_valid_q;
  assign lane_port = lane_port_q;
  assign lane_id = lane_id_q;
  assign lane_data = lane_data_q;

  // MISS UNIT
  wire        sub_write;
  wire [5:0]  sub_address;
  wire [63:0] sub_wdata;
  wire [63:0] sub_wmask;
  wire        row_alloc;
  wire [5:0]  free_row;
  wire [6:0]  free_rows;
  wire [5:0]  fill_row;
  wire [1:0]  fill_slots;
  wire        miss_busy;
  wire        fill_busy;
  wire        pending;
  wire        fill_ready = !(install_read || install_write || s2_write || walk_busy);

  scb_mshr u_mshr (
    .clk         (clk),
    .rst_n       (rst_n),
    .hash_key    (head[46:15]),
    .hash_index0 (hash_index0),
    .hash_index1 (hash_index1),
    .cfg_seed0   (cfg_seed0),
    .cfg_seed1   (cfg_seed1),
    .cfg_limit   (cfg_limit),
    .miss_valid  (queue_count != 3'd0),
    .miss_key    (queue_entry[56:25]),
    .miss_sub    (queue_entry[24:10]),
    .miss_index0 (queue_entry[9:5]),
    .miss_index1 (queue_entry[4:0]),
    .miss_pop    (queue_pop),
    .fill_valid  (fill_valid),
    .fill_key    (fill_key),
    .fill_ready  (fill_ready),
    .fill_done   (fill_done),
    .fill_match  (fill_match),
    .fill_row    (fill_row),
    .fill_slots  (fill_slots),
    .sub_write   (sub_write),
    .sub_address (sub_address),
    .sub_wdata   (sub_wdata),
    .sub_wmask   (sub_wmask),
    .row_alloc   (row_alloc),
    .free_row    (free_row),
    .free_rows   (free_rows),
    .ar_valid    (ar_valid),
    .ar_key      (ar_key),
    .ar_ready    (ar_ready),
    .replay      (replay),
    .held_stall  (held_stall),
    .miss_busy   (miss_busy),
    .fill_busy   (fill_busy),
    .pending     (pending)
  );

  scb_subentry u_subentry (
    .clk           (clk),
    .rst_n         (rst_n),
    .write         (sub_write),
    .write_address (sub_address),
    .wdata         (sub_wdata),
    .wmask         (sub_wmask),
    .alloc         (row_alloc),
    .free_row      (free_row),
    .free_rows     (free_rows),
    .start         (line_load),
    .start_row     (fill_row),
    .start_slots   (fill_slots),
    .walk_valid    (walk_valid),
    .walk_port     (walk_port),
    .walk_id       (walk_id),
    .walk_word     (walk_word),
    .walk_send     (walk_send),
    .walk_busy     (walk_busy)
  );

  // FILL POP AND STATUS
  reg          stat_unmatched_q;
  reg          stat_fill_error_q;
  reg          quiet_q;
  reg          empty_q;
  wire         quiet_next = !(take || s2_request || s3_hit || s3_miss || lane_valid_q || (queue_count != 3'd0) || miss_busy || walk_busy);
  wire         fill_active = fill_busy || install_read || install_write || s2_read || s2_write || walk_busy;

  assign fill_take = fill_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      stat_unmatched_q <= 1'b0;
      stat_fill_error_q <= 1'b0;
      quiet_q <= 1'b1;
      empty_q <= 1'b1;
    end else begin
      stat_unmatched_q <= fill_done && !fill_match;
      stat_fill_error_q <= fill_done && fill_match && fill_error;
      quiet_q <= quiet_next;
      empty_q <= quiet_next && !pending && !fill_active;
    end
  end

  assign stat_hit = s3_hit;
  assign stat_miss = s3_miss;
  assign stat_unmatched = stat_unmatched_q;
  assign stat_fill_error = stat_fill_error_q;
  assign quiet = quiet_q;
  assign empty = empty_q;

endmodule
