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
    logic [63:0] error_pattern [logic [33:0]];
    int unsigned error_beat [logic [33:0]];   // 0, 1, or 2 for both
    realtime     old_window_ns;

    // STATE
    bit          enabled;
    longint      cycle;
    read_t       reads [$];
    int          outstanding [logic [33:0]];
    int          ar_count [logic [33:0]];
    bit          active;
    read_t       active_read;
    bit          active_error;
    logic [63:0] active_pattern;
    beat_t       burst [$];
    int unsigned burst_gap;
    beat_t       inject [$];
    int          old_count;
    realtime     old_window_end;
    realtime     reset_fell_at;
    realtime     latest_old_ar_ns;
    int unsigned prev_epoch;
    bit          ar_waiting;
    bit          ar_old;
    int unsigned ar_epoch;
    logic [39:0] ar_addr;
    logic [33:0] ar_id;
    fill_event_t events [$];
    int          errors;
    int          ar_total;
    int          lines_total;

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
      old_window_ns = 8.0;
      hold_all = 0;
      hold_new = 0;
      enabled = 0;
      cycle = 0;
      errors = 0;
      ar_total = 0;
      lines_total = 0;
      latest_old_ar_ns = 0;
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
      old_window_end = 0;
      ar_waiting = 0;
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

    function void release_all();
      hold_line.delete();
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

    // A core reset makes every read issued so far stale. ARs that the core
    // side had already queued reach the pins a few cycles later, through its
    // synchronizer, and are counted with them.
    function void core_reset_fell(realtime now);
      prev_epoch = ref_model.epoch;
      old_window_end = now + old_window_ns;
      reset_fell_at = now;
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
                              bit rready, realtime now);
      cycle++;
      if (!enabled) begin
        arready = 0;
        rvalid = 0;
        return;
      end

      if (!rst_n) begin
        if (arvalid) fail("axi_arvalid is high in a cycle of fabric reset");
        if (rready) fail("axi_rready is high in a cycle of fabric reset");
        forget();
        return;
      end

      sample_ar(arvalid, araddr, arid, arlen, arsize, arburst, now);
      sample_r(rready);
      arready = rng.percent(arready_percent);
      next_beat();
    endfunction

    function void sample_ar(bit arvalid, logic [39:0] araddr, logic [33:0] arid,
                            logic [7:0] arlen, logic [2:0] arsize, logic [1:0] arburst, realtime now);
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
        if (now < old_window_end) begin
          if (now - reset_fell_at > latest_old_ar_ns) latest_old_ar_ns = now - reset_fell_at;
          ar_old = 1;
          ar_epoch = prev_epoch;
          old_count++;
        end else begin
          if (old_count > 0)
            fail($sformatf("AR for line %h presented while %0d reads from before the core reset are outstanding",
                           araddr[39:6], old_count));
          if (!ref_model.line_waited(araddr[39:6]))
            fail($sformatf("AR for line %h, on which no request waits", araddr[39:6]));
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
