// AXI4 read side under a clock order and a long reset, for comparing a changed copy with the RTL.
module axi_rd_harness (
  input  wire           start,            // power-on, held during the first reset
  input  wire           core_clk,
  input  wire           core_rst_n,
  input  wire           rst_n,
  input  wire           scan_en,
  input  wire [3:0]     ar_valid,
  input  wire [127:0]   ar_key,
  output wire [3:0]     ar_ready,
  output wire           replay,
  output wire [3:0]     fill_valid,
  output wire [127:0]   fill_key,
  output wire [2047:0]  fill_data,
  output wire [3:0]     fill_error,
  input  wire [3:0]     fill_take,
  output wire           fill_empty,
  output wire           beat_dropped,
  input  wire           fabric_clk,
  input  wire           fabric_rst_n,
  output wire           axi_arvalid,
  input  wire           axi_arready,
  output wire [39:0]    axi_araddr,
  output wire [33:0]    axi_arid,
  output wire [7:0]     axi_arlen,
  output wire [2:0]     axi_arsize,
  output wire [1:0]     axi_arburst,
  input  wire           axi_rvalid,
  output wire           axi_rready,
  input  wire [255:0]   axi_rdata,
  input  wire [33:0]    axi_rid,
  input  wire [1:0]     axi_rresp,
  input  wire           axi_rlast
);

  // CLOCK ORDER
  // With core_clk at 1.2 GHz and fabric_clk at 1.0 GHz, every core period holds at most one
  // fabric edge and every fabric period holds one or two core edges. Each side counts its own
  // edges and checks the other side's count at its edge. Once the order is broken the outputs
  // are held at 0 for good, so only traces that real clocks can make are compared.
  reg  [2:0] core_count;
  reg  [2:0] core_mark;              // core_count at the last fabric edge
  reg  [2:0] fabric_count;
  reg  [2:0] fabric_mark;            // fabric_count at the last core edge
  reg        core_order;
  reg        fabric_order;
  wire [2:0] fabric_edges = fabric_count - fabric_mark;
  wire [2:0] core_edges = core_count - core_mark;

  always @(posedge core_clk) begin
    if (start) begin
      core_count <= 3'd0;
      fabric_mark <= 3'd0;
      core_order <= 1'b1;
    end else begin
      core_count <= core_count + 3'd1;
      fabric_mark <= fabric_count;
      core_order <= core_order & (fabric_edges <= 3'd1);
    end
  end

  always @(posedge fabric_clk) begin
    if (start) begin
      fabric_count <= 3'd0;
      core_mark <= 3'd0;
      fabric_order <= 1'b1;
    end else begin
      fabric_count <= fabric_count + 3'd1;
      core_mark <= core_count;
      fabric_order <= fabric_order & (core_edges >= 3'd1) & (core_edges <= 3'd2);
    end
  end

  wire       order = core_order & fabric_order;

  // LONG FIRST RESET
  // Both resets stay asserted for 16 edges of each clock after start, so that every
  // synchronizer and pointer of the crossing has been cleared.
  reg  [4:0] core_warm;
  reg  [4:0] fabric_warm;
  wire       warm = core_warm[4] & fabric_warm[4];

  always @(posedge core_clk) begin
    if (start)
      core_warm <= 5'd0;
    else if (!core_warm[4])
      core_warm <= core_warm + 5'd1;
  end

  always @(posedge fabric_clk) begin
    if (start)
      fabric_warm <= 5'd0;
    else if (!fabric_warm[4])
      fabric_warm <= fabric_warm + 5'd1;
  end

  // UNIT
  wire [3:0]    unit_ar_ready;
  wire          unit_replay;
  wire [3:0]    unit_fill_valid;
  wire [127:0]  unit_fill_key;
  wire [2047:0] unit_fill_data;
  wire [3:0]    unit_fill_error;
  wire          unit_fill_empty;
  wire          unit_beat_dropped;
  wire          unit_arvalid;
  wire [39:0]   unit_araddr;
  wire [33:0]   unit_arid;
  wire [7:0]    unit_arlen;
  wire [2:0]    unit_arsize;
  wire [1:0]    unit_arburst;
  wire          unit_rready;

  scb_axi_rd #(.NUM_BANKS(4)) u_axi_rd (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n & warm),
    .rst_n        (rst_n & warm),
    .scan_en      (scan_en),
    .ar_valid     (ar_valid),
    .ar_key       (ar_key),
    .ar_ready     (unit_ar_ready),
    .replay       (unit_replay),
    .fill_valid   (unit_fill_valid),
    .fill_key     (unit_fill_key),
    .fill_data    (unit_fill_data),
    .fill_error   (unit_fill_error),
    .fill_take    (fill_take),
    .fill_empty   (unit_fill_empty),
    .beat_dropped (unit_beat_dropped),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n & warm),
    .axi_arvalid  (unit_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (unit_araddr),
    .axi_arid     (unit_arid),
    .axi_arlen    (unit_arlen),
    .axi_arsize   (unit_arsize),
    .axi_arburst  (unit_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (unit_rready),
    .axi_rdata    (axi_rdata),
    .axi_rid      (axi_rid),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  // OUTPUTS
  assign ar_ready = unit_ar_ready & {4{order}};
  assign replay = unit_replay & order;
  assign fill_valid = unit_fill_valid & {4{order}};
  assign fill_key = unit_fill_key & {128{order}};
  assign fill_data = unit_fill_data & {2048{order}};
  assign fill_error = unit_fill_error & {4{order}};
  assign fill_empty = unit_fill_empty & order;
  assign beat_dropped = unit_beat_dropped & order;
  assign axi_arvalid = unit_arvalid & order;
  assign axi_araddr = unit_araddr & {40{order}};
  assign axi_arid = unit_arid & {34{order}};
  assign axi_arlen = unit_arlen & {8{order}};
  assign axi_arsize = unit_arsize & {3{order}};
  assign axi_arburst = unit_arburst & {2{order}};
  assign axi_rready = unit_rready & order;

endmodule
