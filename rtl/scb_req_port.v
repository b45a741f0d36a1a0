// Request port: head register, two-entry skid buffer and a registered ready.
module scb_req_port #(
  parameter PORT = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_rst_n,     // the pin, which gates ready at once

  // ENGINE SIDE
  input  wire        req_valid,
  output wire        req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [39:0] req_addr,       // byte in the word is not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [7:0]  req_id,

  // SETTINGS AND CONFIGURATION ACCESS
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        enable,         // CTRL.enable, not used on port 0
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        cfg_valid,
  output wire [32:0] cfg_addr,       // address bits 35 to 3
  output wire [7:0]  cfg_id,
  input  wire        cfg_done,       // response of the access has been issued

  // HEAD TO THE CROSSBAR
  output wire        head_valid,
  output wire [1:0]  head_bank,
  output wire [46:0] head_data,      // {key, word, port, id}
  input  wire        head_pop,
  output wire        busy
);

  localparam IS_CFG_PORT = (PORT == 0);
  localparam [3:0] PORT_NUMBER = PORT;

  // Entry: {configuration access, addr[39:3], id}
  localparam EW = 46;

  reg  [EW-1:0] entry0;              // head, the edge-0 register of the pipeline
  reg  [EW-1:0] skid0;
  reg  [EW-1:0] skid1;
  reg  [2:0]    held;                // bit i set while more than i words are held, head first
  reg  [1:0]    skid_write;          // one-hot tail of the skid buffer
  reg  [1:0]    skid_read;           // one-hot head of the skid buffer
  reg           ready_q;
  reg           cfg_wait;
  reg  [2:0]    pin_history;
  wire          port_enable;

  // INCOMING REQUEST
  wire          window = (req_addr[39:36] == 4'hF);
  wire          in_cfg = IS_CFG_PORT & window;
  wire [EW-1:0] in_entry = {in_cfg, req_addr[39:3], req_id};
  wire          push = req_valid & req_ready;

  // HEAD
  wire          head_is_cfg = entry0[EW-1];
  wire          valid0 = held[0];
  wire          skid_any = held[1];
  wire          pop = valid0 & (head_is_cfg ? 1'b1 : head_pop);

  assign head_valid = valid0 & ~head_is_cfg;
  assign head_bank = entry0[12:11];
  assign head_data = {entry0[44:13], entry0[10:8], PORT_NUMBER, entry0[7:0]};
  assign cfg_valid = valid0 & head_is_cfg;
  assign cfg_addr = entry0[40:8];
  assign cfg_id = entry0[7:0];
  assign busy = valid0 | skid_any;

  // The head refills from the skid buffer, or from the port when the buffer is empty. pop,
  // which arrives late from the arbiter, then selects only between the head and its refill.
  wire          refill = pop | ~valid0;
  wire [EW-1:0] skid_head = skid_read[0] ? skid0 : skid1;
  wire [EW-1:0] refill_word = skid_any ? skid_head : in_entry;

  wire [2:0]    held_next = (push && !pop) ? {held[1:0], 1'b1} :
                            (pop && !push) ? {1'b0, held[2:1]} : held;

  always @(posedge clk) begin
    if (!rst_n)
      held <= 3'd0;
    else
      held <= held_next;
  end

  always @(posedge clk) begin
    if (refill)
      entry0 <= refill_word;
  end

  // SKID BUFFER
  // The free entry at the tail takes the port's word in every cycle, and push keeps it, so that
  // the entry enables come from registers alone.
  wire          skid_push = push & (skid_any | ~refill);
  wire          skid_pop = refill & skid_any;
  wire          skid_open = ~held[2];

  always @(posedge clk) begin
    if (!rst_n) begin
      skid_write <= 2'b01;
      skid_read <= 2'b01;
    end else begin
      if (skid_push)
        skid_write <= {skid_write[0], skid_write[1]};
      if (skid_pop)
        skid_read <= {skid_read[0], skid_read[1]};
    end
  end

  always @(posedge clk) begin
    if (skid_open && skid_write[0])
      skid0 <= in_entry;
    if (skid_open && skid_write[1])
      skid1 <= in_entry;
  end

  // CONFIGURATION BLOCK ON PORT 0
  wire          cfg_wait_next = (cfg_wait & ~cfg_done) | (push & in_cfg);

  always @(posedge clk) begin
    if (!rst_n)
      cfg_wait <= 1'b0;
    else
      cfg_wait <= cfg_wait_next;
  end

  // ENABLE COPY
  generate
    if (IS_CFG_PORT) begin : g_no_enable
      assign port_enable = 1'b1;
    end else begin : g_enable
      reg enable_q;
      always @(posedge clk) begin
        if (!rst_n)
          enable_q <= 1'b1;
        else
          enable_q <= enable;
      end
      assign port_enable = enable_q;
    end
  endgenerate

  // READY
  // Ready may rise only after the pin has been high for four samples, so the first accepting
  // edge after a reset is r+4 whatever the length of the reset.
  always @(posedge clk)
    pin_history <= {pin_history[1:0], core_rst_n};

  wire          pin_settled = core_rst_n & (&pin_history);
  wire          room = ~held_next[2];

  always @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= pin_settled & room & port_enable & ~cfg_wait_next;
  end

  assign req_ready = ready_q & core_rst_n;

endmodule
