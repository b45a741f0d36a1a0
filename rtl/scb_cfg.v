// Configuration registers, event counters and their broadcast, at the west end.
module scb_cfg #(
  parameter NUM_BANKS = 4,
  parameter REVISION  = 0            // 0 for A0, 1 for B0
) (
  input  wire                     clk,
  input  wire                     rst_n,

  // ACCESS FROM PORT 0
  input  wire                     acc_valid,
  input  wire [32:0]              acc_addr,       // address bits 35 to 3
  input  wire [7:0]               acc_id,

  // RESPONSE LANE INTO PORT 0
  output wire                     resp_valid,
  output wire [7:0]               resp_id,
  output wire [63:0]              resp_data,
  input  wire                     resp_take,

  // SETTINGS
  output wire                     enable,
  output wire [16*NUM_BANKS-1:0]  bank_seed0,
  output wire [16*NUM_BANKS-1:0]  bank_seed1,
  output wire [3*NUM_BANKS-1:0]   bank_limit,
  output wire [NUM_BANKS-1:0]     bank_stash_en,

  // EVENTS AND STATUS
  input  wire [NUM_BANKS-1:0]     stat_hit,
  input  wire [NUM_BANKS-1:0]     stat_miss,
  input  wire [NUM_BANKS-1:0]     stat_unmatched,
  input  wire [NUM_BANKS-1:0]     stat_fill_error,
  input  wire                     beat_dropped,
  input  wire                     xbar_busy,
  input  wire [NUM_BANKS-1:0]     bank_quiet,
  input  wire [NUM_BANKS-1:0]     bank_empty,
  input  wire                     fill_empty
);

  localparam [15:0] SEED0_RESET = 16'h9E37;
  localparam [15:0] SEED1_RESET = 16'h79B9;
  localparam [2:0]  LIMIT_RESET = 3'd4;
  localparam [3:0]  BANKS_INFO = NUM_BANKS;
  localparam [3:0]  REVISION_INFO = REVISION;

  localparam [6:0]  REG_CTRL = 7'h00;
  localparam [6:0]  REG_SEED0 = 7'h01;
  localparam [6:0]  REG_SEED1 = 7'h02;
  localparam [6:0]  REG_LIMIT = 7'h03;
  localparam [6:0]  REG_INFO = 7'h04;
  localparam [6:0]  REG_UNMATCHED = 7'h10;
  localparam [6:0]  REG_DROPPED = 7'h11;
  localparam [6:0]  REG_FILL_ERROR = 7'h12;

  localparam [2:0]  S_IDLE = 3'd0;
  localparam [2:0]  S_EXEC = 3'd1;
  localparam [2:0]  S_QUIET = 3'd2;
  localparam [2:0]  S_SETTLE = 3'd3;
  localparam [2:0]  S_RESP = 3'd4;

  // SETTINGS
  reg               enable_q;
  wire              stash_en;
  reg  [15:0]       seed0_q;
  reg  [15:0]       seed1_q;
  reg  [2:0]        limit_q;

  // EVENT INPUTS, REGISTERED AT THIS END
  reg  [NUM_BANKS-1:0] hit_in;
  reg  [NUM_BANKS-1:0] miss_in;
  reg  [NUM_BANKS-1:0] unmatched_in;
  reg  [NUM_BANKS-1:0] fill_error_in;
  reg                  dropped_in;
  reg                  busy_in;
  reg                  quiet_in;
  reg                  empty_in;

  always @(posedge clk) begin
    if (!rst_n) begin
      hit_in <= {NUM_BANKS{1'b0}};
      miss_in <= {NUM_BANKS{1'b0}};
      unmatched_in <= {NUM_BANKS{1'b0}};
      fill_error_in <= {NUM_BANKS{1'b0}};
      dropped_in <= 1'b0;
      busy_in <= 1'b1;
      quiet_in <= 1'b0;
      empty_in <= 1'b0;
    end else begin
      hit_in <= stat_hit;
      miss_in <= stat_miss;
      unmatched_in <= stat_unmatched;
      fill_error_in <= stat_fill_error;
      dropped_in <= beat_dropped;
      busy_in <= xbar_busy;
      quiet_in <= &bank_quiet;
      empty_in <= (&bank_empty) & fill_empty;
    end
  end

  // HITS AND MISSES
  // Each counter counts in bytes, and each byte keeps a flag that it holds all ones. The carry
  // into a byte is then an AND of registered flags instead of a ripple through the bytes below.
  wire [2*NUM_BANKS-1:0]  events = {miss_in, hit_in};
  wire [64*NUM_BANKS-1:0] counts;         // hits of bank b at [32b+31:32b], misses above all hits
  wire [32*NUM_BANKS-1:0] hits = counts[32*NUM_BANKS-1:0];
  wire [32*NUM_BANKS-1:0] misses = counts[64*NUM_BANKS-1:32*NUM_BANKS];
  reg  [15:0]             unmatched_count;
  reg  [15:0]             dropped_count;
  reg  [15:0]             fill_error_count;

  genvar b;
  genvar c;
  genvar y;

  generate
    for (c = 0; c < 2 * NUM_BANKS; c = c + 1) begin : g_counter
      wire [3:0] carry;

      assign carry[0] = events[c];

      for (y = 0; y < 4; y = y + 1) begin : g_byte
        reg  [7:0] value;

        always @(posedge clk) begin
          if (!rst_n)
            value <= 8'd0;
          else if (carry[y])
            value <= value + 8'd1;
        end

        if (y < 3) begin : g_carry
          reg all_ones;

          always @(posedge clk) begin
            if (!rst_n)
              all_ones <= 1'b0;
            else if (carry[y])
              all_ones <= (value == 8'hFE);
          end

          assign carry[y+1] = carry[y] & all_ones;
        end

        assign counts[32*c+8*y +: 8] = value;
      end
    end
  endgenerate

  reg  [2:0]        unmatched_sum;
  reg  [2:0]        fill_error_sum;
  integer           k;

  always @* begin
    unmatched_sum = 3'd0;
    fill_error_sum = 3'd0;
    for (k = 0; k < NUM_BANKS; k = k + 1) begin
      unmatched_sum = unmatched_sum + {2'd0, unmatched_in[k]};
      fill_error_sum = fill_error_sum + {2'd0, fill_error_in[k]};
    end
  end

  // The sums over the banks are registered before they are added.
  reg  [2:0]        unmatched_add;
  reg  [2:0]        fill_error_add;

  always @(posedge clk) begin
    if (!rst_n) begin
      unmatched_add <= 3'd0;
      fill_error_add <= 3'd0;
      unmatched_count <= 16'd0;
      dropped_count <= 16'd0;
      fill_error_count <= 16'd0;
    end else begin
      unmatched_add <= unmatched_sum;
      fill_error_add <= fill_error_sum;
      unmatched_count <= unmatched_count + {13'd0, unmatched_add};
      dropped_count <= dropped_count + {15'd0, dropped_in};
      fill_error_count <= fill_error_count + {13'd0, fill_error_add};
    end
  end

  // ACCESS REGISTER
  reg  [2:0]        state;
  reg               acc_write;
  reg               acc_reserved;     // a reserved field is not zero
  reg  [15:0]       acc_wdata;
  reg  [6:0]        acc_reg;
  reg  [7:0]        acc_tag;

  always @(posedge clk) begin
    if (acc_valid && state == S_IDLE) begin
      acc_write <= acc_addr[32];
      acc_reserved <= (acc_addr[31:29] != 3'd0) | (acc_addr[12:7] != 6'd0);
      acc_wdata <= acc_addr[28:13];
      acc_reg <= acc_addr[6:0];
      acc_tag <= acc_id;
    end
  end

  // REGISTER READ
  reg  [31:0]       read_value;
  reg               read_exists;
  integer           r;

  always @* begin
    read_value = 32'd0;
    read_exists = 1'b1;
    case (acc_reg)
      REG_CTRL:       read_value = {30'd0, stash_en, enable_q};
      REG_SEED0:      read_value = {16'd0, seed0_q};
      REG_SEED1:      read_value = {16'd0, seed1_q};
      REG_LIMIT:      read_value = {29'd0, limit_q};
      REG_INFO:       read_value = {24'd0, REVISION_INFO, BANKS_INFO};
      REG_UNMATCHED:  read_value = {16'd0, unmatched_count};
      REG_DROPPED:    read_value = {16'd0, dropped_count};
      REG_FILL_ERROR: read_value = {16'd0, fill_error_count};
      default:        read_exists = 1'b0;
    endcase
    for (r = 0; r < NUM_BANKS; r = r + 1) begin
      if (acc_reg == 7'h08 + r[6:0]) begin
        read_value = hits[32*r +: 32];
        read_exists = 1'b1;
      end
      if (acc_reg == 7'h0C + r[6:0]) begin
        read_value = misses[32*r +: 32];
        read_exists = 1'b1;
      end
    end
  end

  // DECODE
  wire              is_ctrl = (acc_reg == REG_CTRL);
  wire              is_guarded = (acc_reg == REG_SEED0) | (acc_reg == REG_SEED1) | (acc_reg == REG_LIMIT);
  wire              value_ok = (acc_reg != REG_LIMIT) | (acc_wdata <= 16'd4);
  wire              ctrl_write = acc_write & is_ctrl & ~acc_reserved;
  wire              guarded_write = acc_write & is_guarded & ~acc_reserved & value_ok;
  wire              read_done = ~acc_write & read_exists & ~acc_reserved;

  // SEQUENCE
  // A guarded write waits for eight consecutive quiet cycles, then is applied only when the
  // slice is disabled and every bank and fill queue is empty. With enable set the outcome
  // cannot change, so it is refused at once.
  reg  [3:0]        quiet_run;
  reg  [1:0]        settle;
  reg               resp_valid_q;
  reg               resp_done;
  reg  [31:0]       resp_value;
  reg               apply_guarded;

  wire              all_quiet = ~busy_in & quiet_in;
  wire              quiet_enough = (quiet_run == 4'd8);

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      resp_valid_q <= 1'b0;
      quiet_run <= 4'd0;
      settle <= 2'd0;
      apply_guarded <= 1'b0;
    end else begin
      apply_guarded <= 1'b0;
      case (state)
        S_IDLE: begin
          if (acc_valid)
            state <= S_EXEC;
        end
        S_EXEC: begin
          quiet_run <= 4'd0;
          if (ctrl_write) begin
            settle <= 2'd1;
            resp_done <= 1'b1;
            state <= S_SETTLE;
          end else if (guarded_write && !enable_q) begin
            state <= S_QUIET;
          end else begin
            resp_valid_q <= 1'b1;
            resp_done <= read_done;
            resp_value <= read_value;
            state <= S_RESP;
          end
        end
        S_QUIET: begin
          if (quiet_enough) begin
            if (empty_in && !enable_q) begin
              apply_guarded <= 1'b1;
              settle <= 2'd1;
              resp_done <= 1'b1;
              state <= S_SETTLE;
            end else begin
              resp_valid_q <= 1'b1;
              resp_done <= 1'b0;
              resp_value <= read_value;
              state <= S_RESP;
            end
          end else if (all_quiet) begin
            quiet_run <= quiet_run + 4'd1;
          end else begin
            quiet_run <= 4'd0;
          end
        end
        S_SETTLE: begin
          if (settle == 2'd0) begin
            resp_valid_q <= 1'b1;
            resp_value <= read_value;
            state <= S_RESP;
          end else begin
            settle <= settle - 2'd1;
          end
        end
        default: begin
          if (resp_take) begin
            resp_valid_q <= 1'b0;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  assign resp_valid = resp_valid_q;
  assign resp_id = acc_tag;
  assign resp_data = {31'd0, resp_done, resp_value};

  // SETTING REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
      seed0_q <= SEED0_RESET;
      seed1_q <= SEED1_RESET;
      limit_q <= LIMIT_RESET;
    end else begin
      if (state == S_EXEC && ctrl_write)
        enable_q <= acc_wdata[0];
      if (apply_guarded && acc_reg == REG_SEED0)
        seed0_q <= acc_wdata;
      if (apply_guarded && acc_reg == REG_SEED1)
        seed1_q <= acc_wdata;
      if (apply_guarded && acc_reg == REG_LIMIT)
        limit_q <= acc_wdata[2:0];
    end
  end

  generate
    if (REVISION != 0) begin : g_stash
      reg stash_q;
      always @(posedge clk) begin
        if (!rst_n)
          stash_q <= 1'b1;
        else if (state == S_EXEC && ctrl_write)
          stash_q <= acc_wdata[1];
      end
      assign stash_en = stash_q;
    end else begin : g_no_stash
      assign stash_en = 1'b0;
    end
  endgenerate

  assign enable = enable_q;

  // COPIES BESIDE THE BANKS
  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_copy
      reg [15:0] seed0_copy;
      reg [15:0] seed1_copy;
      reg [2:0]  limit_copy;

      always @(posedge clk) begin
        if (!rst_n) begin
          seed0_copy <= SEED0_RESET;
          seed1_copy <= SEED1_RESET;
          limit_copy <= LIMIT_RESET;
        end else begin
          seed0_copy <= seed0_q;
          seed1_copy <= seed1_q;
          limit_copy <= limit_q;
        end
      end

      assign bank_seed0[16*b +: 16] = seed0_copy;
      assign bank_seed1[16*b +: 16] = seed1_copy;
      assign bank_limit[3*b +: 3] = limit_copy;

      if (REVISION != 0) begin : g_stash_copy
        reg stash_copy;
        always @(posedge clk) begin
          if (!rst_n)
            stash_copy <= 1'b1;
          else
            stash_copy <= stash_en;
        end
        assign bank_stash_en[b] = stash_copy;
      end else begin : g_no_stash_copy
        assign bank_stash_en[b] = 1'b0;
      end
    end
  endgenerate

endmodule
