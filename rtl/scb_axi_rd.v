// AXI4 read side: AR arbitration, clock crossing, line assembly and per-bank fill queues.
module scb_axi_rd #(
  parameter NUM_BANKS = 4
) (
  input  wire                     core_clk,
  input  wire                     core_rst_n,     // the pin, which starts the crossing reset at once
  input  wire                     rst_n,          // internal core reset
  input  wire                     scan_en,

  // READ REQUESTS FROM THE BANKS
  input  wire [NUM_BANKS-1:0]     ar_valid,
  input  wire [32*NUM_BANKS-1:0]  ar_key,
  output wire [NUM_BANKS-1:0]     ar_ready,
  output wire                     replay,

  // FILL QUEUES
  output wire [NUM_BANKS-1:0]     fill_valid,
  output wire [32*NUM_BANKS-1:0]  fill_key,
  output wire [512*NUM_BANKS-1:0] fill_data,
  output wire [NUM_BANKS-1:0]     fill_error,
  input  wire [NUM_BANKS-1:0]     fill_take,
  output wire                     fill_empty,
  output wire                     beat_dropped,

  // FABRIC SIDE
  input  wire                     fabric_clk,
  input  wire                     fabric_rst_n,
  output wire                     axi_arvalid,
  input  wire                     axi_arready,
  output wire [39:0]              axi_araddr,
  output wire [33:0]              axi_arid,
  output wire [7:0]               axi_arlen,
  output wire [2:0]               axi_arsize,
  output wire [1:0]               axi_arburst,
  input  wire                     axi_rvalid,
  output wire                     axi_rready,
  input  wire [255:0]             axi_rdata,
  input  wire [33:0]              axi_rid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]               axi_rresp,      // bit 1 marks an error
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                     axi_rlast
);

  localparam R_AW = 3;
  localparam R_DEPTH = 1 << R_AW;
  localparam RW = 292;               // {rid, error, last, data}

  // CROSSING RESET HANDSHAKE
  // Each side holds its request until the other side has seen it, so a reset of one cycle is
  // never lost. An end clears its pointers only while it sees the other end in reset too, and
  // leaves reset only after it has seen every pointer of both FIFOs at zero. Neither end can
  // then read a pointer that jumped.

  reg        core_pend;               // core side requests a crossing reset
  reg        core_end_rst;            // core end of both FIFOs in reset
  wire       core_ack;                // fabric side has seen core_pend
  wire       core_sees_fabric;        // fabric side requests
  wire       core_sees_fabric_end;    // fabric end in reset
  wire       core_clear;              // every pointer seen at zero from the core end

  reg        fabric_pend;
  reg        fabric_end_rst;
  wire       fabric_ack;
  wire       fabric_sees_core;
  wire       fabric_sees_core_end;
  wire       fabric_clear;

  // The core side requests from the edge at which the pin is first sampled low, one edge
  // before the internal reset, so that axi_rready falls within three fabric_clk cycles of it.
  wire       core_pend_next = ~core_rst_n | ~rst_n | (core_pend & ~core_ack);
  wire       fabric_pend_next = ~fabric_rst_n | (fabric_pend & ~fabric_ack);
  wire       core_end_rst_next = core_pend_next | core_ack | core_sees_fabric | (core_end_rst & ~core_clear);
  wire       fabric_end_rst_next = fabric_pend_next | fabric_ack | fabric_sees_core | (fabric_end_rst & ~fabric_clear);
  wire       core_pointer_rst = core_end_rst & core_sees_fabric_end;
  wire       fabric_pointer_rst = fabric_end_rst & fabric_sees_core_end;

  always @(posedge core_clk) begin
    core_pend <= core_pend_next;
    core_end_rst <= core_end_rst_next;
  end

  always @(posedge fabric_clk) begin
    fabric_pend <= fabric_pend_next;
    fabric_end_rst <= fabric_end_rst_next;
  end

  scb_reset_sync u_core_request_to_fabric (
    .clk     (fabric_clk),
    .req_in  (core_pend),
    .req_out (fabric_sees_core)
  );

  scb_reset_sync u_core_ack_from_fabric (
    .clk     (core_clk),
    .req_in  (fabric_sees_core),
    .req_out (core_ack)
  );

  scb_reset_sync u_fabric_request_to_core (
    .clk     (core_clk),
    .req_in  (fabric_pend),
    .req_out (core_sees_fabric)
  );

  scb_reset_sync u_fabric_ack_from_core (
    .clk     (fabric_clk),
    .req_in  (core_sees_fabric),
    .req_out (fabric_ack)
  );

  scb_reset_sync u_core_end_to_fabric (
    .clk     (fabric_clk),
    .req_in  (core_end_rst),
    .req_out (fabric_sees_core_end)
  );

  scb_reset_sync u_fabric_end_to_core (
    .clk     (core_clk),
    .req_in  (fabric_end_rst),
    .req_out (core_sees_fabric_end)
  );

  // CORE DOMAIN

  // REPLAY AFTER EITHER RESET
  // Every stay of the core end in reset ends with one replay pulse, and the banks hand over no
  // read from the cycle the core end enters reset up to and including that pulse.
  reg        replay_wait;
  reg        replay_q;
  wire       replay_go = replay_wait & ~core_end_rst & ~core_sees_fabric_end & ~core_sees_fabric;
  wire       replay_wait_next = (replay_wait | core_end_rst) & ~replay_go;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      replay_wait <= 1'b1;
      replay_q <= 1'b0;
    end else begin
      replay_wait <= replay_wait_next;
      replay_q <= replay_go;
    end
  end

  assign replay = replay_q;

  // AR SLOTS, ONE A BANK
  reg  [NUM_BANKS-1:0]    slot_valid;
  reg  [32*NUM_BANKS-1:0] slot_key;
  reg  [NUM_BANKS-1:0]    ar_ready_q;
  wire [NUM_BANKS-1:0]    slot_grant;
  wire                    ar_full;
  wire                    ar_write = (|slot_valid) & ~ar_full & ~core_end_rst;
  wire [NUM_BANKS-1:0]    slot_load = ar_valid & ar_ready_q;
  wire [NUM_BANKS-1:0]    slot_next = core_end_rst ? {NUM_BANKS{1'b0}} :
                                      (slot_valid & ~(slot_grant & {NUM_BANKS{ar_write}})) | slot_load;

  scb_rr_arb #(.N(NUM_BANKS)) u_ar_arb (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .req     (slot_valid),
    .advance (ar_write),
    .grant   (slot_grant)
  );

  always @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid <= {NUM_BANKS{1'b0}};
      ar_ready_q <= {NUM_BANKS{1'b0}};
    end else begin
      slot_valid <= slot_next;
      ar_ready_q <= ~slot_next & {NUM_BANKS{~core_end_rst_next & ~replay_wait_next & ~replay_go}};
    end
  end

  genvar b;

  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_slot
      always @(posedge core_clk) begin
        if (slot_load[b])
          slot_key[32*b +: 32] <= ar_key[32*b +: 32];
      end
    end
  endgenerate

  assign ar_ready = ar_ready_q;

  reg  [33:0]             ar_word;      // {key, bank}
  integer                 s;

  always @* begin
    ar_word = 34'd0;
    for (s = 0; s < NUM_BANKS; s = s + 1) begin
      if (slot_grant[s])
        ar_word = ar_word | {slot_key[32*s +: 32], s[1:0]};
    end
  end

  // BEAT REGISTER
  // A beat leaves the R FIFO into a register, so the crossing ends on a flip-flop and the line
  // assembly starts from one.
  wire [RW-1:0]   fifo_beat;
  wire            beat_empty;
  reg             beat_valid;
  reg  [RW-1:0]   beat;
  wire            beat_used;
  wire            beat_load = ~beat_valid | beat_used;
  wire            fifo_read = beat_load & ~beat_empty & ~core_end_rst;
  wire            beat_clk;

  always @(posedge core_clk) begin
    if (!rst_n || core_end_rst)
      beat_valid <= 1'b0;
    else if (beat_load)
      beat_valid <= ~beat_empty;
  end

  scb_icg u_beat_icg (
    .clk     (core_clk),
    .en      (fifo_read),
    .test_en (scan_en),
    .gclk    (beat_clk)
  );

  always @(posedge beat_clk)
    beat <= fifo_beat;

  // LINE ASSEMBLY
  wire [33:0]     beat_id = beat[291:258];
  wire            beat_error = beat[257];
  wire            beat_last = beat[256];
  wire [255:0]    beat_data = beat[255:0];
  wire [1:0]      beat_bank = beat_id[1:0];

  reg             line_open;
  reg  [33:0]     line_id;
  reg             line_error;
  reg  [255:0]    line_first_west;   // first beat for the fill queues of banks 0 and 1
  reg  [255:0]    line_first_east;   // and for banks 2 and 3
  reg  [NUM_BANKS-1:0] queue_valid;
  reg             queue_free;
  integer         k;

  always @* begin
    queue_free = 1'b1;
    for (k = 0; k < NUM_BANKS; k = k + 1) begin
      if (beat_bank == k[1:0])
        queue_free = ~queue_valid[k];
    end
  end

  wire            beat_avail = beat_valid & ~core_end_rst;
  wire            line_match = line_open & (beat_id == line_id);
  wire            take_first = beat_avail & ~beat_last;
  wire            complete = beat_avail & beat_last & line_match & queue_free;
  wire            drop_last = beat_avail & beat_last & ~line_match;

  assign beat_used = take_first | complete | drop_last;

  always @(posedge core_clk) begin
    if (!rst_n || core_end_rst)
      line_open <= 1'b0;
    else if (take_first)
      line_open <= 1'b1;
    else if (complete)
      line_open <= 1'b0;
  end

  always @(posedge core_clk) begin
    if (take_first) begin
      line_id <= beat_id;
      line_error <= beat_error;
    end
  end

  wire            first_clk;

  scb_icg u_first_icg (
    .clk     (core_clk),
    .en      (take_first),
    .test_en (scan_en),
    .gclk    (first_clk)
  );

  // The first beat is kept twice, so that no copy drives fill queues at both ends of the slice.
  always @(posedge first_clk) begin
    line_first_west <= beat_data;
    line_first_east <= beat_data;
  end

  reg             dropped_q;

  always @(posedge core_clk) begin
    if (!rst_n)
      dropped_q <= 1'b0;
    else
      dropped_q <= drop_last;
  end

  assign beat_dropped = dropped_q;

  // FILL QUEUES
  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_queue
      localparam [1:0] BANK_INDEX = b;

      wire          load = complete & (beat_bank == BANK_INDEX);
      wire          queue_clk;
      reg  [31:0]   key_q;
      reg           error_q;
      reg  [511:0]  data_q;

      always @(posedge core_clk) begin
        if (!rst_n || core_end_rst)
          queue_valid[b] <= 1'b0;
        else if (load)
          queue_valid[b] <= 1'b1;
        else if (fill_take[b])
          queue_valid[b] <= 1'b0;
      end

      scb_icg u_queue_icg (
        .clk     (core_clk),
        .en      (load),
        .test_en (scan_en),
        .gclk    (queue_clk)
      );

      // Loaded through the clock gate alone, so that load does not fan out to 545 enables.
      always @(posedge queue_clk) begin
        key_q <= beat_id[33:2];
        error_q <= line_error | beat_error;
        data_q <= {beat_data, (b < NUM_BANKS / 2) ? line_first_west : line_first_east};
      end

      assign fill_valid[b] = queue_valid[b];
      assign fill_key[32*b +: 32] = key_q;
      assign fill_error[b] = error_q;
      assign fill_data[512*b +: 512] = data_q;
    end
  endgenerate

  reg             fill_empty_q;

  always @(posedge core_clk) begin
    if (!rst_n)
      fill_empty_q <= 1'b1;
    else
      fill_empty_q <= ~|queue_valid;
  end

  assign fill_empty = fill_empty_q;

  // CROSSING FIFOS

  wire [33:0]     ar_head;
  wire            ar_empty;
  wire            ar_core_clear;
  wire            ar_fabric_clear;
  wire            r_core_clear;
  wire            r_fabric_clear;
  wire            ar_pop;
  wire            r_write;
  reg  [RW-1:0]   r_in_beat;
  wire [R_AW:0]   r_count;

  /* verilator lint_off PINCONNECTEMPTY */
  scb_async_fifo #(.WIDTH(34), .AW(2), .GATE(0)) u_ar_fifo (
    .scan_en (scan_en),
    .wclk    (core_clk),
    .wrst    (core_pointer_rst),
    .wen     (ar_write),
    .wdata   (ar_word),
    .wfull   (ar_full),
    .wcount  (),
    .wclear  (ar_core_clear),
    .rclk    (fabric_clk),
    .rrst    (fabric_pointer_rst),
    .ren     (ar_pop),
    .rdata   (ar_head),
    .rempty  (ar_empty),
    .rclear  (ar_fabric_clear)
  );

  scb_async_fifo #(.WIDTH(RW), .AW(R_AW), .GATE(1)) u_r_fifo (
    .scan_en (scan_en),
    .wclk    (fabric_clk),
    .wrst    (fabric_pointer_rst),
    .wen     (r_write),
    .wdata   (r_in_beat),
    .wfull   (),
    .wcount  (r_count),
    .wclear  (r_fabric_clear),
    .rclk    (core_clk),
    .rrst    (core_pointer_rst),
    .ren     (fifo_read),
    .rdata   (fifo_beat),
    .rempty  (beat_empty),
    .rclear  (r_core_clear)
  );

  assign core_clear = ar_core_clear & r_core_clear;
  assign fabric_clear = ar_fabric_clear & r_fabric_clear;
  /* verilator lint_on PINCONNECTEMPTY */

  // FABRIC DOMAIN
  reg             ar_out_valid;
  reg  [33:0]     ar_out_word;
  reg  [9:0]      outstanding;
  reg             drain;
  reg             rready_q;

  // AXI INPUT REGISTERS
  // Every AXI input is registered before it is decoded. r_in_ready holds the axi_rready of the
  // same cycle, so a beat is taken exactly when it was presented with axi_rready high.
  reg             r_in_valid;
  reg             r_in_ready;
  reg             r_in_drop;
  reg             ar_taken;          // AR handshake of the cycle before

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      r_in_valid <= 1'b0;
      r_in_ready <= 1'b0;
      ar_taken <= 1'b0;
    end else begin
      r_in_valid <= axi_rvalid;
      r_in_ready <= axi_rready;
      ar_taken <= axi_arvalid & axi_arready;
    end
  end

  always @(posedge fabric_clk) begin
    r_in_drop <= drain;
    r_in_beat <= {axi_rid, axi_rresp[1], axi_rlast, axi_rdata};
  end

  wire            r_taken = r_in_valid & r_in_ready;
  wire            last_taken = r_taken & r_in_beat[256];

  // OUTSTANDING READS AND DRAIN
  // The count runs through a core reset and clears at a fabric reset. A drain starts when the
  // fabric end enters reset outside a fabric reset with a read outstanding or an AR in the
  // output register, and ends when neither is left. The count follows the handshakes a cycle
  // late, so an AR taken in the cycle before still counts as outstanding.
  wire            reads_left = (outstanding != 10'd0) | ar_taken | ar_out_valid;
  wire            fabric_end_enters = fabric_end_rst_next & ~fabric_end_rst;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      outstanding <= 10'd0;
      drain <= 1'b0;
    end else begin
      outstanding <= outstanding + {9'd0, ar_taken} - {9'd0, last_taken & (outstanding != 10'd0)};
      drain <= (drain | fabric_end_enters) & reads_left;
    end
  end

  // AR OUTPUT REGISTER
  // The word register follows the FIFO head whenever it is free, also when no AR may leave, so
  // axi_arready reaches the 34 word enables through one gate.
  wire            ar_may_leave = ~fabric_end_rst & ~fabric_sees_core & ~drain & ~ar_empty;
  wire            ar_out_free = ~ar_out_valid | axi_arready;

  assign ar_pop = ar_may_leave & ar_out_free;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n)
      ar_out_valid <= 1'b0;
    else if (ar_out_free)
      ar_out_valid <= ar_may_leave;
  end

  always @(posedge fabric_clk) begin
    if (ar_out_free)
      ar_out_word <= ar_head;
  end

  assign axi_arvalid = ar_out_valid & fabric_rst_n;
  assign axi_araddr = {ar_out_word, 6'd0};
  assign axi_arid = ar_out_word;
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // R READY
  // Room is counted for the beat in the input register and the one that may be taken now.
  wire [R_AW+1:0] r_committed = {1'b0, r_count} + {{(R_AW+1){1'b0}}, r_taken} + {{(R_AW+1){1'b0}}, rready_q};
  wire            r_room = (r_committed < R_DEPTH);

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n || fabric_end_rst)
      rready_q <= 1'b0;
    else
      rready_q <= ~fabric_sees_core_end & (drain | r_room);
  end

  assign r_write = r_taken & ~r_in_drop & ~fabric_end_rst;
  assign axi_rready = rready_q & fabric_rst_n;

endmodule
