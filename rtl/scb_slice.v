// Top level of the cache slice: ports, crossbars, banks, configuration and the AXI4 read side.
module scb_slice #(
  parameter NUM_BANKS = 4
) (
  input  wire          core_clk,
  input  wire          fabric_clk,
  input  wire          core_rst_n,
  input  wire          fabric_rst_n,

  // SCAN
  input  wire          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [35:0]   scan_in,      // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [35:0]   scan_out,

  // REQUEST PORTS
  input  wire [15:0]   req_valid,
  output wire [15:0]   req_ready,
  input  wire [639:0]  req_addr,
  input  wire [127:0]  req_id,

  // RESPONSE PORTS
  output wire [15:0]   resp_valid,
  output wire [127:0]  resp_id,
  output wire [1023:0] resp_data,

  // AXI4 READ
  output wire          axi_arvalid,
  input  wire          axi_arready,
  output wire [39:0]   axi_araddr,
  output wire [33:0]   axi_arid,
  output wire [7:0]    axi_arlen,
  output wire [2:0]    axi_arsize,
  output wire [1:0]    axi_arburst,
  input  wire          axi_rvalid,
  output wire          axi_rready,
  input  wire [255:0]  axi_rdata,
  input  wire [33:0]   axi_rid,
  input  wire [1:0]    axi_rresp,
  input  wire          axi_rlast
);

  assign scan_out = 36'd0;

  // CORE RESET TREE
  // The pin is sampled once and then copied into a register for each region along the length,
  // so that no single flip-flop drives the synchronous resets of the whole slice.
  reg       rst_stage;
  reg [3:0] rst_n_column;            // bank c, quadrant c and its ports
  reg       rst_n_cfg;
  reg       rst_n_axi;

  always @(posedge core_clk) begin
    rst_stage <= core_rst_n;
    rst_n_column <= {4{rst_stage}};
    rst_n_cfg <= rst_stage;
    rst_n_axi <= rst_stage;
  end

  // REQUEST PORTS
  wire         enable;
  wire         cfg_valid;
  wire [32:0]  cfg_addr;
  wire [7:0]   cfg_id;
  wire         cfg_take;
  wire [15:0]  head_valid;
  wire [31:0]  head_bank;
  wire [751:0] head_data;
  wire [15:0]  head_pop;
  wire [15:0]  port_busy;

  genvar p;

  generate
    for (p = 0; p < 16; p = p + 1) begin : g_port
      if (p == 0) begin : g_port0
        scb_req_port #(.PORT(0)) u_port (
          .clk        (core_clk),
          .rst_n      (rst_n_column[p/4]),
          .core_rst_n (core_rst_n),
          .req_valid  (req_valid[0]),
          .req_ready  (req_ready[0]),
          .req_addr   (req_addr[39:0]),
          .req_id     (req_id[7:0]),
          .enable     (enable),
          .cfg_valid  (cfg_valid),
          .cfg_addr   (cfg_addr),
          .cfg_id     (cfg_id),
          .cfg_done   (cfg_take),
          .head_valid (head_valid[0]),
          .head_bank  (head_bank[1:0]),
          .head_data  (head_data[46:0]),
          .head_pop   (head_pop[0]),
          .busy       (port_busy[0])
        );
      end else begin : g_portn
        /* verilator lint_off PINCONNECTEMPTY */
        scb_req_port #(.PORT(p)) u_port (
          .clk        (core_clk),
          .rst_n      (rst_n_column[p/4]),
          .core_rst_n (core_rst_n),
          .req_valid  (req_valid[p]),
          .req_ready  (req_ready[p]),
          .req_addr   (req_addr[40*p +: 40]),
          .req_id     (req_id[8*p +: 8]),
          .enable     (enable),
          .cfg_valid  (),
          .cfg_addr   (),
          .cfg_id     (),
          .cfg_done   (1'b0),
          .head_valid (head_valid[p]),
          .head_bank  (head_bank[2*p +: 2]),
          .head_data  (head_data[47*p +: 47]),
          .head_pop   (head_pop[p]),
          .busy       (port_busy[p])
        );
        /* verilator lint_on PINCONNECTEMPTY */
      end
    end
  endgenerate

  // REQUEST CROSSBAR
  wire [4*NUM_BANKS-1:0]   bank_req_valid;
  wire [188*NUM_BANKS-1:0] bank_req_data;
  wire [4*NUM_BANKS-1:0]   bank_req_take;
  wire                     xbar_busy;

  scb_req_xbar #(.NUM_BANKS(NUM_BANKS)) u_req_xbar (
    .clk            (core_clk),
    .rst_n          (rst_n_column),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_bank      (head_bank),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .port_busy      (port_busy),
    .bank_req_valid (bank_req_valid),
    .bank_req_data  (bank_req_data),
    .bank_req_take  (bank_req_take),
    .busy           (xbar_busy)
  );

  // BANKS
  wire [NUM_BANKS-1:0]     lane_valid;
  wire [4*NUM_BANKS-1:0]   lane_port;
  wire [8*NUM_BANKS-1:0]   lane_id;
  wire [64*NUM_BANKS-1:0]  lane_data;
  wire [4*NUM_BANKS-1:0]   lane_credit;
  wire [16*NUM_BANKS-1:0]  bank_seed0;
  wire [16*NUM_BANKS-1:0]  bank_seed1;
  wire [3*NUM_BANKS-1:0]   bank_limit;
  wire [NUM_BANKS-1:0]     bank_stash_en;
  wire [NUM_BANKS-1:0]     stat_hit;
  wire [NUM_BANKS-1:0]     stat_miss;
  wire [NUM_BANKS-1:0]     stat_unmatched;
  wire [NUM_BANKS-1:0]     stat_fill_error;
  wire [NUM_BANKS-1:0]     bank_quiet;
  wire [NUM_BANKS-1:0]     bank_empty;
  wire [NUM_BANKS-1:0]     ar_valid;
  wire [32*NUM_BANKS-1:0]  ar_key;
  wire [NUM_BANKS-1:0]     ar_ready;
  wire [NUM_BANKS-1:0]     fill_valid;
  wire [32*NUM_BANKS-1:0]  fill_key;
  wire [512*NUM_BANKS-1:0] fill_data;
  wire [NUM_BANKS-1:0]     fill_error;
  wire [NUM_BANKS-1:0]     fill_take;
  wire                     replay;

  genvar b;

  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_bank
      scb_bank #(.BANK(b)) u_bank (
        .clk             (core_clk),
        .rst_n           (rst_n_column[b]),
        .scan_en         (scan_en),
        .req_valid       (bank_req_valid[4*b +: 4]),
        .req_data        (bank_req_data[188*b +: 188]),
        .req_take        (bank_req_take[4*b +: 4]),
        .lane_valid      (lane_valid[b]),
        .lane_port       (lane_port[4*b +: 4]),
        .lane_id         (lane_id[8*b +: 8]),
        .lane_data       (lane_data[64*b +: 64]),
        .lane_credit     (lane_credit[4*b +: 4]),
        .cfg_seed0       (bank_seed0[16*b +: 16]),
        .cfg_seed1       (bank_seed1[16*b +: 16]),
        .cfg_limit       (bank_limit[3*b +: 3]),
        .cfg_stash_en    (bank_stash_en[b]),
        .stat_hit        (stat_hit[b]),
        .stat_miss       (stat_miss[b]),
        .stat_unmatched  (stat_unmatched[b]),
        .stat_fill_error (stat_fill_error[b]),
        .quiet           (bank_quiet[b]),
        .empty           (bank_empty[b]),
        .ar_valid        (ar_valid[b]),
        .ar_key          (ar_key[32*b +: 32]),
        .ar_ready        (ar_ready[b]),
        .fill_valid      (fill_valid[b]),
        .fill_key        (fill_key[32*b +: 32]),
        .fill_data       (fill_data[512*b +: 512]),
        .fill_error      (fill_error[b]),
        .fill_take       (fill_take[b]),
        .replay          (replay)
      );
    end
  endgenerate

  // RESPONSE CROSSBAR
  wire         cfg_resp_valid;
  wire [7:0]   cfg_resp_id;
  wire [63:0]  cfg_resp_data;

  scb_resp_xbar #(.NUM_BANKS(NUM_BANKS)) u_resp_xbar (
    .clk         (core_clk),
    .rst_n       (rst_n_column),
    .scan_en     (scan_en),
    .core_rst_n  (core_rst_n),
    .lane_valid  (lane_valid),
    .lane_port   (lane_port),
    .lane_id     (lane_id),
    .lane_data   (lane_data),
    .lane_credit (lane_credit),
    .cfg_valid   (cfg_resp_valid),
    .cfg_id      (cfg_resp_id),
    .cfg_data    (cfg_resp_data),
    .cfg_take    (cfg_take),
    .resp_valid  (resp_valid),
    .resp_id     (resp_id),
    .resp_data   (resp_data)
  );

  // CONFIGURATION
  wire         fill_empty;
  wire         beat_dropped;

  scb_cfg #(.NUM_BANKS(NUM_BANKS)) u_cfg (
    .clk             (core_clk),
    .rst_n           (rst_n_cfg),
    .acc_valid       (cfg_valid),
    .acc_addr        (cfg_addr),
    .acc_id          (cfg_id),
    .resp_valid      (cfg_resp_valid),
    .resp_id         (cfg_resp_id),
    .resp_data       (cfg_resp_data),
    .resp_take       (cfg_take),
    .enable          (enable),
    .bank_seed0      (bank_seed0),
    .bank_seed1      (bank_seed1),
    .bank_limit      (bank_limit),
    .bank_stash_en   (bank_stash_en),
    .stat_hit        (stat_hit),
    .stat_miss       (stat_miss),
    .stat_unmatched  (stat_unmatched),
    .stat_fill_error (stat_fill_error),
    .beat_dropped    (beat_dropped),
    .xbar_busy       (xbar_busy),
    .bank_quiet      (bank_quiet),
    .bank_empty      (bank_empty),
    .fill_empty      (fill_empty)
  );

  // AXI4 READ SIDE
  scb_axi_rd #(.NUM_BANKS(NUM_BANKS)) u_axi_rd (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rst_n        (rst_n_axi),
    .scan_en      (scan_en),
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

endmodule
