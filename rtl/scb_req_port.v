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
  reg  [EW-1:0] entry1;
  reg  [EW-1:0] entry2;
  reg           valid0;
  reg           valid1;
  reg           valid2;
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
  wire          pop = valid0 & (head_is_cfg ? 1'b1 : head_pop);

  assign head_valid = valid0 & ~head_is_cfg;
  assign head_bank = entry0[12:11];
  assign head_data = {entry0[44:13], entry0[10:8], PORT_NUMBER, entry0[7:0]};
  assign cfg_valid = valid0 & head_is_cfg;
  assign cfg_addr = entry0[40:8];
  assign cfg_id = entry0[7:0];
  assign busy = valid0 | valid1 | valid2;

  // QUEUE AFTER THE POP
  wire          kept_valid0 = pop ? valid1 : valid0;
  wire          kept_valid1 = pop ? valid2 : valid1;
  wire          kept_valid2 = pop ? 1'b0 : valid2;

  wire          load0 = push & ~kept_valid0;
  wire          load1 = push & kept_valid0 & ~kept_valid1;
  wire          load2 = push & kept_valid1;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid0 <= kept_valid0 | load0;
      valid1 <= kept_valid1 | load1;
      valid2 <= kept_valid2 | load2;
    end
  end

  always @(posedge clk) begin
    if (load0)
      entry0 <= in_entry;
    else if (pop)
      entry0 <= entry1;
    if (load1)
      entry1 <= in_entry;
    else if (pop)
      entry1 <= entry2;
    if (load2)
      entry2 <= in_entry;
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
  wire          room = ~(kept_valid2 | load2);

  always @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= pin_settled & room & port_enable & ~cfg_wait_next;
  end

  assign req_ready = ready_q & core_rst_n;

endmodule
