// Two-flop synchronizer for a reset request or acknowledge crossing between the clock domains.
module scb_reset_sync (
  input  wire clk,
  input  wire req_in,     // level from a register in the other domain
  output wire req_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= req_in;
    stage2 <= stage1;
  end

  assign req_out = stage2;

endmodule
