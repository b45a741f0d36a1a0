// Checker of one macro clock gate against its enable, the test enable and the macro's own enable.
module gate_check #(
  parameter [8*40-1:0] NAME = "gate"
) (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire gate_enable,              // the design's enable for this gate
  input wire port_enable,              // the macro's own enable of the port
  input wire gated_clock
);

  integer cycles = 0;
  integer port_cycles = 0;
  integer open_cycles = 0;
  integer scan_cycles = 0;             // opened by scan_en alone
  integer errors = 0;

  reg armed = 1'b0;
  reg sampled_enable = 1'b0;
  reg sampled_scan = 1'b0;
  reg rose = 1'b0;

  always @(posedge gated_clock)
    rose = 1'b1;

  // Values are sampled at the rising edge, before the registers of that edge change
  always @(posedge clk) begin
    if (armed) begin
      cycles = cycles + 1;
      sampled_enable = gate_enable;
      sampled_scan = scan_en;
      if (port_enable)
        port_cycles = port_cycles + 1;
      if (gate_enable)
        open_cycles = open_cycles + 1;
      if (scan_en && !gate_enable)
        scan_cycles = scan_cycles + 1;
      if (gate_enable === 1'bx || scan_en === 1'bx) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("ERROR %0s: gate enable %b, scan_en %b at cycle %0d", NAME, gate_enable, scan_en, cycles);
      end
      if (port_enable !== 1'b0 && gate_enable !== 1'b1) begin
        errors = errors + 1;
        if (errors <= 5)
          $display("ERROR %0s: port enable high with the gate enable low at cycle %0d", NAME, cycles);
      end
    end
    if (!rst_n)
      armed <= 1'b1;
  end

  // The gated edge comes in the same time step as the clock edge, so it is judged at the
  // falling edge
  always @(negedge clk) begin
    if (armed && cycles > 0 && rose !== (sampled_enable | sampled_scan)) begin
      errors = errors + 1;
      if (errors <= 5)
        $display("ERROR %0s: gated clock %0s at cycle %0d with gate enable %b and scan_en %b", NAME,
                 rose ? "pulsed" : "did not pulse", cycles, sampled_enable, sampled_scan);
    end
    rose = 1'b0;
  end

  function void report(output integer gate_errors, output integer gate_ports, output integer gate_scans);
    $display("%0s: %0d cycles, port enable %0d, gate open %0d, opened by scan_en alone %0d, %0d errors",
             NAME, cycles, port_cycles, open_cycles, scan_cycles, errors);
    gate_errors = errors;
    gate_ports = port_cycles;
    gate_scans = scan_cycles;
  endfunction

endmodule

