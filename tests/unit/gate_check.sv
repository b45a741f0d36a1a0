// Checker of one macro clock gate against its enable, the test enable and the macro's own enable.
module gate_check #(
  parameter [8*40-1:0] NAME = "gate"
) (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire gate_enable,              // the design's enable for this gate
  input wire port_enable,              // the macro's own enable of the port
  input wire gated_clock
);

  integer cycles = 0;
  integer port_cycles = 0;
  integer open_cycles = 0;
  integer scan_cycles = 0;             // opened by scan_en alone
  integer errors = 0;

  reg armed = 1'b0;
  reg sampled_enable = 1'b0;
  reg sampled_scan = 1'b0;
  reg rose = 1'b0;

  always @(posedge gated_clock)
    rose = 1'b1;

  // Values are sampled at the rising edge, before the registers of that edge change
  always @(posedge clk) begin
    if (armed) begin
      cycles = cycles + 1;
      sampled_enable = gate_enable;
      sampled_scan = scan_en;
      if (port_enable)
        port_cycles = port_cycles + 1;
      if (gate_enable)
        open_cycles = open_cycles + 1;
      if (scan_en && !gate_enable)
        scan_cycles = scan_cycles + 1;
      if (gate_enable === 1'bx || scan_en === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("ERROR %0s: gate enable %b, scan_en %b at cycle %0d", NAME, gate_enable, scan_en, cycles);
      end
      if (port_enable !== 1'b0 && gate_enable !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("ERROR %0s: port enable high with the gate enable low at cycle %0d", NAME, cycles);
      end
    end
    if (!rst_n)
      armed <= 1'b1;
  end

  // The gated edge comes in the same time step as the clock edge, so it is judged at the
  // falling edge
  always @(negedge clk) begin
    if (armed && cycles > 0 && rose !== (sampled_enable | sampled_scan)) begin
      errors = errors + 1;
      if (errors <= 5)
        $display("ERROR %0s: gated clock %0s at cycle %0d with gate enable %b and scan_en %b", NAME,
                 rose ? "pulsed" : "did not pulse", cycles, sampled_enable, sampled_scan);
    end
    rose = 1'b0;
  end

  function void report(output integer gate_errors, output integer gate_ports, output integer gate_scans);
    $display("%0s: %0d cycles, port enable %0d, gate open %0d, opened by scan_en alone %0d, %0d errors",
             NAME, cycles, port_cycles, open_cycles, scan_cycles, errors);
    gate_errors = errors;
    gate_ports = port_cycles;
    gate_scans = scan_cycles;
  endfunction

endmodule
