// Small synchronous FIFO whose storage can sit behind one clock gate.
module scb_fifo #(
  parameter WIDTH = 8,
  parameter DEPTH = 4,
  parameter GATE  = 0
) (
  input  wire             clk,
  input  wire             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire             scan_en,      // used only with GATE set
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             not_empty,
  output wire [WIDTH-1:0] head
);

  localparam AW = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam [AW-1:0] LAST = DEPTH - 1;
  localparam [AW-1:0] STEP = 1;

  wire [WIDTH*DEPTH-1:0] storage;
  reg [AW-1:0]    read_index;
  reg [AW-1:0]    write_index;
  reg [AW:0]      count;

  wire            storage_clk;

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      read_index <= {AW{1'b0}};
      write_index <= {AW{1'b0}};
      count <= {(AW+1){1'b0}};
    end else begin
      if (push)
        write_index <= (write_index == LAST) ? {AW{1'b0}} : write_index + STEP;
      if (pop)
        read_index <= (read_index == LAST) ? {AW{1'b0}} : read_index + STEP;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  assign not_empty = (count != {(AW+1){1'b0}});

  // HEAD
  // The select covers the DEPTH entries alone, because an indexed part-select would also
  // decode the unused index values up to the next power of two.
  reg  [WIDTH-1:0] head_word;
  integer          i;

  always @* begin
    head_word = {WIDTH{1'b0}};
    for (i = 0; i < DEPTH; i = i + 1)
      if (read_index == i)
        head_word = storage[WIDTH*i +: WIDTH];
  end

  assign head = head_word;

  // STORAGE
  generate
    if (GATE != 0) begin : g_gated
      scb_icg u_icg (
        .clk     (clk),
        .en      (push),
        .test_en (scan_en),
        .gclk    (storage_clk)
      );
    end else begin : g_free
      assign storage_clk = clk;
    end
  endgenerate

  genvar e;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      reg [WIDTH-1:0] word;

      always @(posedge storage_clk) begin
        if (push && write_index == e)
          word <= push_data;
      end

      assign storage[WIDTH*e +: WIDTH] = word;
    end
  endgenerate

endmodule
