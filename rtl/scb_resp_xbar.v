// Response crossbar: bank lanes along the length, lane FIFOs and a pick per port.
module scb_resp_xbar #(
  parameter NUM_BANKS = 4
) (
  input  wire                     clk,
  input  wire [3:0]               rst_n,          // one copy per column, quadrant c over bank c
  input  wire                     scan_en,
  input  wire                     core_rst_n,     // the pin, which gates resp_valid at once

  // BANK LANES
  input  wire [NUM_BANKS-1:0]     lane_valid,
  input  wire [4*NUM_BANKS-1:0]   lane_port,
  input  wire [8*NUM_BANKS-1:0]   lane_id,
  input  wire [64*NUM_BANKS-1:0]  lane_data,
  output wire [4*NUM_BANKS-1:0]   lane_credit,    // bank b at [4b+3:4b], one bit a quadrant

  // CONFIGURATION LANE
  input  wire                     cfg_valid,
  input  wire [7:0]               cfg_id,
  input  wire [63:0]              cfg_data,
  output wire                     cfg_take,

  // PORTS
  output wire [15:0]              resp_valid,
  output wire [127:0]             resp_id,
  output wire [1023:0]            resp_data
);

  // Lane word: {port within the quadrant, one-hot, id, data}
  localparam LW = 76;

  // Six entries: a bank holds six credits for each quadrant, and every word at the quadrant
  // holds one of them until it leaves.
  localparam LANE_DEPTH = 6;

  genvar q;
  genvar b;
  genvar j;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_quad
      localparam [1:0] QUAD = q;

      wire [NUM_BANKS-1:0]    head_valid;
      wire [LW*NUM_BANKS-1:0] head_word;
      wire [4*NUM_BANKS-1:0]  pick_by_port;   // [4b+j]

      for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_lane

        // LANE REGISTER (edge 5)
        reg           lane_reg_valid;
        reg  [LW-1:0] lane_reg_word;

        always @(posedge clk) begin
          if (!rst_n[q])
            lane_reg_valid <= 1'b0;
          else
            lane_reg_valid <= lane_valid[b] & (lane_port[4*b+3:4*b+2] == QUAD);
        end

        // The port is decoded on the way in, so that a pick compares no field.
        wire [3:0]    target = 4'b0001 << lane_port[4*b +: 2];

        always @(posedge clk)
          lane_reg_word <= {target, lane_id[8*b +: 8], lane_data[64*b +: 64]};

        // LANE FIFO, BYPASSED WHEN EMPTY
        wire          taken = |pick_by_port[4*b+3:4*b];
        wire          stored;
        wire [LW-1:0] stored_word;

        /* verilator lint_off PINCONNECTEMPTY */
        scb_fifo #(.WIDTH(LW), .DEPTH(LANE_DEPTH), .GATE(1)) u_lane_fifo (
          .clk            (clk),
          .rst_n          (rst_n[q]),
          .scan_en        (scan_en),
          .write          (lane_reg_valid),
          .push_data      (lane_reg_word),
          .push           (lane_reg_valid & ~(taken & ~stored)),
          .pop            (taken & stored),
          .not_empty      (stored),
          .not_empty_next (),
          .head           (stored_word)
        );
        /* verilator lint_on PINCONNECTEMPTY */

        assign head_valid[b] = stored | lane_reg_valid;
        assign head_word[LW*b +: LW] = stored ? stored_word : lane_reg_word;

        // CREDIT BACK TO THE BANK
        reg           credit_q;

        always @(posedge clk) begin
          if (!rst_n[q])
            credit_q <= 1'b0;
          else
            credit_q <= taken;
        end

        assign lane_credit[4*b+q] = credit_q;
      end

      for (j = 0; j < 4; j = j + 1) begin : g_port
        localparam       PORT = 4 * q + j;
        localparam       HAS_CFG = (PORT == 0) ? 1 : 0;
        localparam       N = NUM_BANKS + HAS_CFG;

        // CANDIDATES
        wire [N-1:0]     candidate;
        wire [LW*N-1:0]  candidate_word;

        for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_cand
          assign candidate[b] = head_valid[b] & head_word[LW*b+72+j];
          assign candidate_word[LW*b +: LW] = head_word[LW*b +: LW];
        end

        if (HAS_CFG != 0) begin : g_cfg
          assign candidate[N-1] = cfg_valid;
          assign candidate_word[LW*(N-1) +: LW] = {4'b0000, cfg_id, cfg_data};
        end

        // PICK
        wire [N-1:0]     grant;
        wire             any = |candidate;

        scb_rr_arb #(.N(N)) u_pick (
          .clk     (clk),
          .rst_n   (rst_n[q]),
          .req     (candidate),
          .advance (any),
          .grant   (grant)
        );

        for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_taken
          assign pick_by_port[4*b+j] = grant[b] & candidate[b];
        end

        if (HAS_CFG != 0) begin : g_cfg_take
          assign cfg_take = grant[N-1] & candidate[N-1];
        end

        reg  [LW-1:0]    chosen;
        integer          k;

        always @* begin
          chosen = {LW{1'b0}};
          for (k = 0; k < N; k = k + 1)
            chosen = chosen | ({LW{grant[k]}} & candidate_word[LW*k +: LW]);
        end

        // PORT OUTPUT REGISTER (edge 6), never clock gated
        reg              out_valid;
        reg  [7:0]       out_id;
        reg  [63:0]      out_data;
        reg              pin_before;     // the pin at the edge before

        // The internal reset reaches this register two edges after the pin, so the pin and its
        // sample of the edge before keep it clear in between. Only the pin itself then gates
        // resp_valid after the register.
        always @(posedge clk)
          pin_before <= core_rst_n;

        always @(posedge clk) begin
          if (!rst_n[q])
            out_valid <= 1'b0;
          else
            out_valid <= any & core_rst_n & pin_before;
        end

        always @(posedge clk) begin
          out_id <= chosen[71:64];
          out_data <= chosen[63:0];
        end

        assign resp_valid[PORT] = out_valid & core_rst_n;
        assign resp_id[8*PORT +: 8] = out_id;
        assign resp_data[64*PORT +: 64] = out_data;
      end
    end
  endgenerate

endmodule
