// Asynchronous FIFO with Gray-coded pointers and storage written in the write domain.
module scb_async_fifo #(
  parameter WIDTH = 8,
  parameter AW    = 2,               // depth is 2**AW
  parameter GATE  = 0                // one clock gate per entry
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire             scan_en,      // used only with GATE set
  /* verilator lint_on UNUSEDSIGNAL */

  // WRITE DOMAIN
  input  wire             wclk,
  input  wire             wrst,      // clears this end's pointer
  input  wire             wen,
  input  wire [WIDTH-1:0] wdata,
  output wire             wfull,
  output wire [AW:0]      wcount,    // entries in use as seen from this end
  output wire             wclear,    // both pointers seen at zero from this end

  // READ DOMAIN
  input  wire             rclk,
  input  wire             rrst,
  input  wire             ren,
  output wire [WIDTH-1:0] rdata,
  output wire             rempty,
  output wire             rclear
);

  localparam DEPTH = 1 << AW;
  localparam [AW:0] ONE = 1;

  function [AW:0] to_gray;
    input [AW:0] value;
    to_gray = value ^ (value >> 1);
  endfunction

  function [AW:0] from_gray;
    input [AW:0] value;
    integer i;
    begin
      from_gray[AW] = value[AW];
      for (i = AW - 1; i >= 0; i = i - 1)
        from_gray[i] = from_gray[i+1] ^ value[i];
    end
  endfunction

  reg  [AW:0]      write_bin;
  reg  [AW:0]      write_gray;
  reg  [AW:0]      read_bin;
  reg  [AW:0]      read_gray;
  wire [AW:0]      read_gray_w;
  wire [AW:0]      write_gray_r;

  // WRITE POINTER
  wire [AW:0]      write_bin_next = write_bin + ONE;

  always @(posedge wclk) begin
    if (wrst) begin
      write_bin <= {(AW+1){1'b0}};
      write_gray <= {(AW+1){1'b0}};
    end else if (wen) begin
      write_bin <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
    end
  end

  scb_sync #(.WIDTH(AW+1)) u_read_pointer_sync (
    .clk (wclk),
    .d   (read_gray),
    .q   (read_gray_w)
  );

  assign wcount = write_bin - from_gray(read_gray_w);
  assign wfull = wcount[AW];
  assign wclear = (write_gray == {(AW+1){1'b0}}) & (read_gray_w == {(AW+1){1'b0}});

  // STORAGE
  wire [WIDTH*DEPTH-1:0] storage;

  genvar e;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire write_here = wen & (write_bin[AW-1:0] == e);
      wire entry_clk;

      if (GATE != 0) begin : g_gated
        scb_icg u_icg (
          .clk     (wclk),
          .en      (write_here),
          .test_en (scan_en),
          .gclk    (entry_clk)
        );
      end else begin : g_free
        assign entry_clk = wclk;
      end

      reg  [WIDTH-1:0] word;

      always @(posedge entry_clk) begin
        if (write_here)
          word <= wdata;
      end

      assign storage[WIDTH*e +: WIDTH] = word;
    end
  endgenerate

  // READ POINTER
  wire [AW:0]      read_bin_next = read_bin + ONE;

  always @(posedge rclk) begin
    if (rrst) begin
      read_bin <= {(AW+1){1'b0}};
      read_gray <= {(AW+1){1'b0}};
    end else if (ren) begin
      read_bin <= read_bin_next;
      read_gray <= to_gray(read_bin_next);
    end
  end

  scb_sync #(.WIDTH(AW+1)) u_write_pointer_sync (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_r)
  );

  assign rempty = (read_gray == write_gray_r);
  assign rclear = (read_gray == {(AW+1){1'b0}}) & (write_gray_r == {(AW+1){1'b0}});
  assign rdata = storage[WIDTH*read_bin[AW-1:0] +: WIDTH];

endmodule
