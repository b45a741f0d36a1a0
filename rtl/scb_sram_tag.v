// Tag array of a bank: both ways of a set in one 64-bit word.
module scb_sram_tag (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [6:0]  address,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  fakeram7_128x64 u_ram (
    .rd_out  (rdata),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
