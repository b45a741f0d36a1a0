package scb_fabric_pkg;
  import scb_ref_pkg::*;

  typedef struct {
    logic [33:0] line;
    int unsigned epoch;
    longint      due;
    bit          old;                 // issued before the last core reset
  } read_t;

  typedef struct {
    logic [255:0] data;
    logic [33:0]  id;
    logic [1:0]   resp;
    bit           last;
  } beat_t;

  typedef enum int {FILL_FIRST_BEAT, FILL_LAST_BEAT, FILL_ERROR_START} fill_event_kind_t;

  typedef struct {
    fill_event_kind_t kind;
    logic [33:0]      line;
    logic [63:0]      pattern;
    bit               old;
  } fill_event_t;

  // Memory and router behind the AXI4 read channel
  class scb_fabric;
    scb_ref ref_model;
    scb_rng rng;

    // SETTINGS
    int unsigned arready_percent;
    int unsigned latency_min;
    int unsigned latency_max;
    bit          hold_all;            // no new line starts
    bit          hold_new;            // every AR taken is held until released
    bit          hold_line [logic [33:0]];
    int unsigned gap_line [logic [33:0]];
    bit          park_last [logic [33:0]];  // last beat waits for release_last
    logic [63:0] error_pattern [logic [33:0]];
    int unsigned error_beat [logic [33:0]];   // 0, 1, or 2 for both
    int unsigned old_window_edges;
    int unsigned rready_lag_edges;

    // STATE
    bit          enabled;
    longint      cycle;
    read_t       reads [$];
    int          outstanding [logic [33:0]];
    int          ar_count [logic [33:0]];
    int          ar_since_reset [logic [33:0]];  // since the last fabric reset
    bit          active;
    read_t       active_read;
    bit          active_error;
    logic [63:0] active_pattern;
    beat_t       burst [$];
    int unsigned burst_gap;
    beat_t       inject [$];
    int          old_count;
    bit          core_low;            // core_rst_n as sampled at the last core edge
    bit          core_reset_seen;
    int unsigned since_core_reset;    // fabric edges after edge a
    int unsigned latest_old_ar;
    int unsigned latest_rready;       // fabric edge after edge a at which axi_rready was first seen low
    bit          rready_fell;
    int unsigned prev_epoch;
    bit          in_fabric_reset;
    bit          ar_waiting;
    bit          ar_old;
    int unsigned ar_epoch;
    logic [39:0] ar_addr;
    logic [33:0] ar_id;
    fill_event_t events [$];
    int          errors;
    int          ar_total;
    int          lines_total;
    int          fabric_resets;

    // OUTPUTS
    bit          arready;
    bit          rvalid;
    beat_t       beat;

    function new(scb_ref model, logic [63:0] seed);
      ref_model = model;
      rng = new(seed);
      arready_percent = 70;
      latency_min = 4;
      latency_max = 40;
      old_window_edges = 8;
      rready_lag_edges = 3;
      hold_all = 0;
      hold_new = 0;
      enabled = 0;
      cycle = 0;
      errors = 0;
      ar_total = 0;
      lines_total = 0;
      fabric_resets = 0;
      in_fabric_reset = 0;
      latest_old_ar = 0;
      latest_rready = 0;
      core_low = 0;
      core_reset_seen = 0;
      rready_fell = 0;
      forget();
    endfunction

    function void fail(string message);
      $display("[%0t] ERROR fabric: %s", $realtime, message);
      errors++;
    endfunction

    function void forget();
      reads.delete();
      outstanding.delete();
      burst.delete();
      inject.delete();
      active = 0;
      old_count = 0;
      ar_waiting = 0;
      ar_since_reset.delete();
      arready = 0;
      rvalid = 0;
      beat = '{data: '0, id: '0, resp: 2'd0, last: 1'b0};
    endfunction

    function bit busy();
      return reads.size() != 0 || active || inject.size() != 0 || rvalid || ar_waiting;
    endfunction

    function void release_line(logic [33:0] line);
      if (hold_line.exists(line)) hold_line.delete(line);
    endfunction

    function void release_last(logic [33:0] line);
      if (park_last.exists(line)) park_last.delete(line);
    endfunction

    function void release_all();
      hold_line.delete();
      park_last.delete();
      hold_all = 0;
      hold_new = 0;
    endfunction

    function bit read_pending(logic [33:0] line);
      return outstanding.exists(line) && outstanding[line] > 0;
    endfunction

    function int reads_for_bank(int bank);
      int n;
      n = 0;
      foreach (outstanding[line])
        if (int'(line[1:0]) == bank) n += outstanding[line];
      return n;
    endfunction

    // Called at edge a. Every read issued so far is stale, and so is an AR
    // that the core side had already queued, which may reach the pins within
    // old_window_edges fabric cycles.
    function void core_reset_fell();
      prev_epoch = ref_model.epoch;
      core_low = 1;
      core_reset_seen = 1;
      since_core_reset = 0;
      rready_fell = 0;
      old_count = 0;
      foreach (reads[i]) begin
        reads[i].old = 1;
        old_count++;
      end
      if (active) begin
        active_read.old = 1;
        old_count++;
      end
      if (ar_waiting) begin
        ar_old = 1;
        ar_epoch = prev_epoch;
        old_count++;
      end
    endfunction

    function void core_reset_rose();
      core_low = 0;
    endfunction

    // INJECTED BEATS
    function void inject_line(logic [33:0] line);
      for (int b = 0; b < 2; b++)
        inject.push_back('{data: {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()},
                           id: line, resp: 2'd0, last: b == 1});
      ref_model.fill_unmatched += 1;
    endfunction

    function void inject_stray(logic [33:0] first_line, logic [33:0] last_line);
      inject.push_back('{data: mem_beat(first_line, 0, ref_model.epoch), id: first_line, resp: 2'd0, last: 1'b0});
      inject.push_back('{data: mem_beat(last_line, 1, ref_model.epoch), id: last_line, resp: 2'd0, last: 1'b1});
      ref_model.beat_dropped += 1;
    endfunction

    // ONE FABRIC EDGE
    function void edge_sample(bit rst_n, bit arvalid, logic [39:0] araddr, logic [33:0] arid,
                              logic [7:0] arlen, logic [2:0] arsize, logic [1:0] arburst,
                              bit rready);
      cycle++;
      if (!enabled) begin
        arready = 0;
        rvalid = 0;
        return;
      end
      if (core_reset_seen) since_core_reset++;

      if (!rst_n) begin
        if (arvalid) fail("axi_arvalid is high in a cycle of fabric reset");
        if (rready) fail("axi_rready is high in a cycle of fabric reset");
        if (!in_fabric_reset) fabric_resets++;
        in_fabric_reset = 1;
        forget();
        return;
      end
      in_fabric_reset = 0;

      // axi_rready after a core reset
      if (core_reset_seen && !rready_fell && !rready) begin
        rready_fell = 1;
        if (since_core_reset > latest_rready) latest_rready = since_core_reset;
      end
      if (core_reset_seen && rready && since_core_reset > rready_lag_edges && (core_low || since_core_reset == rready_lag_edges + 1))
        fail($sformatf("axi_rready is high %0d fabric cycles after edge a of a core reset", since_core_reset));

      sample_ar(arvalid, araddr, arid, arlen, arsize, arburst);
      sample_r(rready);
      arready = rng.percent(arready_percent);
      next_beat();
    endfunction

    function void sample_ar(bit arvalid, logic [39:0] araddr, logic [33:0] arid,
                            logic [7:0] arlen, logic [2:0] arsize, logic [1:0] arburst);
      if (!arvalid) begin
        if (ar_waiting) fail($sformatf("axi_arvalid fell without a handshake (line %h)", ar_id));
        ar_waiting = 0;
        return;
      end

      if (ar_waiting) begin
        if (araddr !== ar_addr || arid !== ar_id)
          fail($sformatf("AR changed while waiting for axi_arready: %h to %h", ar_addr, araddr));
      end else begin
        ar_addr = araddr;
        ar_id = arid;
        ar_old = 0;
        ar_epoch = ref_model.epoch;
        if (arlen !== 8'd1 || arsize !== 3'd5 || arburst !== 2'd1)
          fail($sformatf("AR fields arlen %0d arsize %0d arburst %0d", arlen, arsize, arburst));
        if (araddr[5:0] !== 6'd0) fail($sformatf("axi_araddr %h is not line aligned", araddr));
        if (arid !== araddr[39:6]) fail($sformatf("axi_arid %h differs from axi_araddr[39:6] %h", arid, araddr[39:6]));
        if (core_reset_seen && since_core_reset <= old_window_edges) begin
          if (since_core_reset > latest_old_ar) latest_old_ar = since_core_reset;
          ar_old = 1;
          ar_epoch = prev_epoch;
          old_count++;
        end else begin
          if (old_count > 0)
            fail($sformatf("AR for line %h presented while %0d reads from before the core reset are outstanding",
                           araddr[39:6], old_count));
          if (!ref_model.line_waited(araddr[39:6]))
            fail($sformatf("AR for line %h, on which no request waits", araddr[39:6]));
          if (read_pending(araddr[39:6]))
            fail($sformatf("AR for line %h presented while a read of it is outstanding", araddr[39:6]));
        end
      end

      if (arready) begin
        if (read_pending(ar_addr[39:6]))
          fail($sformatf("second outstanding AR for line %h", ar_addr[39:6]));
        reads.push_back('{line: ar_addr[39:6], epoch: ar_epoch,
                          due: cycle + longint'(latency_min + rng.below(latency_max - latency_min + 1)), old: ar_old});
        if (outstanding.exists(ar_addr[39:6])) outstanding[ar_addr[39:6]] += 1;
        else outstanding[ar_addr[39:6]] = 1;
        if (ar_count.exists(ar_addr[39:6])) ar_count[ar_addr[39:6]] += 1;
        else ar_count[ar_addr[39:6]] = 1;
        if (ar_since_reset.exists(ar_addr[39:6])) ar_since_reset[ar_addr[39:6]] += 1;
        else ar_since_reset[ar_addr[39:6]] = 1;
        if (hold_new && !ar_old) hold_line[ar_addr[39:6]] = 1;
        ar_total++;
        ar_waiting = 0;
      end else begin
        ar_waiting = 1;
      end
    endfunction

    function void sample_r(bit rready);
      if (!(rvalid && rready)) return;
      rvalid = 0;
      if (!beat.last) begin
        if (active && beat.id == active_read.line)
          events.push_back('{kind: FILL_FIRST_BEAT, line: beat.id, pattern: 64'd0, old: active_read.old});
        return;
      end
      if (!active || beat.id != active_read.line) return;
      events.push_back('{kind: FILL_LAST_BEAT, line: beat.id, pattern: 64'd0, old: active_read.old});
      if (active_read.old) old_count--;
      else if (active_error) ref_model.fill_error += 1;
      if (outstanding.exists(beat.id)) begin
        outstanding[beat.id] -= 1;
        if (outstanding[beat.id] <= 0) outstanding.delete(beat.id);
      end
      lines_total++;
      active = 0;
    endfunction

    function void next_beat();
      int candidates [$];
      int pick;

      if (rvalid) return;

      if (burst.size() != 0) begin
        if (park_last.exists(burst[0].id)) begin
          idle_beat();
          return;
        end
        if (burst_gap > 0) begin
          burst_gap--;
          idle_beat();
          return;
        end
        beat = burst.pop_front();
        rvalid = 1;
        return;
      end

      if (active) return;

      if (inject.size() != 0) begin
        beat = inject.pop_front();
        rvalid = 1;
        return;
      end

      foreach (reads[i]) begin
        if (reads[i].old) candidates.push_back(i);
        else if (!hold_all && reads[i].due <= cycle && !hold_line.exists(reads[i].line)) candidates.push_back(i);
      end
      if (candidates.size() == 0) begin
        idle_beat();
        return;
      end

      pick = candidates[rng.below(candidates.size())];
      active_read = reads[pick];
      reads.delete(pick);
      active = 1;
      start_line();
    endfunction

    function void start_line();
      logic [1:0] resp [2];
      logic [33:0] line;
      line = active_read.line;
      active_error = 0;
      active_pattern = 64'd0;
      resp[0] = 2'd0;
      resp[1] = 2'd0;

      if (!active_read.old && error_pattern.exists(line)) begin
        active_error = 1;
        active_pattern = error_pattern[line];
        resp[0] = (error_beat[line] != 1) ? 2'd2 : 2'(rng.below(2));
        resp[1] = (error_beat[line] != 0) ? 2'd3 : 2'(rng.below(2));
        error_pattern.delete(line);
        error_beat.delete(line);
        events.push_back('{kind: FILL_ERROR_START, line: line, pattern: active_pattern, old: 1'b0});
      end

      for (int b = 0; b < 2; b++)
        burst.push_back('{data: mem_beat(line, b, active_read.epoch) ^ {4{active_pattern}},
                          id: line, resp: active_error ? resp[b] : 2'(rng.below(2)), last: b == 1});
      beat = burst.pop_front();
      rvalid = 1;
      burst_gap = gap_line.exists(line) ? gap_line[line] : 0;
      if (gap_line.exists(line)) gap_line.delete(line);
    endfunction

    // Idle R lanes carry noise, so that a fill taken without axi_rvalid shows.
    function void idle_beat();
      beat.data = {rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next(), rng.next()};
      beat.id = 34'({rng.next(), rng.next()});
      beat.resp = 2'(rng.below(4));
      beat.last = rng.percent(50);
    endfunction

  endclass

endpackage
