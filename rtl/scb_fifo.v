// Small synchronous FIFO with one-hot pointers whose storage can sit behind one clock gate.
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
  input  wire             write,        // store push_data in the free entry at the tail
  input  wire [WIDTH-1:0] push_data,
  input  wire             push,         // keep the entry written in this cycle
  input  wire             pop,
  output wire             not_empty,    // from a register
  output wire             not_empty_next,
  output wire [WIDTH-1:0] head
);

  // A word is written into the free tail entry before the caller knows whether it is kept, so
  // the storage enables come from registers and the late push and pop move only the pointers.

  localparam [DEPTH-1:0] FIRST = 1;

  reg  [DEPTH-1:0] write_select;
  reg  [DEPTH-1:0] read_select;
  reg  [DEPTH-1:0] held;             // bit i set while more than i entries are held
  wire [DEPTH-1:0] held_next = (push && !pop) ? ((held << 1) | FIRST) :
                               (pop && !push) ? (held >> 1) : held;

  // POINTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      write_select <= FIRST;
      read_select <= FIRST;
      held <= {DEPTH{1'b0}};
    end else begin
      if (push)
        write_select <= (write_select << 1) | (write_select >> (DEPTH - 1));
      if (pop)
        read_select <= (read_select << 1) | (read_select >> (DEPTH - 1));
      held <= held_next;
    end
  end

  assign not_empty = held[0];
  assign not_empty_next = held_next[0];

  // STORAGE
  wire storage_clk;

  generate
    if (GATE != 0) begin : g_gated
      scb_icg u_icg (
        .clk     (clk),
        .en      (write),
        .test_en (scan_en),
        .gclk    (storage_clk)
      );
    end else begin : g_free
      assign storage_clk = clk;
    end
  endgenerate

  wire [WIDTH*DEPTH-1:0] storage;

  genvar e;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      reg [WIDTH-1:0] word;

      always @(posedge storage_clk) begin
        if (write && write_select[e])
          word <= push_data;
      end

      assign storage[WIDTH*e +: WIDTH] = word;
    end
  endgenerate

  // HEAD
  reg  [WIDTH-1:0] head_word;
  integer          i;

  always @* begin
    head_word = {WIDTH{1'b0}};
    for (i = 0; i < DEPTH; i = i + 1)
      head_word = head_word | ({WIDTH{read_select[i]}} & storage[WIDTH*i +: WIDTH]);
  end

  assign head = head_word;

endmodule
