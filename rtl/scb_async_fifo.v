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
  localparam [DEPTH-1:0] FIRST = 1;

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
  reg  [DEPTH-1:0] write_select;     // one-hot copy of the write address
  reg  [AW:0]      read_bin;
  reg  [AW:0]      read_gray;
  reg  [DEPTH-1:0] read_select;      // one-hot copy of the read address
  wire [AW:0]      read_gray_w;
  wire [AW:0]      write_gray_r;

  // WRITE POINTER
  wire [AW:0]      write_bin_next = write_bin + ONE;

  always @(posedge wclk) begin
    if (wrst) begin
      write_bin <= {(AW+1){1'b0}};
      write_gray <= {(AW+1){1'b0}};
      write_select <= FIRST;
    end else if (wen) begin
      write_bin <= write_bin_next;
      write_gray <= to_gray(write_bin_next);
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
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
      wire             write_here = wen & write_select[e];
      reg  [WIDTH-1:0] word;

      // A gated entry has no enable of its own, so the wide word sees write_here only at the
      // clock gate.
      if (GATE != 0) begin : g_gated
        wire entry_clk;

        scb_icg u_icg (
          .clk     (wclk),
          .en      (write_here),
          .test_en (scan_en),
          .gclk    (entry_clk)
        );

        always @(posedge entry_clk)
          word <= wdata;
      end else begin : g_free
        always @(posedge wclk) begin
          if (write_here)
            word <= wdata;
        end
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
      read_select <= FIRST;
    end else if (ren) begin
      read_bin <= read_bin_next;
      read_gray <= to_gray(read_bin_next);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  scb_sync #(.WIDTH(AW+1)) u_write_pointer_sync (
    .clk (rclk),
    .d   (write_gray),
    .q   (write_gray_r)
  );

  assign rempty = (read_gray == write_gray_r);
  assign rclear = (read_gray == {(AW+1){1'b0}}) & (write_gray_r == {(AW+1){1'b0}});
  reg  [WIDTH-1:0] read_word;
  integer          i;

  always @* begin
    read_word = {WIDTH{1'b0}};
    for (i = 0; i < DEPTH; i = i + 1)
      read_word = read_word | ({WIDTH{read_select[i]}} & storage[WIDTH*i +: WIDTH]);
  end

  assign rdata = read_word;

endmodule