// Checker of the four gate registers of one miss unit against the terms of the cycle before.
module gate_rules #(
  parameter [8*40-1:0] NAME = "bank"
) (
  input wire       clk,
  input wire       rst_n,

  // MISS UNIT TERMS
  input wire       lookup_valid,       // lookup in the compare stage
  input wire [1:0] lookup_op,
  input wire       stash_hit,          // of the lookup in the compare stage
  input wire       slot0_full,         // the lookup's slot in table 0
  input wire       slot1_full,
  input wire       issue,
  input wire [1:0] issue_op,
  input wire       run,
  input wire       replay,
  input wire       unissued,           // a table entry without its read
  input wire       held_valid,
  input wire       retry_pending,
  input wire       fill_valid,
  input wire       miss_waiting,       // queued, or in the tag stage's miss register
  input wire       walk_start,
  input wire       row_ready,

  // GATE REGISTERS
  input wire       table_read_open,
  input wire       table_write_open,
  input wire       store_read_open,
  input wire       store_write_open
);

  localparam OP_MISS = 2'd0;
  localparam OP_FILL = 2'd1;
  localparam OP_RETRY = 2'd2;

  // Terms of the table read gate, one bit each
  localparam LOOKUP = 0, RUN = 1, REPLAY = 2, UNISSUED = 3, RETRY = 4, FILL = 5, MISS = 6, TERMS = 7;

  function string term_name(input integer term);
    case (term)
      LOOKUP:   term_name = "a lookup";
      RUN:      term_name = "a run";
      REPLAY:   term_name = "a replay";
      UNISSUED: term_name = "an unissued entry";
      RETRY:    term_name = "a held entry with its retry pending";
      FILL:     term_name = "a fill offered";
      default:  term_name = "a miss waiting";
    endcase
  endfunction

  integer cycles = 0;
  integer errors = 0;
  integer held_closed = 0;             // entry held, no retry pending, read gate due closed
  integer alone [0:TERMS-1];           // read gate opened by one term alone
  integer term;

  reg             known = 1'b0;
  reg [TERMS-1:0] terms;
  reg [TERMS-1:0] due_terms;
  reg             due_held;
  reg             due_table_read;
  reg             due_table_write;
  reg             due_store_read;
  reg             due_store_write;
  reg             miss_lookup;
  reg             insertion;

  initial
    for (term = 0; term < TERMS; term = term + 1)
      alone[term] = 0;

  task automatic mismatch(input string gate, input actual, input due);
    errors = errors + 1;
    if (errors <= 5) begin
      $display("ERROR %0s %0s gate register: %b at cycle %0d, the rule gives %b", NAME, gate, actual, cycles, due);
      if (gate == "table read")
        $display("  cycle before: lookup %b, run %b, replay %b, unissued %b, retry %b, fill %b, miss %b, held entry %b",
                 due_terms[LOOKUP], due_terms[RUN], due_terms[REPLAY], due_terms[UNISSUED], due_terms[RETRY],
                 due_terms[FILL], due_terms[MISS], due_held);
    end
  endtask

  // Values are sampled at the rising edge, before the registers of that edge change
  always @(posedge clk) begin
    if (known) begin
      cycles = cycles + 1;
      if (table_read_open !== due_table_read)
        mismatch("table read", table_read_open, due_table_read);
      if (table_write_open !== due_table_write)
        mismatch("table write", table_write_open, due_table_write);
      if (store_read_open !== due_store_read)
        mismatch("store read", store_read_open, due_store_read);
      if (store_write_open !== due_store_write)
        mismatch("store write", store_write_open, due_store_write);
      if (due_held && !due_table_read)
        held_closed = held_closed + 1;
      for (term = 0; term < TERMS; term = term + 1)
        if (due_terms == (1 << term))
          alone[term] = alone[term] + 1;
    end

    // RULES FOR THE NEXT CYCLE
    miss_lookup = lookup_valid && lookup_op == OP_MISS;
    insertion = (miss_lookup && !stash_hit) || (lookup_valid && lookup_op == OP_RETRY && held_valid);
    terms[LOOKUP] = lookup_valid;
    terms[RUN] = run;
    terms[REPLAY] = replay;
    terms[UNISSUED] = unissued;
    terms[RETRY] = held_valid && retry_pending;
    terms[FILL] = fill_valid;
    terms[MISS] = miss_waiting;
    if (!rst_n) begin
      due_terms = {TERMS{1'b0}};
      due_held = 1'b0;
      due_table_read = 1'b0;
      due_table_write = 1'b0;
      due_store_read = 1'b0;
      due_store_write = 1'b0;
      known = 1'b1;
    end else begin
      due_terms = terms;
      due_held = held_valid;
      due_table_read = |terms;
      due_table_write = (issue && (issue_op == OP_MISS || issue_op == OP_RETRY)) || (insertion && slot0_full && slot1_full) || run;
      due_store_read = (lookup_valid && lookup_op == OP_FILL) || walk_start || row_ready;
      due_store_write = miss_lookup;
    end

    // A rule that cannot be evaluated fails the run
    if (known && (^{due_table_read, due_table_write, due_store_read, due_store_write, due_held}) === 1'bx) begin
      errors = errors + 1;
      if (errors <= 5)
        $display("ERROR %0s: gate rule unknown at cycle %0d (table read %b, table write %b, store read %b, store write %b, held entry %b)",
                 NAME, cycles, due_table_read, due_table_write, due_store_read, due_store_write, due_held);
    end
  end

  function void report(output integer rule_errors, output integer rule_held_closed, output integer run_alone,
                       output integer replay_alone, output integer retry_alone);
    $display("%0s gate registers: %0d cycles against the rule, %0d errors", NAME, cycles, errors);
    $display("%0s table read gate due closed with an entry held and no retry pending: %0d cycles", NAME, held_closed);
    for (term = 0; term < TERMS; term = term + 1)
      $display("%0s table read gate due open for %0s alone: %0d cycles", NAME, term_name(term), alone[term]);
    rule_errors = errors;
    rule_held_closed = held_closed;
    run_alone = alone[RUN];
    replay_alone = alone[REPLAY];
    retry_alone = alone[RETRY];
  endfunction

endmodule
