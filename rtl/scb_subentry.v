// Subentry store of a bank: chained rows of waiting requests, free list and chain walker.
module scb_subentry (
  input  wire        clk,
  input  wire        rst_n,

  // WRITE PORT
  input  wire        write,
  input  wire [5:0]  write_address,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask,

  // FREE LIST
  input  wire        alloc,            // takes free_row
  output reg  [5:0]  free_row,
  output reg  [6:0]  free_rows,

  // CHAIN WALK
  input  wire        start,
  input  wire [5:0]  start_row,
  input  wire [1:0]  start_slots,      // slots used in the first row
  output reg         walk_valid,
  output wire [3:0]  walk_port,
  output wire [7:0]  walk_id,
  output wire [2:0]  walk_word,
  input  wire        walk_send,
  output wire        walk_busy
);

  // ROW FIELDS
  // [14:0] slot 0, [29:15] slot 1, [44:30] slot 2, [50:45] next row, [51] last row of the chain
  localparam NEXT_LSB = 45;
  localparam LAST_BIT = 51;

  // FREE LIST
  // The lowest free row is also kept one-hot, so an allocation clears its bit without
  // decoding the row number again.
  reg  [63:0] free_map;
  reg  [63:0] free_first;
  wire        walk_free;
  wire [5:0]  walk_free_row;
  wire [63:0] taken_mask = alloc ? free_first : 64'd0;
  wire [63:0] freed_mask = walk_free ? (64'd1 << walk_free_row) : 64'd0;

  integer index;

  always @* begin
    free_row = 6'd0;
    free_first = 64'd0;
    for (index = 63; index >= 0; index = index - 1) begin
      if (free_map[index]) begin
        free_row = index[5:0];
        free_first = 64'd1 << index;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {64{1'b1}};
      free_rows <= 7'd64;
    end else begin
      free_map <= (free_map & ~taken_mask) | freed_mask;
      if (alloc && !walk_free)
        free_rows <= free_rows - 7'd1;
      else if (walk_free && !alloc)
        free_rows <= free_rows + 7'd1;
    end
  end

  // STORE
  reg         read_enable;
  reg  [5:0]  read_address;
  wire [63:0] rdata;

  scb_rf_sub u_store (
    .clk           (clk),
    .read          (read_enable),
    .read_address  (read_address),
    .rdata         (rdata),
    .write         (write),
    .write_address (write_address),
    .wdata         (wdata),
    .wmask         (wmask)
  );

  // WALKER
  // The current row is read again every cycle while it is walked, so the walk never
  // depends on the read data holding while the read enable is low.
  reg         row_ready;                // rdata holds the current row
  reg  [5:0]  row;
  reg  [1:0]  row_slots;
  reg  [1:0]  slot;
  reg  [14:0] candidate;
  reg  [14:0] slot_data;

  wire        load = row_ready && (!walk_valid || walk_send);
  wire        row_done = slot == row_slots - 2'd1;
  wire        advance = load && row_done;
  wire        chain_end = rdata[LAST_BIT];
  wire [5:0]  next_row = rdata[NEXT_LSB +: 6];

  always @* begin
    case (slot)
      2'd0:    slot_data = rdata[14:0];
      2'd1:    slot_data = rdata[29:15];
      default: slot_data = rdata[44:30];
    endcase
  end

  always @* begin
    read_enable = start || row_ready;
    if (start)
      read_address = start_row;
    else if (advance)
      read_address = next_row;
    else
      read_address = row;
  end

  assign walk_free = advance;
  assign walk_free_row = row;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_ready <= 1'b0;
      walk_valid <= 1'b0;
    end else begin
      if (start)
        row_ready <= 1'b1;
      else if (advance && chain_end)
        row_ready <= 1'b0;
      if (load)
        walk_valid <= 1'b1;
      else if (walk_send)
        walk_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      row <= start_row;
      row_slots <= start_slots;
      slot <= 2'd0;
    end else if (advance) begin
      row <= next_row;
      row_slots <= 2'd3;
      slot <= 2'd0;
    end else if (load) begin
      slot <= slot + 2'd1;
    end
    if (load)
      candidate <= slot_data;
  end

  assign walk_port = candidate[14:11];
  assign walk_id = candidate[10:3];
  assign walk_word = candidate[2:0];
  assign walk_busy = row_ready || walk_valid;

endmodule
