// Data array for one half of every line of a bank.
module scb_sram_data (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [255:0] wdata,
  output wire [255:0] rdata
);

  fakeram7_256x256 u_ram (
    .rd_out  (rdata),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
