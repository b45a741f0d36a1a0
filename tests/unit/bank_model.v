// Hit-only stand-in for a bank, used by the unit benches of the units around the banks.
module scb_bank #(
  parameter BANK = 0
) (
  input  wire         clk,
  input  wire         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire [3:0]   req_valid,
  input  wire [187:0] req_data,
  output wire [3:0]   req_take,

  output wire         lane_valid,
  output wire [3:0]   lane_port,
  output wire [7:0]   lane_id,
  output wire [63:0]  lane_data,
  input  wire [3:0]   lane_credit,

  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [15:0]  cfg_seed0,
  input  wire [15:0]  cfg_seed1,
  input  wire [2:0]   cfg_limit,
  input  wire         cfg_stash_en,
  /* verilator lint_on UNUSEDSIGNAL */

  output wire         stat_hit,
  output wire         stat_miss,
  output wire         stat_unmatched,
  output wire         stat_fill_error,
  output wire         quiet,
  output wire         empty,

  output wire         ar_valid,
  output wire [31:0]  ar_key,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         ar_ready,

  input  wire         fill_valid,
  input  wire [31:0]  fill_key,
  input  wire [511:0] fill_data,
  input  wire         fill_error,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire         fill_take,

  input  wire         replay
);

  // BENCH CONTROLS
  reg         hold;                 // take nothing while set
  reg         pending;              // report a pending entry (not empty)
  integer     replays;

  initial begin
    hold = 1'b0;
    pending = 1'b0;
    replays = 0;
  end

  always @(posedge clk)
    if (replay)
      replays = replays + 1;

  // CREDITS
  reg  [2:0]  credits [0:3];
  reg  [3:0]  credit_in;
  wire [3:0]  can_take;
  wire [3:0]  grant;
  integer     q;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_can
      assign can_take[g] = req_valid[g] & ((credits[g] != 3'd0) | credit_in[g]) & ~hold;
    end
  endgenerate

  scb_rr_arb #(.N(4)) u_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .req     (can_take),
    .advance (|can_take),
    .grant   (grant)
  );

  assign req_take = grant;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (q = 0; q < 4; q = q + 1)
        credits[q] <= 3'd6;
      credit_in <= 4'd0;
    end else begin
      credit_in <= lane_credit;
      for (q = 0; q < 4; q = q + 1)
        credits[q] <= credits[q] - {2'd0, grant[q]} + {2'd0, credit_in[q]};
    end
  end

  // PIPELINE
  reg  [46:0] taken;
  always @* begin
    taken = 47'd0;
    for (q = 0; q < 4; q = q + 1)
      if (grant[q])
        taken = req_data[47*q +: 47];
  end

  reg         s1_valid;
  reg         s2_valid;
  reg         s3_valid;
  reg  [46:0] s1_word;
  reg  [46:0] s2_word;
  reg  [46:0] s3_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= |grant;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
    s1_word <= taken;
    s2_word <= s1_word;
    s3_word <= s2_word;
  end

  // Word of a line: a function of its address that the benches share.
  wire [31:0] key = s3_word[46:15];
  wire [2:0]  word = s3_word[14:12];
  wire [1:0]  bank_bits = BANK;

  assign lane_valid = s3_valid;
  assign lane_port = s3_word[11:8];
  assign lane_id = s3_word[7:0];
  assign lane_data = {key, 8'h5A, 13'd0, word, 6'd0, bank_bits} ^ {key[15:0], key[31:16], 32'hC0FFEE11};

  reg         hit_q;
  always @(posedge clk) begin
    if (!rst_n)
      hit_q <= 1'b0;
    else
      hit_q <= s1_valid;
  end

  assign stat_hit = hit_q;
  assign stat_miss = 1'b0;
  assign stat_unmatched = 1'b0;
  assign stat_fill_error = 1'b0;

  reg         quiet_q;
  always @(posedge clk) begin
    if (!rst_n)
      quiet_q <= 1'b1;
    else
      quiet_q <= ~(|grant | s1_valid | s2_valid | s3_valid);
  end

  assign quiet = quiet_q;
  assign empty = quiet_q & ~pending;

  assign ar_valid = 1'b0;
  assign ar_key = 32'd0;
  assign fill_take = 1'b0;

endmodule
