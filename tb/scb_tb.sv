module scb_tb;
  import scb_ref_pkg::*;
  import scb_fabric_pkg::*;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  real  core_period_ns;
  real  fabric_offset_ns;

  // DUT
  logic          scan_en = 1'b0;
  logic [35:0]   scan_in = '0;
  wire  [35:0]   scan_out;
  logic [15:0]   req_valid = '0;
  wire  [15:0]   req_ready;
  logic [639:0]  req_addr = '0;
  logic [127:0]  req_id = '0;
  wire  [15:0]   resp_valid;
  wire  [127:0]  resp_id;
  wire  [1023:0] resp_data;
  wire           axi_arvalid;
  logic          axi_arready = 1'b0;
  wire  [39:0]   axi_araddr;
  wire  [33:0]   axi_arid;
  wire  [7:0]    axi_arlen;
  wire  [2:0]    axi_arsize;
  wire  [1:0]    axi_arburst;
  logic          axi_rvalid = 1'b0;
  wire           axi_rready;
  logic [255:0]  axi_rdata = '0;
  logic [33:0]   axi_rid = '0;
  logic [1:0]    axi_rresp = '0;
  logic          axi_rlast = 1'b0;

  scb_slice dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_addr     (req_addr),
    .req_id       (req_id),
    .resp_valid   (resp_valid),
    .resp_id      (resp_id),
    .resp_data    (resp_data),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arid     (axi_arid),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rid      (axi_rid),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  // RUN STATE
  string       test_name;
  int unsigned seed;
  scb_ref      ref_model;
  scb_fabric   mem;
  scb_rng      rng;
  longint      cycle = 0;
  longint      fabric_cycle = 0;
  realtime     fabric_edge_at = 0.0;
  int          errors = 0;
  bit          checks_on = 1'b0;
  bit          hung = 1'b0;              // a wait timed out, the run ends at the next edge
  bit          in_reset = 1'b0;
  longint      reset_edge_r = -100;
  event        core_tick;
  event        fabric_tick;
  event        core_reset_edge;
  int          core_resets = 0;

  localparam int ERROR_LIMIT = 10;

  // REQUEST PORTS
  typedef struct {
    logic [39:0] addr;
    longint      not_before;
    int          serial;
  } job_t;

  job_t        jobs [PORTS][$];
  bit          head_valid [PORTS];
  job_t        head [PORTS];
  logic [7:0]  head_id [PORTS];
  logic [7:0]  next_id [PORTS];
  int          serial_count = 0;

  // Traffic generators
  bit          gen_on [PORTS];
  logic [3:0]  gen_banks [PORTS];
  int unsigned gen_rate [PORTS];        // percent of cycles that add a request
  int unsigned gen_fresh [PORTS];       // percent of requests to new lines
  int unsigned gen_depth = 3;
  int unsigned drop_percent = 0;
  logic [39:0] pool [BANKS][$];
  int unsigned fresh_count = 0;

  // SCOREBOARD
  typedef struct {
    bit          busy;
    logic [39:0] addr;
    logic [63:0] word;
    longint      accepted;
    int          serial;
    bit          is_cfg;
  } entry_t;

  entry_t      board [PORTS][256];
  int          outstanding = 0;
  longint      accepted_total = 0;
  longint      accepted_port [PORTS];
  longint      window_start [PORTS];
  real         window_share [PORTS];     // accepted per cycle in the last window
  longint      accept_at [int];
  longint      answer_at [int];
  logic [39:0] serial_addr [int];
  int          serial_port [int];
  logic [63:0] config_data [int];
  logic [127:0] snap_answered [int];
  bit          cfg_alone [int];          // port 0 had nothing else outstanding
  bit          cfg_idle [int];           // the whole slice was idle
  int          last_cfg;
  logic [31:0] answered_bank [BANKS];
  longint      first_beat_at [logic [33:0]];
  longint      fill_at [logic [33:0]];
  bit          used_line [logic [33:0]];
  int          search_next [logic [63:0]];
  bit          cfg_pending = 1'b0;
  bit          ports_disabled = 1'b0;

  // REPORTING
  function automatic void fail(string message);
    $display("[%0t] cycle %0d ERROR %s", $realtime, cycle, message);
    errors++;
  endfunction

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // CORE EDGE
  always @(posedge core_clk) begin
    cycle++;
    take_fabric_events();

    if (!core_rst_n) begin
      if (!in_reset) enter_core_reset();
      if (checks_on) begin
        if (req_ready !== 16'h0) fail($sformatf("req_ready %h in a cycle of core reset", req_ready));
        if (resp_valid !== 16'h0) fail($sformatf("resp_valid %h in a cycle of core reset", resp_valid));
      end
    end else begin
      if (in_reset) begin
        in_reset = 0;
        reset_edge_r = cycle;
        mem.core_reset_rose();
      end
      take_responses();
      if (checks_on) check_ready();
      take_requests();
    end

    if (mem != null && mem.errors != 0) begin
      errors += mem.errors;
      mem.errors = 0;
    end
    if (hung) report_outstanding();
    if (hung || errors >= ERROR_LIMIT) finish_run();
    -> core_tick;
  end

  // Requests accepted before the asserting edge may be answered or dropped.
  // Memory changes at edge a, so any word fetched before it is stale.
  function automatic void enter_core_reset();
    in_reset = 1;
    core_resets++;
    if (mem.enabled) mem.core_reset_fell();
    ref_model.epoch++;
    -> core_reset_edge;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 256; i++)
        board[p][i].busy = 0;
    outstanding = 0;
    ref_model.reset();
    foreach (answered_bank[b]) answered_bank[b] = 0;
    cfg_pending = 0;
    ports_disabled = 0;
  endfunction

  // Ready is low at edges r to r+3 and high on every port at r+4.
  function automatic void check_ready();
    longint since;
    since = cycle - reset_edge_r;
    if (since >= 0 && since <= 3 && req_ready !== 16'h0)
      fail($sformatf("req_ready %h at edge r+%0d of a core reset", req_ready, since));
    if (since == 4 && req_ready !== 16'hFFFF)
      fail($sformatf("req_ready %h at edge r+4 of a core reset, every port must be ready", req_ready));
    if (ports_disabled && req_ready[15:1] !== 15'h0)
      fail($sformatf("req_ready %h on ports 1 to 15 while enable is 0", req_ready));
  endfunction

  function automatic void take_responses();
    logic [7:0]  id;
    logic [63:0] data;
    entry_t      e;
    for (int p = 0; p < PORTS; p++) begin
      if (resp_valid[p] !== 1'b1 || !checks_on) continue;
      id = resp_id[8*p +: 8];
      data = resp_data[64*p +: 64];
      if (!board[p][id].busy) begin
        fail($sformatf("port %0d: response with ID %h, for which no request is outstanding", p, id));
        continue;
      end
      e = board[p][id];
      answer_at[e.serial] = cycle;
      if (e.is_cfg) begin
        cfg_pending = 0;
        config_data[e.serial] = data;
        if (data[63:33] !== 31'd0)
          fail($sformatf("configuration response %h has bits 63 to 33 set", data));
        if (e.addr[35] && e.addr[9:3] == REG_CTRL && data[32] && !data[0]) ports_disabled = 1;
      end else begin
        if (data !== e.word)
          fail($sformatf("port %0d ID %h address %h accepted at cycle %0d: data %h, expected %h",
                         p, id, e.addr, e.accepted, data, e.word));
        ref_model.note_answer(e.addr);
        answered_bank[e.addr[7:6]] = answered_bank[e.addr[7:6]] + 32'd1;
      end
      board[p][id].busy = 0;
      outstanding--;
    end
  endfunction

  function automatic void take_requests();
    logic [7:0]  id;
    logic [39:0] addr;
    bit          is_cfg;
    for (int p = 0; p < PORTS; p++) begin
      if (!(req_valid[p] && req_ready[p] === 1'b1)) continue;
      if (!head_valid[p]) begin
        fail($sformatf("bench: port %0d accepted with no request presented", p));
        continue;
      end
      addr = head[p].addr;
      id = head_id[p];
      is_cfg = is_config(p, addr);
      if (checks_on) begin
        if (p != 0 && ports_disabled) fail($sformatf("port %0d accepted a request while enable is 0", p));
        if (p == 0 && cfg_pending) fail("port 0 accepted a request before the configuration response was issued");
      end
      if (board[p][id].busy) fail($sformatf("bench: port %0d reused ID %h", p, id));
      if (is_cfg) cfg_alone[head[p].serial] = port0_quiet();
      board[p][id] = '{busy: 1'b1, addr: addr, word: ref_model.expected_word(addr), accepted: cycle,
                       serial: head[p].serial, is_cfg: is_cfg};
      accept_at[head[p].serial] = cycle;
      serial_addr[head[p].serial] = addr;
      serial_port[head[p].serial] = p;
      if (is_cfg) begin
        cfg_pending = 1;
        cfg_idle[head[p].serial] = outstanding == 0 && !mem.busy();
        snap_answered[head[p].serial] = {answered_bank[3], answered_bank[2], answered_bank[1], answered_bank[0]};
        if (addr[35] && addr[9:3] == REG_CTRL && addr[16] && addr[34:32] == 3'd0 && addr[15:10] == 6'd0)
          ports_disabled = 0;
      end else begin
        ref_model.note_accept(addr);
      end
      outstanding++;
      accepted_total++;
      accepted_port[p]++;
      head_valid[p] = 0;
    end
  endfunction

  function automatic bit port0_quiet();
    for (int i = 0; i < 256; i++)
      if (board[0][i].busy) return 0;
    return 1;
  endfunction

  function automatic void take_fabric_events();
    fill_event_t ev;
    if (mem == null) return;
    while (mem.events.size() != 0) begin
      ev = mem.events.pop_front();
      case (ev.kind)
        FILL_FIRST_BEAT: first_beat_at[ev.line] = cycle;
        FILL_LAST_BEAT: fill_at[ev.line] = cycle;
        FILL_ERROR_START:
          for (int p = 0; p < PORTS; p++)
            for (int i = 0; i < 256; i++)
              if (board[p][i].busy && !board[p][i].is_cfg && line_of(board[p][i].addr) == ev.line)
                board[p][i].word ^= ev.pattern;
        default: ;
      endcase
    end
  endfunction

  // PORT DRIVE
  // Inputs change on the falling edge, half a cycle clear of the sampling edge.
  always @(negedge core_clk) begin
    if (rng != null) begin
      for (int p = 0; p < PORTS; p++) begin
        if (gen_on[p] && jobs[p].size() < gen_depth && rng.percent(gen_rate[p])) begin
          serial_count++;
          jobs[p].push_back('{addr: gen_address(p), not_before: 0, serial: serial_count});
        end
        if (!head_valid[p] && jobs[p].size() != 0 && jobs[p][0].not_before <= cycle + 1) begin
          head[p] = jobs[p].pop_front();
          head_id[p] = free_id(p);
          head_valid[p] = 1;
        end
        req_valid[p] = head_valid[p] && !rng.percent(drop_percent);
        req_addr[40*p +: 40] = head_valid[p] ? head[p].addr : {8'(rng.next()), rng.next()};
        req_id[8*p +: 8] = head_valid[p] ? head_id[p] : 8'(rng.next());
      end
    end
  end

  function automatic logic [7:0] free_id(int p);
    for (int n = 0; n < 256; n++) begin
      next_id[p] = next_id[p] + 8'd1;
      if (!board[p][next_id[p]].busy) return next_id[p];
    end
    $fatal(1, "bench: port %0d has 256 requests outstanding", p);
    return 8'd0;
  endfunction

  function automatic logic [39:0] fresh_line(int bank);
    fresh_count++;
    return make_addr(bank, int'(rng.below(128)), 25'h0400000 + 25'(fresh_count), 0);
  endfunction

  function automatic logic [39:0] gen_address(int p);
    int          choices [$];
    int          bank;
    logic [39:0] addr;
    for (int b = 0; b < BANKS; b++)
      if (gen_banks[p][b]) choices.push_back(b);
    bank = choices[rng.below(choices.size())];
    if (rng.percent(gen_fresh[p]) || pool[bank].size() == 0) addr = fresh_line(bank);
    else addr = pool[bank][rng.below(pool[bank].size())];
    if (is_config(p, addr)) addr = fresh_line(bank);
    addr[5:0] = 6'(rng.next());
    return addr;
  endfunction

  // FABRIC EDGE
  always @(posedge fabric_clk) begin
    fabric_cycle++;
    fabric_edge_at = $realtime;
    if (mem != null)
      mem.edge_sample(fabric_rst_n, axi_arvalid, axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst,
                      axi_rready);
    -> fabric_tick;
  end

  always @(negedge fabric_clk) begin
    if (mem != null) begin
      axi_arready = mem.arready;
      axi_rvalid = mem.rvalid;
      axi_rdata = mem.beat.data;
      axi_rid = mem.beat.id;
      axi_rresp = mem.beat.resp;
      axi_rlast = mem.beat.last;
    end
  end

  // TEST STEPS
  task automatic tick(int n = 1);
    repeat (n) @(core_tick);
  endtask

  function automatic int issue(int port, logic [39:0] addr, int delay = 0);
    serial_count++;
    jobs[port].push_back('{addr: addr, not_before: cycle + 1 + longint'(delay), serial: serial_count});
    return serial_count;
  endfunction

  function automatic bit ports_empty();
    for (int p = 0; p < PORTS; p++)
      if (head_valid[p] || jobs[p].size() != 0) return 0;
    return 1;
  endfunction

  function automatic bit idle();
    return outstanding == 0 && ports_empty() && !mem.busy();
  endfunction

  function automatic void report_outstanding();
    int shown;
    shown = 0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 256; i++)
        if (board[p][i].busy && shown < 8) begin
          $display("  outstanding: port %0d ID %h address %h accepted at cycle %0d",
                   p, i, board[p][i].addr, board[p][i].accepted);
          shown++;
        end
    $display("  %0d outstanding, %0d reads at the fabric", outstanding, mem.reads.size());
  endfunction

  task automatic wait_idle(int limit = 5000);
    int waited;
    waited = 0;
    while (!idle()) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("slice not idle after %0d cycles", limit));
        hung = 1;
      end
    end
  endtask

  task automatic wait_answered(int serial, int limit = 3000);
    int waited;
    waited = 0;
    while (!answer_at.exists(serial)) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("request %0d (address %h) not answered after %0d cycles", serial,
                       serial_addr.exists(serial) ? serial_addr[serial] : 40'd0, limit));
        hung = 1;
      end
    end
  endtask

  task automatic wait_accepted(int limit = 3000);
    int waited;
    waited = 0;
    while (!ports_empty()) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests still waiting at the ports after %0d cycles", limit));
        hung = 1;
      end
    end
  endtask

  function automatic int latency(int serial);
    return int'(answer_at[serial] - accept_at[serial]);
  endfunction

  // Every port with a bank in gen_banks sends.
  function automatic void generators(int unsigned rate, int unsigned fresh);
    for (int p = 0; p < PORTS; p++) begin
      gen_on[p] = gen_banks[p] != 4'd0;
      gen_rate[p] = rate;
      gen_fresh[p] = fresh;
    end
  endfunction

  function automatic void generators_off();
    for (int p = 0; p < PORTS; p++) gen_on[p] = 0;
  endfunction

  function automatic void build_pool(int per_bank, logic [24:0] tag_base);
    for (int b = 0; b < BANKS; b++) begin
      pool[b].delete();
      for (int i = 0; i < per_bank; i++)
        pool[b].push_back(make_addr(b, (i * 37 + b * 11) % 128, tag_base + 25'(i), 0));
    end
  endfunction

  task automatic warm_pool();
    int n;
    n = 0;
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < pool[b].size(); i++) begin
        void'(issue(1 + n % 15, pool[b][i] | 40'(rng.below(64)), n / 15));
        n++;
      end
    wait_idle();
  endtask

  function automatic logic [39:0] with_word(logic [39:0] line_addr);
    return {line_addr[39:6], 6'(rng.next())};
  endfunction

  // CONFIGURATION ACCESS
  task automatic cfg_access(logic [39:0] addr, output logic [31:0] value, output bit done);
    int s;
    s = issue(0, addr);
    wait_answered(s);
    value = config_data[s][31:0];
    done = config_data[s][32];
    last_cfg = s;
  endtask

  // Checks one access against the model; guard_open says whether a guarded
  // write finds the slice disabled and empty.
  task automatic cfg_check(string what, logic [39:0] addr, bit guard_open = 0);
    logic [31:0] value;
    bit          done;
    logic [31:0] expected;
    bit          expected_done;
    bit          known;
    bit          guarded;
    bit          waits;
    int          took;
    guarded = addr[35] && addr[34:32] == 3'd0 && addr[15:10] == 6'd0 &&
              (addr[9:3] == REG_SEED0 || addr[9:3] == REG_SEED1 || addr[9:3] == REG_LIMIT);
    waits = guarded && !ref_model.enable;
    cfg_access(addr, value, done);
    ref_model.expect_access(addr, guard_open, expected, expected_done, known);
    if (done !== expected_done || (known && value !== expected))
      fail($sformatf("%s: response value %h done %0d, expected value %h done %0d", what, value, done,
                     known ? expected : value, expected_done));

    // Response time, where no other response of port 0 competes
    if (!cfg_alone[last_cfg]) return;
    took = latency(last_cfg);
    if (waits) begin
      if (done && took < 16 || done && cfg_idle[last_cfg] && took != 16)
        fail($sformatf("%s: applied %0d cycles after it was accepted, expected 16 on an idle slice", what, took));
    end else if (addr[35] && addr[9:3] == REG_CTRL && expected_done) begin
      if (took != 6) fail($sformatf("%s: answered %0d cycles after it was accepted, expected 6", what, took));
    end else if (took != 4) begin
      fail($sformatf("%s: answered %0d cycles after it was accepted, expected 4", what, took));
    end
  endtask

  task automatic cfg_read(logic [6:0] number, output logic [31:0] value);
    bit done;
    cfg_access(ref_model.cfg_addr(0, number), value, done);
    if (!done) fail($sformatf("read of register %h refused", number));
  endtask

  task automatic cfg_write_ctrl(logic [1:0] bits);
    cfg_check($sformatf("CTRL write %0d", bits), ref_model.cfg_addr(1, REG_CTRL, {14'd0, bits}));
  endtask

  task automatic read_info();
    logic [31:0] value;
    cfg_read(REG_INFO, value);
    if (value[3:0] != 4'(BANKS) || value[7:4] > 4'd1 || value[31:8] != 0)
      fail($sformatf("INFO %h, expected 4 banks and revision 0 or 1", value));
    ref_model.revision = int'(value[7:4]);
    ref_model.stash_enable = value[7:4] == 4'd1;
  endtask

  // HITS plus MISSES of each bank equals its accepted requests once idle.
  task automatic check_counters();
    logic [31:0] hits;
    logic [31:0] misses;
    wait_idle();
    for (int b = 0; b < BANKS; b++) begin
      cfg_read(REG_HITS + 7'(b), hits);
      cfg_read(REG_MISSES + 7'(b), misses);
      if (hits + misses !== ref_model.requests[b])
        fail($sformatf("bank %0d counts %0d hits and %0d misses, %0d requests were accepted",
                       b, hits, misses, ref_model.requests[b]));
    end
    cfg_check("FILL_UNMATCHED", ref_model.cfg_addr(0, REG_FILL_UNMATCHED));
    cfg_check("BEAT_DROPPED", ref_model.cfg_addr(0, REG_BEAT_DROPPED));
    cfg_check("FILL_ERROR", ref_model.cfg_addr(0, REG_FILL_ERROR));
  endtask

  // RESETS
  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1;
    @(core_tick);
    $display("[%0t] core reset of %0d cycles ends at edge %0d, %0d reads from before it outstanding",
             $realtime, cycles, cycle, mem.old_count);
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(negedge fabric_clk);
    fabric_rst_n = 0;
    repeat (cycles) @(negedge fabric_clk);
    fabric_rst_n = 1;
  endtask

  task automatic power_up();
    repeat (6) @(posedge fabric_clk);
    @(negedge fabric_clk);
    mem.enabled = 1;
    repeat (4) @(negedge fabric_clk);
    fabric_rst_n = 1;
    repeat (4) @(core_tick);
    @(negedge core_clk);
    checks_on = 1;
    core_rst_n = 1;
    tick(6);
    read_info();
    cfg_check("CTRL after reset", ref_model.cfg_addr(0, REG_CTRL));
  endtask

  // BANK MAPS
  function automatic void map_quadrants(int rotate);
    for (int p = 0; p < PORTS; p++) gen_banks[p] = 4'b0001 << ((p / 4 + rotate) % 4);
  endfunction

  // One port of every quadrant on each bank
  function automatic void map_spread();
    int order [4];
    int j;
    int t;
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 4; i++) order[i] = i;
      for (int i = 3; i > 0; i--) begin
        j = int'(rng.below(i + 1));
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      for (int i = 0; i < 4; i++) gen_banks[4 * q + i] = 4'b0001 << order[i];
    end
  endfunction

  function automatic void map_all(logic [3:0] mask);
    for (int p = 0; p < PORTS; p++) gen_banks[p] = mask;
  endfunction

  // Accepted requests per cycle over a steady window
  task automatic measure_accepts(int warmup, int window, output real ratio);
    longint a0;
    longint c0;
    tick(warmup);
    a0 = accepted_total;
    c0 = cycle;
    foreach (window_start[p]) window_start[p] = accepted_port[p];
    tick(window);
    ratio = real'(accepted_total - a0) / real'(cycle - c0);
    foreach (window_share[p]) window_share[p] = real'(accepted_port[p] - window_start[p]) / real'(cycle - c0);
  endtask

  // TESTS
  task automatic test_workload();
    real        ratio;
    build_pool(16, 25'h0000100);
    warm_pool();
    map_spread();
    generators(100, 0);
    measure_accepts(300, 2400, ratio);
    $display("FIGURE accepts_per_cycle %0.6f", ratio);
    generators_off();
    wait_idle();
    check_counters();
  endtask

  task automatic test_quadrant();
    real        ratio;
    real        lowest;
    build_pool(8, 25'h0000200);
    warm_pool();
    lowest = 4.0;
    for (int rotate = 0; rotate < 2; rotate++) begin
      map_quadrants(rotate);
      generators(100, 0);
      measure_accepts(200, 1200, ratio);
      $display("quadrant to bank rotation %0d: %0.6f accepted per cycle", rotate, ratio);
      if (ratio < 4.0) fail($sformatf("each quadrant on one bank (rotation %0d) accepts %0.6f a cycle, 4.0 required",
                                      rotate, ratio));
      // The quadrant arbiters are round robin, so each port gets a quarter
      foreach (window_share[p])
        if (window_share[p] < 0.24)
          fail($sformatf("port %0d accepts %0.3f a cycle beside three ports on the same bank, 0.25 expected",
                         p, window_share[p]));
      if (ratio < lowest) lowest = ratio;
      generators_off();
      wait_idle();
    end
    $display("FIGURE quadrant_accepts_per_cycle %0.6f", lowest);
    check_counters();
  endtask

  // Lines that differ from a cached line in one set or tag bit must miss, and
  // both ways of a set must then hit.
  task automatic decode_sweep();
    logic [39:0] first [$];
    logic [39:0] second [$];
    logic [24:0] tag;
    tag = 25'h0A5A5A5;
    for (int bank = 0; bank < BANKS; bank++) begin
      first.push_back(make_addr(bank, 0, tag, 0));
      first.push_back(make_addr(bank, 127, tag, 0));
      for (int k = 0; k < 7; k++) begin
        second.push_back(make_addr(bank, 1 << k, tag, 0));
        second.push_back(make_addr(bank, 127 ^ (1 << k), tag, 0));
      end
      for (int k = 0; k < 25; k++) begin
        first.push_back(make_addr(bank, 65 + k, tag, 0));
        second.push_back(make_addr(bank, 65 + k, tag ^ (25'd1 << k), 0));
      end
    end
    foreach (first[i]) void'(issue(1 + i % 15, with_word(first[i])));
    wait_idle();
    foreach (second[i]) void'(issue(1 + i % 15, with_word(second[i])));
    wait_idle();
    foreach (second[i]) check_reads(second[i], 1);
    foreach (first[i]) void'(issue(1 + (i + 7) % 15, with_word(first[i])));
    foreach (second[i]) void'(issue(1 + (i + 3) % 15, with_word(second[i])));
    wait_idle();
    foreach (first[i]) check_reads(first[i], 1);
    foreach (second[i]) check_reads(second[i], 1);
  endtask

  // The quadrant that a bank granted last yields to another quadrant whose
  // request reaches the bank in the same cycle, however long the bank was idle
  // in between. The first one granted is answered in 7 cycles.
  task automatic bank_round_robin();
    int lead;
    int again;
    int other;
    int trials;
    trials = 0;
    for (int bank = 0; bank < BANKS; bank++)
      for (int last_quadrant = 0; last_quadrant < 4; last_quadrant++)
        for (int other_quadrant = 0; other_quadrant < 4; other_quadrant++)
          for (int gap = 0; gap < 4; gap++) begin
            if (other_quadrant == last_quadrant) continue;
            lead = issue(4 * last_quadrant + (bank + gap) % 4, with_word(pool[bank][0]));
            wait_answered(lead);
            tick(gap);
            again = issue(4 * last_quadrant + (bank + gap + 1) % 4, with_word(pool[bank][0]));
            other = issue(4 * other_quadrant + (bank + gap + 2) % 4, with_word(pool[bank][1]));
            wait_answered(again);
            wait_answered(other);
            if (accept_at[again] != accept_at[other]) continue;
            trials++;
            if (latency(other) != 7 || latency(again) <= latency(other))
              fail($sformatf("bank %0d took quadrant %0d, granted last, before quadrant %0d after a gap of %0d (latencies %0d and %0d)",
                             bank, last_quadrant, other_quadrant, gap, latency(again), latency(other)));
          end
    $display("bank round robin: %0d of 192 pairs accepted together", trials);
    if (trials < 192) fail("bank round robin: requests of a pair were not accepted on the same edge");
  endtask

  task automatic test_latency();
    int serial;
    int worst;
    int formed;
    int busy_ports [8] = '{0, 4, 8, 12, 1, 6, 10, 15};
    int busy;
    int a;
    int b;
    longint at;
    build_pool(2, 25'h0000300);
    warm_pool();

    // Isolated hits
    worst = 0;
    for (int p = 0; p < PORTS; p++)
      for (int bank = 0; bank < BANKS; bank++) begin
        serial = issue(p, with_word(pool[bank][rng.below(2)]));
        wait_answered(serial);
        if (latency(serial) != 7)
          fail($sformatf("isolated hit on port %0d, bank %0d: latency %0d, expected 7", p, bank, latency(serial)));
        if (latency(serial) > worst) worst = latency(serial);
        tick(3);
      end
    $display("FIGURE hit_latency_cycles %0d", worst);

    // Two banks answer port 5 in one cycle: A waits one cycle at bank 0 behind
    // another port, B goes to bank 1 a cycle later and is granted at once.
    formed = 0;
    for (int lead = 0; lead < 2; lead++)
      foreach (busy_ports[k]) begin
        wait_idle();
        busy = issue(busy_ports[k], with_word(pool[0][1]), 2 - lead);
        a = issue(5, with_word(pool[0][0]), 2);
        b = issue(5, with_word(pool[1][0]), 2);
        wait_answered(busy);
        wait_answered(a);
        wait_answered(b);
        at = accept_at[a];
        if (accept_at[b] == at + 1 &&
            ((answer_at[a] == at + 8 && answer_at[b] == at + 9) || (answer_at[a] == at + 9 && answer_at[b] == at + 8)))
          formed++;
      end
    $display("two-bank collision on port 5 formed in %0d of 16 trials", formed);
    if (formed == 0) fail("the two-bank collision on port 5 never formed");
    bank_round_robin();
    decode_sweep();
    check_counters();
  endtask

  task automatic test_miss();
    logic [39:0] lines [$];
    logic [39:0] chain;
    logic [39:0] others [$];
    logic [39:0] held [$];
    int          serials [$];
    int          other_serials [$];
    int          first [3];
    int          late;
    int          pair [2];
    int          second_reads;
    int          hit;
    logic [39:0] x;

    build_pool(2, 25'h0000280);
    warm_pool();

    // Two misses of one line reach the miss unit a cycle apart
    for (int k = 0; k < 12; k++) begin
      x = fresh_line(k % 4);
      pair[0] = issue(1 + k % 4, with_word(x));
      pair[1] = issue(8 + k % 4, with_word(x), k / 4);
      wait_answered(pair[0]);
      wait_answered(pair[1]);
      if (mem.ar_count[line_of(x)] != 1)
        fail($sformatf("line %h: two misses %0d cycles apart gave %0d reads", line_of(x), k / 4, mem.ar_count[line_of(x)]));
    end
    wait_idle();

    // Merges while the read is outstanding
    mem.latency_min = 4;
    mem.latency_max = 40;
    for (int i = 0; i < 8; i++) begin
      x = fresh_line(i % 4);
      lines.push_back(x);
      mem.hold_line[line_of(x)] = 1;
      for (int k = 0; k < 6; k++) void'(issue(1 + int'(rng.below(15)), with_word(x), int'(rng.below(40))));
    end
    wait_accepted();
    tick(60);
    foreach (lines[i])
      if (!mem.ar_count.exists(line_of(lines[i])) || mem.ar_count[line_of(lines[i])] != 1)
        fail($sformatf("line %h: six merged misses must give exactly one read", line_of(lines[i])));
    mem.release_all();
    wait_idle();
    foreach (lines[i])
      if (mem.ar_count[line_of(lines[i])] != 1)
        fail($sformatf("line %h read again after its fill", line_of(lines[i])));

    // A fourth waiter swept across the fill's lookup. The first three fill a
    // row, so the fourth links a new one or, once the entry is gone,
    // allocates again and the second fill finds the line present.
    mem.latency_min = 1;
    mem.latency_max = 1;
    second_reads = 0;
    for (int k = 0; k < 24; k++) begin
      x = fresh_line(k % 4);
      mem.hold_line[line_of(x)] = 1;
      foreach (first[i]) first[i] = issue(1 + (k + 5 * i) % 15, with_word(x));
      while (!mem.ar_count.exists(line_of(x))) tick();
      tick(10);
      mem.release_line(line_of(x));
      late = issue(15 - k % 15, with_word(x), k);
      foreach (first[i]) wait_answered(first[i]);
      wait_answered(late);
      wait_idle();
      if (mem.ar_count[line_of(x)] > 2) fail($sformatf("line %h read %0d times", line_of(x), mem.ar_count[line_of(x)]));
      if (mem.ar_count[line_of(x)] == 2) second_reads++;
      hit = issue(k % 16, with_word(x));
      wait_answered(hit);
      if (latency(hit) != 7)
        fail($sformatf("line %h not installed after its fills: hit latency %0d", line_of(x), latency(hit)));
    end
    $display("merge sweep: %0d of 24 late misses allocated a second read", second_reads);
    if (second_reads == 0 || second_reads == 24)
      fail($sformatf("merge sweep: %0d of 24 late misses allocated again, the sweep missed the fill lookup", second_reads));

    // 192 waiting requests in one bank, six on each of 32 lines in distinct
    // table 0 slots, one line after the other so that every row is full when
    // the next is taken. A row lost in the sweep above would leave the last
    // three in the miss queue and stall the bank.
    for (int i = 0; i < 32; i++) begin
      held.push_back(line_at(3, i, -1, 25'h1100000));
      mem.hold_line[line_of(held[i])] = 1;
    end
    for (int i = 0; i < 192; i++) void'(issue(1 + i % 15, with_word(held[i / 6]), 12 * (i / 6)));
    wait_accepted();
    tick(80);
    hit = issue(0, with_word(pool[3][0]));
    wait_answered(hit);
    if (latency(hit) != 7)
      fail($sformatf("bank 3 with 192 requests waiting answered a hit in %0d cycles, expected 7", latency(hit)));
    if (mem.reads_for_bank(3) != 32) fail($sformatf("bank 3 has %0d reads outstanding, expected 32", mem.reads_for_bank(3)));
    mem.release_all();
    wait_idle();

    // A long chain on bank 0 while fills for the other banks arrive
    mem.latency_min = 2;
    mem.latency_max = 6;
    chain = fresh_line(0);
    mem.hold_line[line_of(chain)] = 1;
    for (int b = 1; b < BANKS; b++)
      for (int i = 0; i < 3; i++) begin
        x = fresh_line(b);
        others.push_back(x);
        mem.hold_line[line_of(x)] = 1;
      end
    for (int i = 0; i < 120; i++) serials.push_back(issue(i % 16, with_word(chain)));
    foreach (others[i])
      for (int k = 0; k < 2; k++) other_serials.push_back(issue(1 + int'(rng.below(15)), with_word(others[i])));
    wait_accepted();
    while (mem.reads.size() < 10) tick();
    mem.release_line(line_of(chain));
    while (!fill_at.exists(line_of(chain))) tick();
    mem.release_all();
    wait_idle();
    foreach (other_serials[i]) begin
      x = serial_addr[other_serials[i]];
      if (answer_at[other_serials[i]] - fill_at[line_of(x)] > 48)
        fail($sformatf("bank %0d word answered %0d cycles after its fill, behind the chain on bank 0",
                       bank_of(x), answer_at[other_serials[i]] - fill_at[line_of(x)]));
    end
    $display("chain of %0d waiters answered %0d cycles after its fill", serials.size(),
             answer_at[serials[serials.size() - 1]] - fill_at[line_of(chain)]);
    check_counters();
  endtask

  // Lines of one bank that share both hash slots under the current seeds
  function automatic void colliding_lines(int bank, int count, logic [24:0] tag_base, output logic [39:0] lines [$]);
    logic [39:0] groups [1024][$];
    logic [39:0] candidate;
    logic [9:0]  slot;
    lines.delete();
    for (int n = 0; n < 200000; n++) begin
      candidate = make_addr(bank, n % 128, tag_base + 25'(n / 128), 0);
      slot = {hash0(key_of(candidate), ref_model.seed0), hash1(key_of(candidate), ref_model.seed1)};
      groups[slot].push_back(candidate);
      if (groups[slot].size() == count) begin
        lines = groups[slot];
        return;
      end
    end
  endfunction

  // An unused line of a bank at the given table slots (-1 for any). Each
  // search resumes where the last one for the same slots stopped.
  function automatic logic [39:0] line_at(int bank, int slot0, int slot1, logic [24:0] tag_base);
    logic [39:0] candidate;
    logic [63:0] query;
    int          start;
    query = {tag_base, 7'(slot0 + 1), 7'(slot1 + 1), 2'(bank)};
    start = search_next.exists(query) ? search_next[query] : 0;
    for (int n = start; n < start + 2000000; n++) begin
      candidate = make_addr(bank, n % 128, tag_base + 25'(n / 128), 0);
      if (used_line.exists(line_of(candidate))) continue;
      if (slot0 >= 0 && hash0(key_of(candidate), ref_model.seed0) != 5'(slot0)) continue;
      if (slot1 >= 0 && hash1(key_of(candidate), ref_model.seed1) != 5'(slot1)) continue;
      used_line[line_of(candidate)] = 1;
      search_next[query] = n + 1;
      return candidate;
    end
    $fatal(1, "bench: no line of bank %0d at slots %0d and %0d", bank, slot0, slot1);
    return 40'd0;
  endfunction

  task automatic wait_read(logic [39:0] line_addr, int limit = 1000);
    int waited;
    waited = 0;
    while (!mem.ar_since_reset.exists(line_of(line_addr))) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("no read of line %h after %0d cycles", line_of(line_addr), limit));
        hung = 1;
      end
    end
  endtask

  task automatic wait_line_answered(logic [39:0] line_addr, int limit = 2000);
    int waited;
    waited = 0;
    while (ref_model.line_waited(line_of(line_addr))) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("requests for line %h not answered after %0d cycles", line_of(line_addr), limit));
        hung = 1;
      end
    end
  endtask

  // A missing line whose read is held until released
  task automatic place_line(logic [39:0] line_addr, int port, int waiters = 1);
    mem.hold_line[line_of(line_addr)] = 1;
    for (int i = 0; i < waiters; i++) void'(issue((port + 4 * i) % PORTS, with_word(line_addr)));
    wait_read(line_addr);
  endtask

  // Two lines on the same pair of slots fill both, whichever table the miss
  // unit tries first.
  task automatic block_slots(int bank, int slot0, int slot1, output logic [39:0] lines [$]);
    lines.delete();
    for (int i = 0; i < 2; i++) lines.push_back(line_at(bank, slot0, slot1, 25'h1200000));
    foreach (lines[i]) place_line(lines[i], 13 + i);
  endtask

  task automatic unblock(logic [39:0] lines [$]);
    foreach (lines[i]) mem.release_line(line_of(lines[i]));
    foreach (lines[i]) wait_line_answered(lines[i]);
  endtask

  // B in its table 0 slot and C in its table 1 slot, both pending. A line on
  // B's table 0 slot and C's table 1 slot then finds both full.
  task automatic place_pair(int bank, logic [39:0] b, logic [39:0] c, int free0, int free1);
    logic [39:0] block [$];
    block_slots(bank, free0, hash1(key_of(b), ref_model.seed1), block);
    place_line(b, 1, 2);
    unblock(block);
    block_slots(bank, hash0(key_of(c), ref_model.seed0), free1, block);
    place_line(c, 2, 2);
    unblock(block);
  endtask

  function automatic void check_reads(logic [39:0] line_addr, int expected);
    int reads;
    reads = mem.ar_count.exists(line_of(line_addr)) ? mem.ar_count[line_of(line_addr)] : 0;
    if (reads != expected)
      fail($sformatf("line %h read %0d times, expected %0d", line_of(line_addr), reads, expected));
  endfunction

  // A moves B from table 0 to its free table 1 slot, and B's fill is
  // released at a different point of that run in each trial.
  task automatic displaced_fill(int trials);
    logic [39:0] a;
    logic [39:0] b;
    logic [39:0] c;
    int          offset;
    int          bank;
    for (int k = 0; k < trials * BANKS; k++) begin
      bank = k % BANKS;
      b = line_at(bank, 3, 20, 25'h1200000);
      c = line_at(bank, 12, 7, 25'h1200000);
      a = line_at(bank, 3, 7, 25'h1200000);
      place_pair(bank, b, c, 25, 28);
      mem.hold_line[line_of(a)] = 1;
      offset = k / BANKS - trials / 2;
      if (offset < 0) begin
        mem.release_line(line_of(b));
        tick(-offset);
        void'(issue(5, with_word(a)));
      end else begin
        void'(issue(5, with_word(a)));
        tick(offset);
        mem.release_line(line_of(b));
      end
      wait_line_answered(b);
      mem.release_all();
      wait_idle();
      check_reads(a, 1);
      check_reads(b, 1);
      check_reads(c, 1);
    end
  endtask

  // Limit 0: A finds both of its slots full and an entry is held. A second
  // request for A is already behind it. The bank starts no miss lookup while
  // an entry is held, so when A's own fill frees it the second request may
  // allocate again and read A once more. In the other variants the fill of B
  // or C frees a slot in table 0 or table 1, and the held entry takes it.
  task automatic held_fill(int bank, int variant, logic [39:0] hit_line);
    logic [39:0] a;
    logic [39:0] b;
    logic [39:0] c;
    logic [39:0] freed;
    int          first;
    int          second;
    int          hit;
    b = line_at(bank, 9, 22, 25'h1200000);
    c = line_at(bank, 17, 5, 25'h1200000);
    a = line_at(bank, 9, 5, 25'h1200000);
    hit = issue(12, with_word(hit_line));
    wait_answered(hit);
    place_pair(bank, b, c, 26, 30);
    mem.hold_line[line_of(a)] = 1;
    first = issue(4, with_word(a));
    second = issue(9, with_word(a));
    tick(40);
    hit = issue(12, with_word(hit_line));
    tick(60);
    if (ref_model.revision == 0 && answer_at.exists(hit))
      fail($sformatf("limit 0: bank %0d answered a hit while an entry was held", bank));
    freed = (variant == 0) ? a : (variant == 1) ? b : c;
    mem.release_line(line_of(freed));
    wait_line_answered(freed);
    wait_answered(hit, 100);
    mem.release_all();
    wait_idle();
    if (mem.ar_count[line_of(a)] > (variant == 0 ? 2 : 1))
      fail($sformatf("line %h read %0d times around a held entry", line_of(a), mem.ar_count[line_of(a)]));
    check_reads(b, 1);
    check_reads(c, 1);
  endtask

  task automatic set_limit(logic [2:0] limit);
    logic [1:0] ctrl;
    ctrl = {ref_model.stash_enable, 1'b1};
    cfg_write_ctrl(2'b00);
    wait_idle();
    tick(2);
    cfg_check($sformatf("LIMIT write %0d", limit), ref_model.cfg_addr(1, REG_LIMIT, 16'(limit)), 1);
    cfg_write_ctrl(ctrl);
  endtask

  task automatic test_displace();
    logic [39:0] group [$];
    logic [39:0] hit_line;
    logic [39:0] hit_lines [BANKS];
    logic [39:0] flood [$];
    int          hit;
    int          limits [3] = '{4, 1, 0};
    int          bound;
    int          most;

    build_pool(4, 25'h0000400);
    warm_pool();
    hit_line = pool[1][0];
    foreach (hit_lines[b]) hit_lines[b] = pool[b][1];

    // Flood bank 3 with new lines while no fill returns, until an insertion
    // finds no place and the bank stops; then return the fills in random order
    // while the remaining misses insert.
    mem.hold_new = 1;
    for (int i = 0; i < 200; i++) begin
      flood.push_back(fresh_line(3));
      void'(issue(1 + i % 15, with_word(flood[i])));
    end
    tick(500);
    most = mem.reads_for_bank(3);
    bound = 64 + 1 + 4 * int'(ref_model.revision);
    $display("flooded bank 3 holds %0d reads with no fill returned", most);
    if (most > bound) fail($sformatf("bank 3 has %0d reads outstanding, more than its %0d entries", most, bound));
    if (ports_empty()) fail("bank 3 took 200 new lines with no fill returned");
    for (int i = 0; i < flood.size(); i++) begin
      mem.release_line(line_of(flood[rng.below(flood.size())]));
      tick(3);
    end
    mem.release_all();
    wait_idle();

    foreach (limits[l]) begin
      if (3'(limits[l]) != ref_model.limit) set_limit(3'(limits[l]));

      // Three lines on two slots: the third insertion displaces to the limit
      // and leaves a held entry, which stalls bank 1 until a fill.
      colliding_lines(1, 6, 25'h0800000 + 25'(l * 4096), group);
      hit = issue(4, with_word(hit_line));
      wait_answered(hit);
      mem.hold_new = 1;
      for (int i = 0; i < 3; i++) void'(issue(1 + i, with_word(group[i])));
      wait_accepted();
      tick(40);
      hit = issue(4, with_word(hit_line));
      tick(60);
      if (HASHES_KNOWN && ref_model.revision == 0 && answer_at.exists(hit))
        fail($sformatf("limit %0d: bank 1 answered a hit while an entry found no place", limits[l]));
      mem.release_line(line_of(group[1]));
      wait_answered(hit);
      if (ref_model.revision == 0 && answer_at[hit] < fill_at[line_of(group[1])])
        fail($sformatf("limit %0d: bank 1 answered a hit before the fill that frees a slot", limits[l]));
      tick(20);
      mem.release_all();
      wait_idle();

      // Fills of displaced lines during the run
      if (limits[l] > 0) displaced_fill(limits[l] == 4 ? 20 : 8);
      else begin
        for (int variant = 0; variant < 3; variant++)
          for (int b = 0; b < BANKS; b++) held_fill(b, variant, hit_lines[b]);
      end

      // Fills of displaced lines arrive during insertion runs
      mem.latency_min = 1;
      mem.latency_max = 30;
      for (int b = 0; b < BANKS; b++) pool[b].delete();
      foreach (group[i]) pool[1].push_back(group[i]);
      map_all(4'b0010);
      gen_banks[0] = 4'b0000;
      generators(20, 50);
      tick(400);
      generators_off();
      wait_idle();
    end

    check_counters();
  endtask

  task automatic check_drop_counters();
    cfg_check("FILL_UNMATCHED", ref_model.cfg_addr(0, REG_FILL_UNMATCHED));
    cfg_check("BEAT_DROPPED", ref_model.cfg_addr(0, REG_BEAT_DROPPED));
  endtask

  // A request presented from edge r is accepted at r+4 and gets the word of
  // memory as changed across the reset.
  task automatic probe_after_reset(logic [39:0] x, bit all_ports);
    int     probe;
    longint edge_r;
    edge_r = cycle;
    probe = issue(6, with_word(x));
    if (all_ports)
      for (int p = 0; p < PORTS; p++) if (p != 6) void'(issue(p, with_word(pool[p % 4][0])));
    wait_answered(probe);
    if (accept_at[probe] != edge_r + 4)
      fail($sformatf("request presented from edge r was accepted at r+%0d, expected r+4", accept_at[probe] - edge_r));
  endtask

  // The router holds the last beat of X and presents it a given number of
  // fabric cycles after edge a of a one-cycle core reset.
  task automatic core_reset_between_beats(int present_after);
    logic [39:0] x;
    logic [33:0] parked;
    x = fresh_line(2);
    parked = line_of(x);
    mem.park_last[parked] = 1;
    void'(issue(3, with_word(x)));
    while (!first_beat_at.exists(parked)) tick();
    tick(2);
    fork
      begin
        @(core_reset_edge);
        repeat (present_after) @(fabric_tick);
        mem.release_last(parked);
      end
    join_none
    core_reset_pulse(1);
    probe_after_reset(x, present_after == 0);
    wait_idle();
    check_reads(x, 2);
    check_drop_counters();
  endtask

  task automatic core_reset_before_beats();
    logic [39:0] x;
    x = fresh_line(1);
    mem.hold_line[line_of(x)] = 1;
    void'(issue(3, with_word(x)));
    wait_read(x);
    tick(3);
    core_reset_pulse(1);
    mem.release_line(line_of(x));
    probe_after_reset(x, 0);
    wait_idle();
    check_reads(x, 2);
    check_drop_counters();
  endtask

  task automatic test_core_reset();
    build_pool(8, 25'h0000500);
    warm_pool();

    // Valid held high on every port across the asserting edge
    mem.latency_min = 4;
    mem.latency_max = 40;
    map_all(4'b1111);
    generators(100, 20);
    tick(200);
    check_drop_counters();
    core_reset_pulse(3);
    tick(200);

    // One-cycle resets at every phase of fabric_clk (six core cycles span five fabric cycles)
    for (int phase = 0; phase < 6; phase++) begin
      check_drop_counters();
      while (cycle % 6 != longint'(phase)) tick();
      core_reset_pulse(1);
      tick(150);
    end
    generators_off();
    wait_idle();
    check_drop_counters();

    // Registers return to their reset values
    cfg_write_ctrl(2'b00);
    wait_idle();
    tick(10);
    cfg_check("SEED0 write", ref_model.cfg_addr(1, REG_SEED0, 16'h1234), 1);
    cfg_check("LIMIT write", ref_model.cfg_addr(1, REG_LIMIT, 16'd2), 1);
    cfg_write_ctrl(2'b01);

    // Reset between the two beats of a fill, and before either beat
    for (int k = 0; k < 6; k++) core_reset_between_beats(k);
    core_reset_before_beats();

    // Reset with lines backed up behind a busy fill queue
    for (int lines = 1; lines <= 6; lines++) jammed_fifo_reset(lines, 1);

    $display("latest AR from before a core reset presented %0d fabric cycles after edge a", mem.latest_old_ar);
    $display("axi_rready seen low at most %0d fabric cycles after edge a", mem.latest_rready);
    cfg_check("CTRL after reset", ref_model.cfg_addr(0, REG_CTRL));
    cfg_check("SEED0 after reset", ref_model.cfg_addr(0, REG_SEED0));
    cfg_check("SEED1 after reset", ref_model.cfg_addr(0, REG_SEED1));
    cfg_check("LIMIT after reset", ref_model.cfg_addr(0, REG_LIMIT));
    check_counters();
  endtask

  // Bank 1's walker returns a long chain to a port that also takes hits while
  // more lines of bank 1 arrive, so complete lines back up into the R FIFO.
  // The reset finds a different number of beats behind the fill queue each
  // time.
  task automatic jammed_fifo_reset(int lines, bit core);
    logic [39:0] w;
    logic [39:0] x [$];
    w = fresh_line(1);
    mem.hold_line[line_of(w)] = 1;
    for (int i = 0; i < 16; i++) void'(issue(5, with_word(w)));
    for (int i = 0; i < lines; i++) begin
      x.push_back(fresh_line(1));
      mem.hold_line[line_of(x[i])] = 1;
      void'(issue(9 + i % 7, with_word(x[i])));
    end
    wait_read(w);
    foreach (x[i]) wait_read(x[i]);
    map_all(4'b0000);
    gen_banks[5] = 4'b1101;
    generators(100, 0);
    tick(20);
    mem.release_line(line_of(w));
    while (!fill_at.exists(line_of(w))) tick();
    foreach (x[i]) mem.release_line(line_of(x[i]));
    tick(8 + 2 * lines);
    if (core) core_reset_pulse(1);
    else fabric_reset_pulse(1);
    tick(20);
    generators_off();
    wait_idle();
    check_drop_counters();
  endtask

  task automatic fabric_reset_during_miss();
    logic [39:0] x;
    int          s;
    x = fresh_line(2);
    fork
      fabric_reset_pulse(20);
      begin
        tick(4);
        s = issue(9, with_word(x));
      end
    join
    wait_answered(s);
    wait_idle();
    check_reads(x, 1);
    check_drop_counters();
  endtask

  // Line X completes while the walker of its bank returns sixteen words to a
  // port that also takes hits, so X waits in the fill queue at the reset. The
  // last of those words may leave the lane FIFO up to about 32 cycles after
  // the walker is done, so the case counts as formed only when it arrives
  // more than 40 cycles after the reset.
  task automatic fabric_reset_queued_line(int delay, inout int formed);
    logic [39:0] w;
    logic [39:0] x;
    logic [39:0] other;
    int          waiters [$];
    int          first;
    int          again;
    int          s;
    longint      reset_at;
    longint      walk_end;
    w = fresh_line(1);
    x = fresh_line(1);
    mem.hold_line[line_of(w)] = 1;
    mem.hold_line[line_of(x)] = 1;
    for (int i = 0; i < 16; i++) waiters.push_back(issue(5, with_word(w)));
    first = issue(9, with_word(x));
    wait_read(w);
    wait_read(x);
    map_all(4'b0000);
    gen_banks[5] = 4'b1101;
    generators(100, 0);
    tick(20);
    mem.release_line(line_of(w));
    while (!fill_at.exists(line_of(w))) tick();
    mem.release_line(line_of(x));
    while (!fill_at.exists(line_of(x))) tick();
    tick(delay);
    mem.hold_line[line_of(x)] = 1;
    reset_at = cycle;
    fabric_reset_pulse(1);
    foreach (waiters[i]) wait_answered(waiters[i]);
    walk_end = 0;
    foreach (waiters[i]) if (answer_at[waiters[i]] > walk_end) walk_end = answer_at[waiters[i]];
    generators_off();

    // X was dropped, so only its replayed read, still held, can answer it
    tick(100);
    if (walk_end > reset_at + 40) begin
      formed++;
      if (answer_at.exists(first))
        fail($sformatf("line %h completed before a fabric reset answered its request after the reset", line_of(x)));
      if (!mem.ar_since_reset.exists(line_of(x)) || mem.ar_since_reset[line_of(x)] != 1)
        fail($sformatf("line %h completed before a fabric reset but not handed to its bank was not read again",
                       line_of(x)));
    end

    // Two other lines of X's set, then X again while its replayed read waits
    for (int i = 0; i < 2; i++) begin
      fresh_count++;
      other = make_addr(1, set_of(x), 25'h0400000 + 25'(fresh_count), 0);
      s = issue(13, with_word(other));
      wait_answered(s);
    end
    again = issue(2, with_word(x));
    tick(30);
    mem.release_line(line_of(x));
    wait_answered(first);
    wait_answered(again);
    wait_idle();
    check_drop_counters();
  endtask

  // Y sits in table 1 at slot 31 with its table 0 slot 0 empty, and Z in
  // table 0 on Y's table 1 slot. A, on Z's slots, would move Z onto Y and Y
  // to table 0, behind the scan; it arrives at a different point of the scan
  // in each trial.
  task automatic fabric_reset_insert_in_scan(int delay);
    logic [39:0] v [2];
    logic [39:0] y;
    logic [39:0] z;
    logic [39:0] a;
    foreach (v[i]) v[i] = line_at(2, 0, 20, 25'h1300000);
    y = line_at(2, 0, 31, 25'h1300000);
    z = line_at(2, 5, 31, 25'h1300000);
    a = line_at(2, 5, 31, 25'h1300000);
    foreach (v[i]) place_line(v[i], 1 + i);
    place_line(y, 3, 2);
    foreach (v[i]) mem.release_line(line_of(v[i]));
    foreach (v[i]) wait_line_answered(v[i]);
    place_line(z, 6, 2);
    mem.hold_line[line_of(a)] = 1;
    fork
      fabric_reset_pulse(1);
      begin
        tick(delay);
        void'(issue(10, with_word(a)));
      end
    join
    wait_read(y);
    wait_read(z);
    wait_read(a);
    tick(20);
    foreach (mem.ar_since_reset[line])
      if ((line == line_of(y) || line == line_of(z) || line == line_of(a)) && mem.ar_since_reset[line] != 1)
        fail($sformatf("line %h read %0d times after a fabric reset", line, mem.ar_since_reset[line]));
    mem.release_all();
    wait_idle();
    check_drop_counters();
  endtask

  function automatic string entry_name(bit leftover);
    if (leftover) return "held";
    return "table";
  endfunction

  // S has three waiters on one bank and sits in a table entry or, at LIMIT 0,
  // in the held entry because A and B fill both of its slots. S's last beat is
  // presented at a given phase of fabric_clk, and a one-cycle fabric reset
  // follows it after a given number of core cycles. Place is where the core
  // end entered reset: -2 before S reached its fill queue, -1 in the queue
  // before the lookup, 0 to 2 cycles after the lookup issued (the take is at
  // 2), 3 after the take.
  task automatic fabric_reset_fill_lookup(bit leftover, int phase, int delay);
    logic [39:0] s;
    logic [39:0] a;
    logic [39:0] b;
    int          bank;
    longint      released_at;
    realtime     edge_at;
    realtime     core_step;
    realtime     since_fabric;
    int          lead;
    bank = (phase + delay + BANKS) % BANKS;
    if (leftover) begin
      a = line_at(bank, 11, 19, 25'h1500000);
      b = line_at(bank, 11, 19, 25'h1500000);
      s = line_at(bank, 11, 19, 25'h1500000);
      place_line(a, 1);
      place_line(b, 2);
    end else begin
      s = fresh_line(bank);
    end
    mem.park_last[line_of(s)] = 1;
    for (int i = 0; i < 3; i++) void'(issue(3 + 5 * i, with_word(s)));
    while (!first_beat_at.exists(line_of(s))) tick();
    tick(4);

    // The release edge is picked at least three core edges ahead, so that the
    // reset can come first, and lies phase fifths of a fabric_clk cycle after
    // a fabric_clk edge
    edge_at = $realtime;
    tick();
    core_step = $realtime - edge_at;
    since_fabric = $realtime - fabric_edge_at;
    lead = 3;
    while ($rtoi(5.0 * (since_fabric + lead * core_step - $floor(since_fabric + lead * core_step))) != phase) lead++;

    fork
      begin
        tick(lead);
        mem.release_last(line_of(s));
        released_at = cycle;
      end
      begin
        tick(lead + delay);
        fabric_reset_pulse(1);
      end
    join
    tick(40);
    wait_line_answered(s);
    mem.release_all();
    wait_idle();

    // Pending lines are read again once, and a line already taken not at all.
    // S's later waiters at LIMIT 0 allocate again after its fill, so they may read it more.
    if (leftover) begin
      if (!mem.ar_since_reset.exists(line_of(a)) || mem.ar_since_reset[line_of(a)] != 1 ||
          !mem.ar_since_reset.exists(line_of(b)) || mem.ar_since_reset[line_of(b)] != 1)
        fail($sformatf("lines %h and %h, pending at a fabric reset, were not read again exactly once",
                       line_of(a), line_of(b)));
    end else if (mem.ar_since_reset.exists(line_of(s)) && mem.ar_since_reset[line_of(s)] > 1) begin
      fail($sformatf("line %h read %0d times after a fabric reset", line_of(s), mem.ar_since_reset[line_of(s)]));
    end
    $display("fill lookup at a fabric reset, %s entry, phase %0d, reset %0d cycles after the last beat's release",
             entry_name(leftover), phase, delay);
  endtask

  // The sweep spans the line's arrival in its fill queue, the three cycles of its lookup
  // and the take
  task automatic fabric_reset_fill_sweep(bit leftover);
    for (int phase = 0; phase < 5; phase++)
      for (int delay = -3; delay < 15; delay++)
        fabric_reset_fill_lookup(leftover, phase, delay);
    check_drop_counters();
  endtask

  task automatic test_fabric_reset();
    logic [39:0] x;
    longint      start;
    longint      stop;
    int          slow;
    int          s;
    int          formed;

    build_pool(8, 25'h0000600);
    warm_pool();
    for (int b = 1; b < BANKS; b++) pool[b].delete();
    mem.latency_min = 20;
    mem.latency_max = 80;

    // Hits on bank 0 from quadrant 0, misses elsewhere, bank 2 flooded
    for (int p = 0; p < PORTS; p++) gen_banks[p] = (p < 4) ? 4'b0001 : (p >= 8 && p < 12) ? 4'b0100 : 4'b1110;
    generators(12, 100);
    for (int p = 0; p < 4; p++) begin
      gen_rate[p] = 30;
      gen_fresh[p] = 0;
    end
    tick(300);

    // A long reset: hits on bank 0 go on
    start = cycle;
    fabric_reset_pulse(40);
    stop = cycle;
    tick(60);
    slow = 0;
    foreach (accept_at[i])
      if (accept_at[i] >= start && accept_at[i] <= stop && serial_port[i] < 4 && answer_at.exists(i) &&
          answer_at[i] - accept_at[i] > 24)
        slow++;
    if (slow != 0) fail($sformatf("%0d hits on bank 0 took more than 24 cycles during a fabric reset", slow));
    tick(200);

    // One-cycle resets at several phases of core_clk
    for (int phase = 0; phase < 5; phase++) begin
      repeat (37 + phase) @(fabric_tick);
      fabric_reset_pulse(1);
      tick(150);
    end

    // Reset between the two beats of a fill
    x = fresh_line(1);
    mem.gap_line[line_of(x)] = 30;
    void'(issue(4, with_word(x)));
    void'(issue(7, with_word(x)));
    while (!first_beat_at.exists(line_of(x))) tick();
    tick(3);
    fabric_reset_pulse(2);
    tick(100);
    generators_off();
    mem.latency_min = 4;
    mem.latency_max = 40;
    wait_idle();
    check_reads(x, 2);
    check_drop_counters();

    // Directed cases on a quiet slice
    build_pool(4, 25'h0000680);
    warm_pool();
    fabric_reset_during_miss();
    formed = 0;
    for (int delay = 0; delay < 6; delay += 2) fabric_reset_queued_line(delay, formed);
    $display("line held in the fill queue at a fabric reset in %0d of 3 trials", formed);
    if (formed == 0) fail("a complete line never waited in its fill queue at a fabric reset");
    for (int delay = 0; delay < 90; delay += 6) fabric_reset_insert_in_scan(delay);
    for (int lines = 1; lines <= 6; lines++) jammed_fifo_reset(lines, 0);

    // AR waiting and a last beat presented across the asserting edge
    x = fresh_line(3);
    mem.arready_percent = 0;
    s = issue(9, with_word(x));
    while (!mem.ar_waiting) tick();
    tick(2);
    fabric_reset_pulse(1);
    mem.arready_percent = 100;
    wait_answered(s);
    mem.arready_percent = 70;
    check_reads(x, 1);
    x = fresh_line(3);
    mem.park_last[line_of(x)] = 1;
    s = issue(9, with_word(x));
    while (!first_beat_at.exists(line_of(x))) tick();
    @(fabric_tick);
    mem.release_last(line_of(x));
    @(fabric_tick);
    fabric_reset_pulse(1);
    wait_answered(s);
    wait_idle();
    check_reads(x, 2);

    // Reset around a fill lookup, for a table entry and for a held entry
    mem.latency_min = 2;
    mem.latency_max = 6;
    fabric_reset_fill_sweep(0);
    set_limit(3'd0);
    fabric_reset_fill_sweep(1);
    set_limit(3'd4);
    check_counters();
  endtask

  task automatic test_config();
    logic [39:0] x;
    logic [31:0] value;
    logic [31:0] hits_before [BANKS];
    logic [31:0] misses_before [BANKS];
    logic [31:0] hits_after;
    logic [31:0] misses_after;
    logic [39:0] fresh [$];
    logic [31:0] expected;
    bit          done;
    bit          applied;
    bit          known;
    int          read;
    longint      accepted_before;

    build_pool(8, 25'h0000700);
    warm_pool();
    map_all(4'b1111);
    gen_banks[0] = 4'b0000;
    mem.latency_min = 4;
    mem.latency_max = 40;

    // Reset values
    cfg_check("SEED0", ref_model.cfg_addr(0, REG_SEED0));
    cfg_check("SEED1", ref_model.cfg_addr(0, REG_SEED1));
    cfg_check("LIMIT", ref_model.cfg_addr(0, REG_LIMIT));
    check_counters();

    // Reads in mid-traffic
    generators(60, 10);
    tick(100);
    cfg_check("CTRL in traffic", ref_model.cfg_addr(0, REG_CTRL));
    cfg_check("INFO in traffic", ref_model.cfg_addr(0, REG_INFO));

    // Guarded writes while enabled are refused at once, in traffic and idle
    fork
      begin
        tick(100);
        generators_off();
      end
    join_none
    cfg_check("SEED0 write while enabled", ref_model.cfg_addr(1, REG_SEED0, 16'h1111), 0);
    cfg_check("LIMIT write while enabled", ref_model.cfg_addr(1, REG_LIMIT, 16'd1), 0);
    while (gen_on[1]) tick();
    wait_idle();
    tick(20);
    cfg_check("SEED1 write while enabled and idle", ref_model.cfg_addr(1, REG_SEED1, 16'h1111), 1);
    cfg_check("LIMIT write while enabled and idle", ref_model.cfg_addr(1, REG_LIMIT, 16'd3), 1);
    cfg_check("SEED1 unchanged", ref_model.cfg_addr(0, REG_SEED1));

    // Disable: ports 1 to 15 stop, port 0 goes on
    generators(60, 10);
    tick(50);
    cfg_write_ctrl(2'b00);
    tick(100);
    for (int i = 0; i < 8; i++) void'(issue(0, with_word(pool[i % 4][i])));
    void'(issue(0, with_word(fresh_line(2))));
    tick(100);
    generators_off();
    for (int p = 1; p < PORTS; p++) jobs[p].delete();

    // Heads already presented stay valid on ports 1 to 15 and must not be
    // taken while disabled.
    wait_drained();

    // A guarded write while a miss is pending is refused
    mem.hold_all = 1;
    x = fresh_line(3);
    read = issue(0, with_word(x));
    wait_accepted_port0();
    while (!mem.ar_count.exists(line_of(x))) tick();
    cfg_check("SEED1 write with a miss pending", ref_model.cfg_addr(1, REG_SEED1, 16'h2222), 0);
    mem.release_all();
    wait_answered(read);

    // A seed write right after a port-0 read of an uncached line
    mem.hold_all = 1;
    x = fresh_line(0);
    read = issue(0, with_word(x));
    cfg_check("SEED0 write behind a pending read", ref_model.cfg_addr(1, REG_SEED0, 16'h3333), 0);
    mem.release_all();
    wait_answered(read);
    x = fresh_line(1);
    read = issue(0, with_word(x));
    cfg_access(ref_model.cfg_addr(1, REG_SEED0, 16'h4444), value, done);
    ref_model.expect_access(ref_model.cfg_addr(1, REG_SEED0, 16'h4444), done, expected, applied, known);
    if (value !== expected) fail($sformatf("SEED0 write behind a read: value %h, expected %h", value, expected));
    $display("seed write right behind a read of an uncached line was %s", done ? "applied" : "refused");
    wait_answered(read);

    // Guarded writes while disabled and idle are applied
    wait_drained();
    tick(20);
    cfg_check("SEED0 write when idle", ref_model.cfg_addr(1, REG_SEED0, 16'h1357), 1);
    cfg_check("SEED1 write when idle", ref_model.cfg_addr(1, REG_SEED1, 16'h2468), 1);
    cfg_check("LIMIT write 2", ref_model.cfg_addr(1, REG_LIMIT, 16'd2), 1);
    cfg_check("LIMIT write 5", ref_model.cfg_addr(1, REG_LIMIT, 16'd5), 1);
    cfg_check("LIMIT write 7", ref_model.cfg_addr(1, REG_LIMIT, 16'd7), 1);
    cfg_check("LIMIT write 8", ref_model.cfg_addr(1, REG_LIMIT, 16'h0008), 1);
    cfg_check("LIMIT write 0x8003", ref_model.cfg_addr(1, REG_LIMIT, 16'h8003), 1);
    cfg_check("LIMIT write 0", ref_model.cfg_addr(1, REG_LIMIT, 16'd0), 1);
    cfg_check("LIMIT write 4", ref_model.cfg_addr(1, REG_LIMIT, 16'd4), 1);
    cfg_check("SEED1 write 0xFFFF", ref_model.cfg_addr(1, REG_SEED1, 16'hFFFF), 1);
    cfg_check("SEED1 write 0x2468", ref_model.cfg_addr(1, REG_SEED1, 16'h2468), 1);

    // Refused accesses
    cfg_check("register 0x05", ref_model.cfg_addr(0, 7'h05));
    cfg_check("register 0x13", ref_model.cfg_addr(0, 7'h13));
    cfg_check("register 0x7F", ref_model.cfg_addr(1, 7'h7F, 16'hFFFF));
    cfg_check("register 0x07", ref_model.cfg_addr(0, 7'h07));
    cfg_check("register 0x0B write", ref_model.cfg_addr(1, 7'h0B, 16'h0001));
    cfg_check("INFO write", ref_model.cfg_addr(1, REG_INFO, 16'h00FF));
    cfg_check("FILL_ERROR write", ref_model.cfg_addr(1, REG_FILL_ERROR, 16'h0001));
    cfg_check("FILL_UNMATCHED write", ref_model.cfg_addr(1, REG_FILL_UNMATCHED, 16'h0001));
    cfg_check("BEAT_DROPPED write", ref_model.cfg_addr(1, REG_BEAT_DROPPED, 16'h0001));
    for (int b = 0; b < BANKS; b++) begin
      check_refused_counter(REG_HITS + 7'(b));
      check_refused_counter(REG_MISSES + 7'(b));
    end
    check_reserved(ref_model.cfg_addr(0, REG_SEED0, 16'd0, 3'd1, 6'd0), {16'd0, ref_model.seed0}, "SEED0 read, bit 32 set");
    check_reserved(ref_model.cfg_addr(0, REG_SEED0, 16'd0, 3'd0, 6'd8), {16'd0, ref_model.seed0}, "SEED0 read, bit 13 set");
    check_reserved(ref_model.cfg_addr(1, REG_SEED1, 16'h5555, 3'd4, 6'd0), {16'd0, ref_model.seed1}, "SEED1 write, bit 34 set");
    check_reserved(ref_model.cfg_addr(1, REG_CTRL, 16'h0001, 3'd0, 6'h20), ref_model.ctrl_value(), "CTRL write, bit 15 set");
    check_reserved(ref_model.cfg_addr(0, REG_INFO, 16'd0, 3'd2, 6'd0), ref_model.info_value(), "INFO read, bit 33 set");
    check_reserved(ref_model.cfg_addr(0, 7'h05, 16'd0, 3'd0, 6'd1), 32'd0, "register 0x05 read, bit 10 set");
    check_reserved(ref_model.cfg_addr(1, REG_LIMIT, 16'd1, 3'd0, 6'h10), {29'd0, ref_model.limit}, "LIMIT write, bit 14 set");
    cfg_check("SEED1 unchanged", ref_model.cfg_addr(0, REG_SEED1));
    cfg_check("CTRL unchanged", ref_model.cfg_addr(0, REG_CTRL));
    if (ports_disabled == 0) fail("bench: ports should be disabled here");

    // Enable again; ports 1 to 15 take their waiting requests
    accepted_before = accepted_total;
    cfg_write_ctrl(2'b11);
    tick(30);
    if (accepted_total == accepted_before) fail("no port accepted a request after enable was set");
    wait_idle();

    // Exact counters: nine misses (three merged per line), then five hits
    check_counters();
    for (int b = 0; b < BANKS; b++) begin
      cfg_read(REG_HITS + 7'(b), hits_before[b]);
      cfg_read(REG_MISSES + 7'(b), misses_before[b]);
    end
    mem.hold_all = 1;
    for (int i = 0; i < 3; i++) begin
      fresh.push_back(fresh_line(2));
      for (int k = 0; k < 3; k++) void'(issue(1 + 3 * i + k, with_word(fresh[i])));
    end
    wait_accepted();
    tick(30);
    mem.release_all();
    wait_idle();
    for (int i = 0; i < 5; i++) void'(issue(2 + i, with_word(fresh[i % 3]), 3 * i));
    wait_idle();
    cfg_read(REG_HITS + 7'd2, hits_after);
    cfg_read(REG_MISSES + 7'd2, misses_after);
    if (hits_after - hits_before[2] != 5 || misses_after - misses_before[2] != 9)
      fail($sformatf("bank 2 counted %0d hits and %0d misses, expected 5 and 9",
                     hits_after - hits_before[2], misses_after - misses_before[2]));
    for (int b = 0; b < BANKS; b++) begin
      if (b == 2) continue;
      cfg_read(REG_HITS + 7'(b), hits_after);
      cfg_read(REG_MISSES + 7'(b), misses_after);
      if (hits_after != hits_before[b] || misses_after != misses_before[b])
        fail($sformatf("bank %0d counters moved with no request to it", b));
    end

    // Ports 1 to 15 treat the configuration window as memory
    for (int p = 1; p < PORTS; p++) void'(issue(p, make_addr(p % 4, p, 25'h1E00000 + 25'(p), p % 8)));
    wait_idle();

    // Stash enable: written in B0, ignored in A0. Bits above CTRL's width are ignored.
    cfg_check("CTRL write 0xFFFD", ref_model.cfg_addr(1, REG_CTRL, 16'hFFFD));
    cfg_write_ctrl(2'b11);
    cfg_write_ctrl(2'b01);
    cfg_write_ctrl(ref_model.revision == 1 ? 2'b11 : 2'b01);
    check_counters();
  endtask

  // A refused access returns the register's current value.
  task automatic check_reserved(logic [39:0] addr, logic [31:0] register_value, string what);
    logic [31:0] value;
    bit          done;
    cfg_access(addr, value, done);
    if (done) fail($sformatf("%s: access with a reserved field set was done", what));
    if (value !== register_value) fail($sformatf("%s: value %h, expected %h", what, value, register_value));
    if (cfg_alone[last_cfg] && latency(last_cfg) != 4)
      fail($sformatf("%s: refused %0d cycles after it was accepted, expected 4", what, latency(last_cfg)));
  endtask

  // On an idle slice a refused write to a counter returns what a read returns
  task automatic check_refused_counter(logic [6:0] number);
    logic [31:0] count;
    logic [31:0] value;
    bit          done;
    cfg_read(number, count);
    cfg_access(ref_model.cfg_addr(1, number, 16'hFFFF), value, done);
    if (done || value !== count)
      fail($sformatf("write to counter %h: value %h done %0d, expected value %h refused", number, value, done, count));
  endtask

  task automatic wait_accepted_port0();
    while (head_valid[0] || jobs[0].size() != 0) tick();
  endtask

  // Idle apart from the heads that disabled ports keep presenting
  task automatic wait_drained();
    int waited;
    waited = 0;
    while (outstanding != 0 || mem.busy() || head_valid[0] || jobs[0].size() != 0) begin
      tick();
      waited++;
      if (waited > 3000) begin
        fail("port 0 traffic did not drain");
        hung = 1;
      end
    end
  endtask

  task automatic test_axi();
    logic [39:0] lines [$];
    logic [63:0] pattern;

    build_pool(6, 25'h0000800);
    warm_pool();

    // Out of order with random latency
    mem.latency_min = 1;
    mem.latency_max = 60;
    mem.arready_percent = 50;
    map_all(4'b1111);
    generators(40, 40);
    tick(600);
    generators_off();
    wait_idle();

    // Error responses: answered with the data received, not installed
    mem.hold_all = 1;
    for (int i = 0; i < 4; i++) begin
      lines.push_back(fresh_line(i));
      for (int k = 0; k < 3; k++) void'(issue(1 + 4 * i + k, with_word(lines[i])));
    end
    wait_accepted();
    tick(40);
    foreach (lines[i]) begin
      pattern = {rng.next(), rng.next()} | 64'd1;
      mem.error_pattern[line_of(lines[i])] = pattern;
      mem.error_beat[line_of(lines[i])] = i % 3;
    end
    mem.release_all();
    wait_idle();
    foreach (lines[i]) void'(issue(2 + i, with_word(lines[i])));
    wait_idle();
    foreach (lines[i])
      if (mem.ar_count[line_of(lines[i])] != 2)
        fail($sformatf("line %h filled with an error was read %0d times, expected 2 (not installed)",
                       line_of(lines[i]), mem.ar_count[line_of(lines[i])]));

    // A complete line with no miss entry: one never requested, one installed
    mem.inject_line(line_of(make_addr(0, 5, 25'h0E00000, 0)));
    mem.inject_line(line_of(make_addr(1, 9, 25'h0E00001, 0)));
    mem.inject_line(line_of(pool[2][0]));
    wait_idle();
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 4; k++) void'(issue(1 + 4 * b + k, with_word(pool[2][0])));
    wait_idle();

    // A last beat whose ID differs from the open first beat
    mem.inject_stray(line_of(make_addr(2, 7, 25'h0E00002, 0)), line_of(make_addr(3, 7, 25'h0E00003, 0)));
    mem.inject_stray(line_of(make_addr(3, 8, 25'h0E00004, 0)), line_of(make_addr(3, 8, 25'h0E00005, 0)));
    wait_idle();

    // Traffic goes on behind the injected beats
    generators(40, 40);
    tick(300);
    generators_off();
    wait_idle();
    check_counters();
  endtask

  task automatic test_starve();
    logic [39:0] x;
    int          waiters [$];
    longint      arrivals [$];
    longint      previous;
    longint      hits_start;
    int          counts [2] = '{4, 8};

    build_pool(4, 25'h0000900);
    warm_pool();
    for (int b = 1; b < BANKS; b++) pool[b].delete();
    mem.latency_min = 1;
    mem.latency_max = 2;

    foreach (counts[c]) begin
      x = fresh_line(0);
      mem.hold_line[line_of(x)] = 1;
      waiters.delete();
      for (int i = 0; i < counts[c]; i++) waiters.push_back(issue(i % 4, with_word(x)));
      wait_accepted();

      // Continuous hits from quadrant 0 to bank 0
      for (int p = 0; p < PORTS; p++) gen_banks[p] = (p < 4) ? 4'b0001 : 4'b0000;
      generators(100, 0);
      tick(100);
      mem.release_line(line_of(x));
      while (!fill_at.exists(line_of(x))) tick();
      hits_start = accepted_total;
      tick(300);
      if (accepted_total - hits_start < 150)
        fail($sformatf("only %0d hits accepted in 300 cycles while the fill was returned", accepted_total - hits_start));
      generators_off();
      wait_idle();

      // Fill words: the first within 64 cycles of the last beat, each next one within 32
      arrivals.delete();
      foreach (waiters[i]) arrivals.push_back(answer_at[waiters[i]]);
      arrivals.sort();
      previous = fill_at[line_of(x)];
      foreach (arrivals[i]) begin
        if (arrivals[i] - previous > (i == 0 ? 64 : 32))
          fail($sformatf("fill word %0d of %0d arrived %0d cycles after the previous one", i, counts[c],
                         arrivals[i] - previous));
        previous = arrivals[i];
      end
      $display("%0d fill words returned within %0d cycles of the last beat while hits flowed", counts[c],
               previous - fill_at[line_of(x)]);
    end

    // Four walkers return chains to port 1 while ports 0, 2 and 3 send hits,
    // first to every bank and then to bank 0 alone. Port 1 takes one word a
    // cycle, so the lane FIFOs of quadrant 0 fill and the banks run short of
    // its credits.
    build_pool(4, 25'h0000980);
    warm_pool();
    for (int round = 0; round < 4; round++) begin
      waiters.delete();
      for (int b = 0; b < BANKS; b++) begin
        x = fresh_line(b);
        mem.hold_line[line_of(x)] = 1;
        for (int i = 0; i < 12; i++) waiters.push_back(issue(1, with_word(x)));
      end
      wait_accepted();
      tick(40);
      map_all(4'b0000);
      gen_banks[0] = (round == 0) ? 4'b1111 : 4'b0001;
      gen_banks[2] = gen_banks[0];
      gen_banks[3] = gen_banks[0];
      generators(round < 2 ? 100 : 100 - 30 * (round - 1), 0);
      tick(20);
      mem.release_all();
      foreach (waiters[i]) wait_answered(waiters[i]);
      generators_off();
      wait_idle();
    end
    check_counters();
  endtask

  task automatic test_random();
    logic [39:0] group [$];
    logic [31:0] hits;
    logic [31:0] misses;
    int          s;
    logic [127:0] answered_then;

    // Small footprint: three tags on each of four sets per bank, and lines
    // that share both hash slots
    for (int b = 0; b < BANKS; b++) begin
      pool[b].delete();
      for (int set = 0; set < 4; set++)
        for (int t = 0; t < 3; t++) pool[b].push_back(make_addr(b, set * 32, 25'h0000A00 + 25'(t), 0));
      colliding_lines(b, 4, 25'h0900000 + 25'(b * 2048), group);
      foreach (group[i]) pool[b].push_back(group[i]);
    end
    pool[1].push_back(make_addr(1, 3, 25'h1E00001, 0));
    mem.latency_min = 2;
    mem.latency_max = 50;
    mem.arready_percent = 60;
    drop_percent = 10;
    map_all(4'b1111);
    generators(50, 5);

    // Counter reads in traffic: HITS then MISSES of one bank cover every
    // request of that bank answered before the HITS read
    for (int round = 0; round < 8; round++) begin
      tick(300);
      s = issue(0, ref_model.cfg_addr(0, REG_HITS + 7'(round % 4)));
      wait_answered(s);
      hits = config_data[s][31:0];
      answered_then = snap_answered[s];
      cfg_read(REG_MISSES + 7'(round % 4), misses);
      if (hits + misses < answered_then[32 * (round % 4) +: 32])
        fail($sformatf("bank %0d counts %0d, below the %0d requests answered before the read",
                       round % 4, hits + misses, answered_then[32 * (round % 4) +: 32]));
      if (hits + misses > ref_model.requests[round % 4])
        fail($sformatf("bank %0d counts %0d, more than the %0d requests accepted",
                       round % 4, hits + misses, ref_model.requests[round % 4]));
    end
    generators_off();
    drop_percent = 0;
    wait_idle();
    check_counters();

    // Resets of both kinds, alone and overlapping, at random points in traffic
    generators(50, 5);
    drop_percent = 10;
    for (int i = 0; i < 10; i++) begin
      tick(50 + int'(rng.below(200)));
      case (rng.below(3))
        0: begin
          check_drop_counters();
          core_reset_pulse(1 + int'(rng.below(6)));
        end
        1: fabric_reset_pulse(1 + int'(rng.below(30)));
        default: begin
          check_drop_counters();
          fork
            fabric_reset_pulse(1 + int'(rng.below(10)));
            begin
              tick(int'(rng.below(8)));
              core_reset_pulse(1 + int'(rng.below(4)));
            end
          join
        end
      endcase
    end
    generators_off();
    drop_percent = 0;
    wait_idle();
    check_counters();
  endtask

  // MAIN
  initial begin
    int watchdog;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.8333;

    ref_model = new();
    mem = new(ref_model, 64'(seed) * 64'd7919 + 64'(test_name.len()));
    rng = new(64'(seed) * 64'd104729 + 64'(test_name.getc(0)));
    for (int p = 0; p < PORTS; p++) begin
      head_valid[p] = 0;
      accepted_port[p] = 0;
      next_id[p] = 8'(p * 16);
      gen_on[p] = 0;
      gen_banks[p] = 4'b0000;
      gen_rate[p] = 0;
      gen_fresh[p] = 0;
      for (int i = 0; i < 256; i++) board[p][i].busy = 0;
    end
    foreach (answered_bank[b]) answered_bank[b] = 0;

    // The fabric clock phase follows the seed and the test.
    fabric_offset_ns = real'((seed * 389 + test_name.len() * 97 + test_name.getc(0) * 13) % 1000) / 1000.0;
    $display("test %s seed %0d, core_clk %0.4f ns, fabric_clk 1.0 ns at +%0.3f ns", test_name, seed,
             core_period_ns, fabric_offset_ns);

    fork
      forever begin
        #(core_period_ns / 2.0) core_clk = 1'b1;
        #(core_period_ns / 2.0) core_clk = 1'b0;
      end
      begin
        #(fabric_offset_ns);
        forever begin
          #0.5 fabric_clk = 1'b1;
          #0.5 fabric_clk = 1'b0;
        end
      end
    join_none

    case (test_name)
      "workload", "quadrant", "latency", "miss", "axi", "starve", "config": watchdog = 20000;
      "displace": watchdog = 80000;
      default: watchdog = 40000;
    endcase
    fork
      begin
        tick(watchdog);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog));
        hung = 1;
      end
    join_none

    power_up();
    case (test_name)
      "workload": test_workload();
      "quadrant": test_quadrant();
      "latency": test_latency();
      "miss": test_miss();
      "displace": test_displace();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "config": test_config();
      "axi": test_axi();
      "starve": test_starve();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s done at cycle %0d, %0d requests accepted, %0d reads", test_name, cycle, accepted_total, mem.ar_total);
    finish_run();
  end

endmodule
