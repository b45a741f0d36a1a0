// Subentry store of 64 rows.
module scb_rf_sub (
  input  wire        clk,
  input  wire        read,
  input  wire [5:0]  read_address,
  output wire [63:0] rdata,
  input  wire        write,
  input  wire [5:0]  write_address,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask
);

  fakeregfile_64x64 u_rf (
    .rdata_out (rdata),
    .raddr_in  (read_address),
    .ren_in    (read),
    .wdata_in  (wdata),
    .waddr_in  (write_address),
    .wen_in    (write),
    .wmask_in  (wmask),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
