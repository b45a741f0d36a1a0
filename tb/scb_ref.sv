package scb_ref_pkg;

  localparam int PORTS = 16;
  localparam int BANKS = 4;
  localparam int TABLE_SLOTS = 32;

  // CONFIGURATION SPACE
  localparam logic [6:0] REG_CTRL           = 7'h00;
  localparam logic [6:0] REG_SEED0          = 7'h01;
  localparam logic [6:0] REG_SEED1          = 7'h02;
  localparam logic [6:0] REG_LIMIT          = 7'h03;
  localparam logic [6:0] REG_INFO           = 7'h04;
  localparam logic [6:0] REG_HITS           = 7'h08;
  localparam logic [6:0] REG_MISSES         = 7'h0C;
  localparam logic [6:0] REG_FILL_UNMATCHED = 7'h10;
  localparam logic [6:0] REG_BEAT_DROPPED   = 7'h11;
  localparam logic [6:0] REG_FILL_ERROR     = 7'h12;

  localparam logic [15:0] SEED0_RESET = 16'h9E37;
  localparam logic [15:0] SEED1_RESET = 16'h79B9;
  localparam logic [2:0]  LIMIT_RESET = 3'd4;

  // ADDRESS MAP
  function automatic logic [39:0] make_addr(int bank, int set, logic [24:0] tag, int word, int byte_offset = 0);
    return {tag, 7'(set), 2'(bank), 3'(word), 3'(byte_offset)};
  endfunction

  function automatic logic [33:0] line_of(logic [39:0] addr);
    return addr[39:6];
  endfunction

  function automatic int bank_of(logic [39:0] addr);
    return int'(addr[7:6]);
  endfunction

  function automatic int set_of(logic [39:0] addr);
    return int'(addr[14:8]);
  endfunction

  function automatic logic [31:0] key_of(logic [39:0] addr);
    return addr[39:8];
  endfunction

  function automatic bit is_config(int port, logic [39:0] addr);
    return port == 0 && addr[39:36] == 4'hF;
  endfunction

  // MEMORY CONTENTS
  // The word depends on the epoch, which the bench advances while the core is
  // in reset, so a fill fetched before a reset carries data that no request
  // accepted after it may return.
  function automatic logic [63:0] mem_word(logic [39:0] addr, int unsigned epoch);
    logic [63:0] z;
    z = {27'd0, addr[39:3]} + 64'h9E3779B97F4A7C15 * 64'(epoch + 1);
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] mem_beat(logic [33:0] line, int beat, int unsigned epoch);
    logic [255:0] data;
    for (int i = 0; i < 4; i++)
      data[64*i +: 64] = mem_word({line, 3'(4 * beat + i), 3'd0}, epoch);
    return data;
  endfunction

  // MISS TABLE HASHES
  // Lines are placed on chosen slots with these, so the stall and displacement
  // checks that HASHES_KNOWN enables hold only while they match the miss unit.
  localparam bit HASHES_KNOWN = 1'b1;
  function automatic logic [4:0] hash0(logic [31:0] key, logic [15:0] seed);
    logic [31:0] m;
    m = key ^ ({key[15:0], key[31:16]} & {seed, seed});
    return m[4:0] ^ m[9:5] ^ m[14:10] ^ m[19:15] ^ m[24:20] ^ m[29:25] ^ {3'b000, m[31:30]};
  endfunction

  function automatic logic [4:0] hash1(logic [31:0] key, logic [15:0] seed);
    logic [31:0] m;
    m = key ^ ({key[7:0], key[31:8]} & {seed, seed});
    return m[4:0] ^ {m[8:5], m[9]} ^ {m[12:10], m[14:13]} ^ {m[16:15], m[19:17]}
           ^ {m[20], m[24:21]} ^ m[29:25] ^ {2'b00, m[31:30], 1'b0};
  endfunction

  // PSEUDO-RANDOM SOURCE
  class scb_rng;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h2545F4914F6CDD1D;
      if (state == 64'd0) state = 64'd1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned n);
      if (n == 0) return 0;
      return next() % n;
    endfunction

    function bit percent(int unsigned p);
      return below(100) < p;
    endfunction
  endclass

  // SLICE MODEL
  class scb_ref;
    int unsigned epoch;
    int unsigned revision;            // 0 for A0, 1 for B0, taken from INFO
    bit          enable;
    bit          stash_enable;
    logic [15:0] seed0;
    logic [15:0] seed1;
    logic [2:0]  limit;
    logic [31:0] requests [BANKS];    // accepted since the last core reset
    logic [15:0] fill_unmatched;
    logic [15:0] beat_dropped;
    logic [15:0] fill_error;
    int          waiting [logic [33:0]];

    function new();
      epoch = 0;
      revision = 0;
      reset();
    endfunction

    function void reset();
      enable = 1;
      stash_enable = (revision == 1);
      seed0 = SEED0_RESET;
      seed1 = SEED1_RESET;
      limit = LIMIT_RESET;
      foreach (requests[b]) requests[b] = 0;
      fill_unmatched = 0;
      beat_dropped = 0;
      fill_error = 0;
      waiting.delete();
    endfunction

    function logic [63:0] expected_word(logic [39:0] addr);
      return mem_word({addr[39:3], 3'b000}, epoch);
    endfunction

    function void note_accept(logic [39:0] addr);
      logic [33:0] line;
      int          bank;
      line = line_of(addr);
      bank = bank_of(addr);
      requests[bank] = requests[bank] + 32'd1;
      if (waiting.exists(line)) waiting[line] = waiting[line] + 1;
      else waiting[line] = 1;
    endfunction

    function void note_answer(logic [39:0] addr);
      logic [33:0] line;
      line = line_of(addr);
      if (waiting.exists(line)) begin
        waiting[line] = waiting[line] - 1;
        if (waiting[line] <= 0) waiting.delete(line);
      end
    endfunction

    function bit line_waited(logic [33:0] line);
      return waiting.exists(line);
    endfunction

    // Configuration access encoding
    function logic [39:0] cfg_addr(bit write, logic [6:0] number, logic [15:0] data = 16'd0,
                                   logic [2:0] reserved_high = 3'd0, logic [5:0] reserved_low = 6'd0);
      return {4'hF, write, reserved_high, data, reserved_low, number, 3'd0};
    endfunction

    function logic [31:0] ctrl_value();
      return {30'd0, stash_enable & (revision == 1), enable};
    endfunction

    function logic [31:0] info_value();
      return {24'd0, 4'(revision), 4'(BANKS)};
    endfunction

    // Value and outcome of an access whose result does not depend on traffic.
    // Counter registers return known = 0 for HITS and MISSES, which the bench
    // checks through their sum or through deltas of a directed sequence.
    function void expect_access(logic [39:0] addr, bit guard_open,
                                output logic [31:0] value, output bit done, output bit known);
      bit          write;
      logic [15:0] data;
      logic [6:0]  number;
      bit          refused;
      write  = addr[35];
      data   = addr[31:16];
      number = addr[9:3];
      known  = 1;
      done   = 0;
      value  = 32'd0;
      refused = addr[34:32] != 3'd0 || addr[15:10] != 6'd0;

      case (number)
        REG_CTRL: begin
          if (write && !refused) begin
            enable = data[0];
            if (revision == 1) stash_enable = data[1];
          end
          value = ctrl_value();
          done = !refused;
        end
        REG_SEED0, REG_SEED1, REG_LIMIT: begin
          if (write && !refused && !enable && guard_open && !(number == REG_LIMIT && data > 16'd4)) begin
            if (number == REG_SEED0) seed0 = data;
            else if (number == REG_SEED1) seed1 = data;
            else limit = data[2:0];
            done = 1;
          end else begin
            done = !write && !refused;
          end
          value = (number == REG_SEED0) ? {16'd0, seed0} :
                  (number == REG_SEED1) ? {16'd0, seed1} : {29'd0, limit};
        end
        REG_INFO: begin
          value = info_value();
          done = !write && !refused;
        end
        REG_HITS, REG_HITS + 7'd1, REG_HITS + 7'd2, REG_HITS + 7'd3,
        REG_MISSES, REG_MISSES + 7'd1, REG_MISSES + 7'd2, REG_MISSES + 7'd3: begin
          known = 0;
          done = !write && !refused;
        end
        REG_FILL_UNMATCHED: begin
          value = {16'd0, fill_unmatched};
          done = !write && !refused;
        end
        REG_BEAT_DROPPED: begin
          value = {16'd0, beat_dropped};
          done = !write && !refused;
        end
        REG_FILL_ERROR: begin
          value = {16'd0, fill_error};
          done = !write && !refused;
        end
        default: begin
          value = 32'd0;
          done = 0;
        end
      endcase
    endfunction
  endclass

endpackage
