// Request crossbar: quadrant arbiters and credit-based channels to the banks.
module scb_req_xbar #(
  parameter NUM_BANKS = 4
) (
  input  wire                      clk,
  input  wire [3:0]                rst_n,          // one copy per column, bank c under quadrant c
  input  wire                      scan_en,

  // PORT HEADS
  input  wire [15:0]               head_valid,
  input  wire [31:0]               head_bank,      // 2 bits a port
  input  wire [751:0]              head_data,      // 47 bits a port
  output wire [15:0]               head_pop,
  input  wire [15:0]               port_busy,

  // BANK CHANNELS
  output wire [4*NUM_BANKS-1:0]    bank_req_valid, // bank b at [4b+3:4b], one bit a quadrant
  output wire [188*NUM_BANKS-1:0]  bank_req_data,  // bank b at [188b+187:188b]
  input  wire [4*NUM_BANKS-1:0]    bank_req_take,

  output wire                      busy
);

  // Three credits cover the loop from a grant to the credit's return (grant in cycle c,
  // take at the bank in c+1, pulse back in c+2, usable again in c+3).
  localparam [1:0] CREDITS = 2'd3;
  localparam       DW = 47;

  wire [16*NUM_BANKS-1:0] pop_by_bank;     // [16b+p]
  wire [4*NUM_BANKS-1:0]  quad_valid;      // [4b+q]
  wire [4*NUM_BANKS-1:0]  channel_stored;  // [4b+q]
  reg  [3:0]              quad_busy;
  reg  [NUM_BANKS-1:0]    bank_end_busy;

  genvar q;
  genvar b;
  genvar i;

  generate
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_bank
      localparam [1:0] BANK_INDEX = b;

      for (q = 0; q < 4; q = q + 1) begin : g_quad

        // QUADRANT ARBITER
        wire [3:0]    request;
        wire [3:0]    grant;
        reg  [1:0]    credits;
        reg           credit_return;
        wire          credit_ok = (credits != 2'd0) | credit_return;
        wire          use_grant = credit_ok & (|request);

        for (i = 0; i < 4; i = i + 1) begin : g_port
          assign request[i] = head_valid[4*q+i] & (head_bank[8*q+2*i+1:8*q+2*i] == BANK_INDEX);
          assign pop_by_bank[16*b+4*q+i] = grant[i] & credit_ok;
        end

        scb_rr_arb #(.N(4)) u_arb (
          .clk     (clk),
          .rst_n   (rst_n[q]),
          .req     (request),
          .advance (use_grant),
          .grant   (grant)
        );

        wire [DW-1:0] granted_data =
            ({DW{grant[0]}} & head_data[DW*(4*q+0) +: DW]) |
            ({DW{grant[1]}} & head_data[DW*(4*q+1) +: DW]) |
            ({DW{grant[2]}} & head_data[DW*(4*q+2) +: DW]) |
            ({DW{grant[3]}} & head_data[DW*(4*q+3) +: DW]);

        // QUADRANT REGISTER (edge 1)
        reg           quad_reg_valid;
        reg  [DW-1:0] quad_reg_data;

        always @(posedge clk) begin
          if (!rst_n[q])
            quad_reg_valid <= 1'b0;
          else
            quad_reg_valid <= use_grant;
        end

        always @(posedge clk)
          quad_reg_data <= granted_data;

        assign quad_valid[4*b+q] = quad_reg_valid;

        // CREDITS
        wire          take = bank_req_take[4*b+q];
        reg           credit_pulse;     // at the bank end

        always @(posedge clk) begin
          if (!rst_n[q]) begin
            credits <= CREDITS;
            credit_return <= 1'b0;
          end else begin
            credits <= credits - {1'b0, use_grant} + {1'b0, credit_return};
            credit_return <= credit_pulse;
          end
        end

        always @(posedge clk) begin
          if (!rst_n[b])
            credit_pulse <= 1'b0;
          else
            credit_pulse <= take & bank_req_valid[4*b+q];
        end

        // BANK-END FIFO, BYPASSED WHEN EMPTY
        wire          stored;
        wire          stored_next;
        wire [DW-1:0] stored_head;
        reg           channel_valid;    // a word waits at the bank end

        scb_fifo #(.WIDTH(DW), .DEPTH(3), .GATE(0)) u_channel (
          .clk            (clk),
          .rst_n          (rst_n[b]),
          .scan_en        (scan_en),
          .write          (quad_reg_valid),
          .push_data      (quad_reg_data),
          .push           (quad_reg_valid & ~(take & ~stored)),
          .pop            (take & stored),
          .not_empty      (stored),
          .not_empty_next (stored_next),
          .head           (stored_head)
        );

        // The bank reads its request valid straight from a register, which holds what the FIFO
        // and the quadrant register will offer after the edge.
        always @(posedge clk) begin
          if (!rst_n[b])
            channel_valid <= 1'b0;
          else
            channel_valid <= stored_next | use_grant;
        end

        assign channel_stored[4*b+q] = stored;
        assign bank_req_valid[4*b+q] = channel_valid;
        assign bank_req_data[188*b+DW*q +: DW] = stored ? stored_head : quad_reg_data;
      end
    end
  endgenerate

  // POPS
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_pop
      wire [NUM_BANKS-1:0] by_bank;
      for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_collect
        assign by_bank[b] = pop_by_bank[16*b+i];
      end
      assign head_pop[i] = |by_bank;
    end
  endgenerate

  // BUSY STATUS
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_quad_busy
      wire [NUM_BANKS-1:0] quad_regs;
      for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_collect
        assign quad_regs[b] = quad_valid[4*b+q];
      end
      always @(posedge clk) begin
        if (!rst_n[q])
          quad_busy[q] <= 1'b0;
        else
          quad_busy[q] <= (|port_busy[4*q+3:4*q]) | (|quad_regs);
      end
    end
    for (b = 0; b < NUM_BANKS; b = b + 1) begin : g_bank_busy
      always @(posedge clk) begin
        if (!rst_n[b])
          bank_end_busy[b] <= 1'b0;
        else
          bank_end_busy[b] <= |channel_stored[4*b+3:4*b];
      end
    end
  endgenerate

  assign busy = (|quad_busy) | (|bank_end_busy);

endmodule
