// Round-robin arbiter whose priority starts just above the last used grant.
module scb_rr_arb #(
  parameter N = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [N-1:0] req,
  input  wire         advance,    // the grant was used this cycle
  output wire [N-1:0] grant
);

  localparam [N-1:0] ONE = {{(N-1){1'b0}}, 1'b1};

  reg  [N-1:0] mask;              // ports above the last grant

  wire [N-1:0] masked_req = req & mask;
  wire [N-1:0] masked_first = masked_req & (~masked_req + ONE);
  wire [N-1:0] plain_first = req & (~req + ONE);

  assign grant = (|masked_req) ? masked_first : plain_first;

  always @(posedge clk) begin
    if (!rst_n)
      mask <= {N{1'b1}};
    else if (advance && (|req))
      mask <= ~((grant << 1) - ONE);
  end

endmodule
