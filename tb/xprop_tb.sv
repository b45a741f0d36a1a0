`timescale 1ns/1ps

module xprop_tb;
  localparam real CORE_PERIOD_NS = 0.8333;
  localparam real FABRIC_PERIOD_NS = 1.0;
  localparam int  START_CYCLES = 2;      // core cycles before reset, with both reset pins high
  localparam int  RESET_CYCLES = 24;     // core cycles with both resets low
  localparam int  SETTLE_CYCLES = 8;     // reset cycles before the first check
  localparam int  IDLE_CYCLES = 400;     // core cycles after release

  // CLOCKS AND PORTS
  logic          core_clk = 1'b0;
  logic          fabric_clk = 1'b0;
  logic          core_rst_n = 1'b1;
  logic          fabric_rst_n = 1'b1;
  wire  [35:0]   scan_out;
  wire  [15:0]   req_ready;
  wire  [15:0]   resp_valid;
  wire  [127:0]  resp_id;
  wire  [1023:0] resp_data;
  wire           axi_arvalid;
  wire  [39:0]   axi_araddr;
  wire  [33:0]   axi_arid;
  wire  [7:0]    axi_arlen;
  wire  [2:0]    axi_arsize;
  wire  [1:0]    axi_arburst;
  wire           axi_rready;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;

  scb_slice dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out),
    .req_valid    (16'd0),
    .req_ready    (req_ready),
    .req_addr     (640'd0),
    .req_id       (128'd0),
    .resp_valid   (resp_valid),
    .resp_id      (resp_id),
    .resp_data    (resp_data),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (1'b0),
    .axi_araddr   (axi_araddr),
    .axi_arid     (axi_arid),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (1'b0),
    .axi_rready   (axi_rready),
    .axi_rdata    (256'd0),
    .axi_rid      (34'd0),
    .axi_rresp    (2'd0),
    .axi_rlast    (1'b0)
  );

  // CONTROL OUTPUTS
  localparam int SIGNALS = 7;
  string names [SIGNALS] = '{"req_ready", "resp_valid", "axi_arvalid", "axi_rready",
                             "axi_arlen", "axi_arsize", "axi_arburst"};
  int    widths [SIGNALS] = '{16, 16, 1, 1, 8, 3, 2};
  int    bad [SIGNALS];
  string first [SIGNALS];
  int    checks;
  int    unknown_at_start;
  bit    checking;
  string phase = "before reset";

  function automatic logic [15:0] control(int i);
    case (i)
      0: return req_ready;
      1: return resp_valid;
      2: return {15'd0, axi_arvalid};
      3: return {15'd0, axi_rready};
      4: return {8'd0, axi_arlen};
      5: return {13'd0, axi_arsize};
      default: return {14'd0, axi_arburst};
    endcase
  endfunction

  // Outputs are sampled at both falling edges, so every value each clock launches is seen.
  task automatic sample();
    if (phase == "before reset") begin
      for (int i = 0; i < SIGNALS; i++) unknown_at_start += $isunknown(control(i));
    end
    if (!checking) return;
    checks++;
    for (int i = 0; i < SIGNALS; i++) begin
      logic [15:0] value = control(i);
      if ($isunknown(value)) begin
        if (bad[i] == 0) begin
          string bits = $sformatf("%b", value);
          first[i] = $sformatf("%s at %0.3f ns, %s", bits.substr(16 - widths[i], 15), $realtime, phase);
        end
        bad[i]++;
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge fabric_clk) sample();

  // START, RESET, IDLE
  // Every output is gated by its raw reset pin, so the X start can only be seen before reset.
  initial begin
    int failed;

    repeat (START_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD_NS / 4);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    phase = "in reset";
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge core_clk);
    #(CORE_PERIOD_NS / 4);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    phase = "after release";
    repeat (IDLE_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    failed = 0;
    $display("signal        samples with X or Z  first");
    for (int i = 0; i < SIGNALS; i++) begin
      $display("%11s  %20d  %s", names[i], bad[i], first[i]);
      if (bad[i] != 0) failed++;
    end
    $display("unknown samples before reset: %0d", unknown_at_start);
    if (unknown_at_start == 0) $error("XPROP FAIL no output was unknown before reset, so the run did not start from X");
    else if (failed != 0) $error("XPROP FAIL %0d of %0d control outputs unknown, %0d samples", failed, SIGNALS, checks);
    else $display("XPROP PASS %0d control outputs known in %0d samples", SIGNALS, checks);
    $finish;
  end
endmodule
