// One cache bank: pipeline, tag and data arrays, miss unit and chain walker.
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

endmodule
