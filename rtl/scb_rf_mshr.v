// One miss table of 32 entries.
module scb_rf_mshr (
  input  wire        clk,
  input  wire        read,
  input  wire [4:0]  read_address,
  output wire [45:0] rdata,
  input  wire        write,
  input  wire [4:0]  write_address,
  input  wire [45:0] wdata,
  input  wire [45:0] wmask
);

  fakeregfile_32x46 u_rf (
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
