`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 36;
  localparam int CORE_CHAINS = 32;
  localparam int WINDOW = 256;          // bits compared at each scan_out once its chain is full
  localparam int MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 10.0;

  // CLOCKS AND PORTS
  logic          core_clk = 1'b0;
  logic          fabric_clk = 1'b0;
  logic [35:0]   scan_in = '0;
  wire  [35:0]   scan_out;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;
  always #(PERIOD_NS / 2) fabric_clk = ~fabric_clk;

  scb_slice dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (1'b1),
    .fabric_rst_n (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (16'd0),
    .req_ready    (),
    .req_addr     (640'd0),
    .req_id       (128'd0),
    .resp_valid   (),
    .resp_id      (),
    .resp_data    (),
    .axi_arvalid  (),
    .axi_arready  (1'b0),
    .axi_araddr   (),
    .axi_arid     (),
    .axi_arlen    (),
    .axi_arsize   (),
    .axi_arburst  (),
    .axi_rvalid   (1'b0),
    .axi_rready   (),
    .axi_rdata    (256'd0),
    .axi_rid      (34'd0),
    .axi_rresp    (2'd0),
    .axi_rlast    (1'b0)
  );

  // CHAIN LENGTHS
  int    length [CHAINS];
  string domain [CHAINS];
  int    longest;
  int    cycles;

  task automatic read_lengths(string path);
    int    file;
    int    chain;
    int    flops;
    int    found;
    string line;
    string clock;

    foreach (length[i]) length[i] = 0;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL cannot open the chain report %s", path);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %s %d", chain, clock, flops) != 3) continue;
      if (chain < 0 || chain >= CHAINS || length[chain] != 0 || flops < 1)
        $fatal(1, "SCAN FAIL bad chain line in %s: %s", path, line);
      length[chain] = flops;
      domain[chain] = clock;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) $fatal(1, "SCAN FAIL %0d chains in %s, %0d expected", found, path, CHAINS);
    foreach (length[i]) begin
      if (domain[i] != (i < CORE_CHAINS ? "core_clk" : "fabric_clk"))
        $fatal(1, "SCAN FAIL chain %0d is on %s", i, domain[i]);
    end
  endtask

  // PATTERN
  // One xorshift stream per chain keeps the pattern independent of the simulator's generator.
  logic          sent [CHAINS][MAX_CYCLES];
  logic          seen [CHAINS][MAX_CYCLES];
  logic [63:0]   state [CHAINS];

  function automatic logic next_bit(int chain);
    logic [63:0] x = state[chain];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    state[chain] = x;
    return x[0];
  endfunction

  // SHIFT
  // scan_out is sampled and scan_in changes at the falling edge, so the bit seen in cycle c
  // was sent in cycle c - length.
  initial begin
    string report;
    int    seed;

    seed = 1;
    if (!$value$plusargs("chains=%s", report)) $fatal(1, "SCAN FAIL no +chains=REPORT given");
    void'($value$plusargs("seed=%d", seed));
    read_lengths(report);
    longest = 0;
    foreach (length[i]) longest = length[i] > longest ? length[i] : longest;
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) $fatal(1, "SCAN FAIL chains of %0d exceed the bench", longest);
    foreach (state[i]) state[i] = 64'h9e3779b97f4a7c15 * (seed * CHAINS + i + 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        seen[i][cycle] = scan_out[i];
        sent[i][cycle] = next_bit(i);
        scan_in[i] = sent[i][cycle];
      end
    end
    judge();
    $finish;
  end

  // RESULTS
  // A failing chain is compared at every other delay, plain and inverted, to tell a wrong
  // length or a lost inversion from a break.
  function automatic int errors_at(int chain, int delay, logic invert, int first, int last);
    int errors = 0;
    for (int c = first; c < last; c++) begin
      if (seen[chain][c] !== (sent[chain][c - delay] ^ invert)) errors++;
    end
    return errors;
  endfunction

  task automatic judge();
    int failed = 0;
    $display("chain       clock  length  checked  errors  unknown  found");
    for (int i = 0; i < CHAINS; i++) begin
      int    errors = errors_at(i, length[i], 1'b0, length[i], length[i] + WINDOW);
      int    unknown = 0;
      string found = "";
      for (int c = length[i]; c < length[i] + WINDOW; c++) unknown += $isunknown(seen[i][c]);
      if (errors != 0) begin
        failed++;
        found = "no delay fits";
        for (int delay = 1; delay <= longest; delay++) begin
          if (errors_at(i, delay, 1'b0, delay, delay + WINDOW) == 0) found = $sformatf("delay %0d", delay);
          else if (errors_at(i, delay, 1'b1, delay, delay + WINDOW) == 0) found = $sformatf("delay %0d inverted", delay);
        end
      end
      $display("%5d  %10s %7d %8d %7d %8d  %s", i, domain[i], length[i], WINDOW, errors, unknown, found);
    end
    if (failed != 0) $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS %0d chains, %0d cycles", CHAINS, cycles);
  endtask
endmodule
