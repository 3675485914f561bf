// Tourmaline-BFE reference model
package bfe_model_pkg;

  // Sizes
  localparam int LANES = 8;
  localparam int ANTENNAS = 4;
  localparam int BEAMS = 8;
  localparam int TONES = 3276;
  localparam int DATA_WORDS = 2 * TONES;
  localparam int MAP_ENTRIES = 8;
  localparam int SET_WORDS = 8;
  localparam int WEIGHT_SETS = 16;
  localparam int WEIGHT_WORDS = WEIGHT_SETS * SET_WORDS;
  localparam int PRACH_WORDS = 256;
  localparam int LATENCY_CYCLES = 23;

  // Lane framing
  localparam logic [1:0]  HEADER_DATA = 2'b10;
  localparam logic [1:0]  HEADER_CONTROL = 2'b01;
  localparam logic [63:0] MARKER_PAYLOAD = 64'hFFDE973E_002168C1;
  localparam logic [63:0] IDLE_PAYLOAD = 64'h0000_0000_0000_001E;

  // Register map
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL = 14'h0004;
  localparam logic [13:0] ADDR_LANE_ENABLE = 14'h0008;
  localparam logic [13:0] ADDR_STATUS = 14'h000C;
  localparam logic [13:0] ADDR_LANE_ERRORS = 14'h0010;
  localparam logic [13:0] ADDR_BLOCK_ERRORS = 14'h0014;
  localparam logic [13:0] ADDR_PRACH_STATUS = 14'h0018;
  localparam logic [13:0] ADDR_PRACH_LAST = 14'h001C;
  localparam logic [13:0] ADDR_MAP = 14'h0100;
  localparam logic [13:0] ADDR_MAP_END = 14'h0140;
  localparam logic [13:0] ADDR_WEIGHTS = 14'h2000;
  localparam logic [31:0] ID_VALUE = 32'h4246_4531;
  localparam logic [31:0] ENTRY0_FIELDS = 32'h81FF_FFFF;
  localparam logic [31:0] ENTRY1_FIELDS = 32'h0000_FFFF;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // BLOCK_ERRORS bits
  localparam int STROBE_ERROR = 0;
  localparam int COMMIT_ERROR = 1;
  localparam int FLUSH_SEEN = 2;
  localparam int SHADOW_WRITE_ERROR = 3;
  localparam int PRACH_LOST = 4;

  localparam longint MAX32 = 64'sd2147483647;
  localparam longint MIN32 = -64'sd2147483648;

  typedef struct packed {
    logic        last;
    logic [23:0] user;
    logic [63:0] data;
  } beam_word_t;

  typedef struct {
    bit valid;
    bit prach;
    int first;
    int count;
    int set;
    int occasion;
    int repetitions;
  } map_entry_t;

  typedef enum int {
    PATTERN_RANDOM,
    PATTERN_EXTREME,
    PATTERN_CONSTANT,
    PATTERN_SMALL,
    PATTERN_ZERO
  } pattern_t;

  // Address helpers
  function automatic logic [13:0] weight_address(int lane, int word, int half);
    return 14'(32'h2000 + 32'h400 * lane + 8 * word + 4 * half);
  endfunction

  function automatic logic [13:0] map_address(int entry, int half);
    return 14'(32'h100 + 8 * entry + 4 * half);
  endfunction

  function automatic logic [31:0] entry_word0(bit valid, bit prach, int first, int count);
    return {valid, 6'b0, prach, 12'(count), 12'(first)};
  endfunction

  function automatic logic [31:0] entry_word1(int set, int occasion, int repetitions);
    return {16'b0, 4'(repetitions), 8'(occasion), 4'(set)};
  endfunction

  // Core reset at the AXI port
  // Edges are counted in core_clk edges. The core reset synchronizer takes two edges, the AXI slave and the
  // core reset register then take the synchronized reset at the next axi_clk edge, and the core logic is in
  // reset from two core edges after the edge that takes it to one core edge after the edge that releases it.
  localparam int CORE_RESET_SYNC_EDGES = 2;

  // First axi_clk edge at or after a core edge, given any axi_clk edge of the same run
  function automatic longint axi_edge_from(longint core_edge, longint axi_edge);
    return core_edge + ((core_edge - axi_edge) & 1);
  endfunction

  // The slave accepts no transfer at the axi_clk edges after the one that takes the reset, up to and including
  // the one that releases it.
  function automatic longint core_reset_taken_edge(longint first_low_edge, longint axi_edge);
    return axi_edge_from(first_low_edge + CORE_RESET_SYNC_EDGES, axi_edge);
  endfunction

  function automatic longint core_reset_released_edge(longint last_low_edge, longint axi_edge);
    return axi_edge_from(last_low_edge + CORE_RESET_SYNC_EDGES + 1, axi_edge);
  endfunction

  // Arithmetic helpers
  function automatic longint unsigned mix64(longint unsigned x);
    longint unsigned z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic longint wrap(longint x, int bits);
    longint modulus;
    longint r;
    modulus = longint'(1) << bits;
    r = x & (modulus - 1);
    if (r >= (modulus >> 1)) r = r - modulus;
    return r;
  endfunction

  function automatic longint saturate32(longint x);
    if (x > MAX32) return MAX32;
    if (x < MIN32) return MIN32;
    return x;
  endfunction

  function automatic int weight_value(logic [7:0] code);
    return int'($signed(code));
  endfunction

  // Pseudo-random source, independent of the simulator's generator
  class bfe_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed ^ 64'h5DEE_CE66_D1CE_4E5B);
    endfunction

    function longint unsigned next64();
      state = state + 64'h9E37_79B9_7F4A_7C15;
      return mix64(state);
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next64() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Self-synchronous x^58 + x^39 + 1 scrambler in line order
  class bfe_scrambler;
    logic [63:0] history;

    function new(logic [63:0] seed = 64'h0);
      history = seed;
    endfunction

    // Bits 38:0 depend on the history alone, so they are formed first and fed back.
    function logic [63:0] scramble(logic [63:0] plain);
      logic [63:0] partial;
      logic [63:0] early;
      logic [63:0] line;
      partial = plain ^ (history >> 25) ^ (history >> 6);
      early = partial & 64'h0000_007F_FFFF_FFFF;
      line = partial ^ (early << 39) ^ (early << 58);
      history = line;
      return line;
    endfunction

    function logic [63:0] descramble(logic [63:0] line);
      logic [127:0] joined;
      logic [63:0] plain;
      joined = {line, history};
      plain = line ^ joined[88:25] ^ joined[69:6];
      history = line;
      return plain;
    endfunction
  endclass

  // Block source of one lane: scrambling and bit offset
  class bfe_lane_encoder;
    bfe_scrambler scrambler;
    logic [65:0] previous_block;
    int offset;

    function new(logic [63:0] seed, int offset);
      scrambler = new(seed);
      previous_block = {seed, 2'b01};
      this.offset = offset;
    endfunction

    function logic [65:0] data_block(logic [63:0] payload);
      return {scrambler.scramble(payload), HEADER_DATA};
    endfunction

    function logic [65:0] idle_block();
      return {scrambler.scramble(IDLE_PAYLOAD), HEADER_CONTROL};
    endfunction

    function logic [65:0] marker_block();
      return {MARKER_PAYLOAD, HEADER_CONTROL};
    endfunction

    // Block n starts at bit offset k of word n, so word n holds the tail of block n-1 below bit k.
    function logic [65:0] frame(logic [65:0] block);
      logic [131:0] joined;
      logic [65:0] word;
      joined = {block, previous_block};
      word = 66'(joined >> (66 - offset));
      previous_block = block;
      return word;
    endfunction
  endclass

  // Lane receiver with the specification's block lock, used to check the encoder
  class bfe_lane_decoder;
    localparam int KIND_NONE = 0;
    localparam int KIND_DATA = 1;
    localparam int KIND_IDLE = 2;
    localparam int KIND_MARKER = 3;
    localparam int KIND_BAD_IDLE = 4;

    bfe_scrambler descrambler;
    logic [65:0] previous_word;
    int offset;
    bit locked;
    int valid_count;
    int window_count;
    int invalid_count;
    int lock_losses;

    function new();
      descrambler = new();
      previous_word = '0;
      offset = 0;
      locked = 0;
      valid_count = 0;
      window_count = 0;
      invalid_count = 0;
      lock_losses = 0;
    endfunction

    function int push(logic [65:0] word, output logic [63:0] payload);
      logic [131:0] joined;
      logic [65:0] block;
      bit header_valid;
      joined = {word, previous_word};
      previous_word = word;
      block = 66'(joined >> offset);
      header_valid = (block[1:0] == HEADER_DATA) || (block[1:0] == HEADER_CONTROL);
      payload = block[65:2];

      // Search and lock, with the descrambler history kept up to date meanwhile
      if (!locked) begin
        if (header_valid && payload != MARKER_PAYLOAD) payload = descrambler.descramble(payload);
        if (!header_valid) begin
          offset = (offset + 1) % 66;
          valid_count = 0;
        end else begin
          valid_count++;
          if (valid_count == 64) begin
            locked = 1;
            window_count = 0;
            invalid_count = 0;
          end
        end
        return KIND_NONE;
      end
      window_count++;
      if (!header_valid) invalid_count++;
      if (invalid_count >= 16) begin
        locked = 0;
        lock_losses++;
        valid_count = 0;
        offset = (offset + 1) % 66;
        return KIND_NONE;
      end
      if (window_count == 64) begin
        window_count = 0;
        invalid_count = 0;
      end
      if (!header_valid) return KIND_NONE;

      // Classify and descramble
      if (block[1:0] == HEADER_CONTROL && payload == MARKER_PAYLOAD) return KIND_MARKER;
      payload = descrambler.descramble(payload);
      if (block[1:0] == HEADER_DATA) return KIND_DATA;
      if (payload != IDLE_PAYLOAD) return KIND_BAD_IDLE;
      return KIND_IDLE;
    endfunction
  endclass

  // Antenna samples of one symbol on every lane
  class bfe_symbol;
    int id;
    longint unsigned seed;
    pattern_t base;
    int region_first[$];
    int region_last[$];
    pattern_t region_pattern[$];
    logic [15:0] region_i[$];
    logic [15:0] region_q[$];

    function new(int id, longint unsigned seed, pattern_t base = PATTERN_RANDOM);
      this.id = id;
      this.seed = seed;
      this.base = base;
    endfunction

    // Regions are searched in the order they were added.
    function void add_region(int first, int last, pattern_t pattern, logic [15:0] i_value = 16'h0,
                             logic [15:0] q_value = 16'h0);
      region_first.push_back(first);
      region_last.push_back(last);
      region_pattern.push_back(pattern);
      region_i.push_back(i_value);
      region_q.push_back(q_value);
    endfunction

    function logic [31:0] sample(int lane, int tone, int antenna);
      pattern_t pattern;
      logic [15:0] i_value;
      logic [15:0] q_value;
      longint unsigned h;
      pattern = base;
      i_value = 16'h0;
      q_value = 16'h0;
      foreach (region_first[r]) begin
        if (tone >= region_first[r] && tone <= region_last[r]) begin
          pattern = region_pattern[r];
          i_value = region_i[r];
          q_value = region_q[r];
          break;
        end
      end
      h = mix64(seed ^ (longint'(id) << 40) ^ (longint'(lane) << 32) ^ (longint'(tone) << 8)
                ^ longint'(antenna));
      case (pattern)
        PATTERN_RANDOM: begin
          i_value = h[15:0];
          q_value = h[31:16];
        end
        PATTERN_EXTREME: begin
          i_value = h[40] ? 16'h8000 : 16'h7FFF;
          q_value = h[41] ? 16'h8000 : 16'h7FFF;
        end
        PATTERN_SMALL: begin
          i_value = {{6{h[9]}}, h[9:0]};
          q_value = {{6{h[25]}}, h[25:16]};
        end
        PATTERN_ZERO: begin
          i_value = 16'h0;
          q_value = 16'h0;
        end
        default: begin
        end
      endcase
      return {q_value, i_value};
    endfunction

    // Data word w holds antennas 0 and 1 (even w) or 2 and 3 (odd w) of tone w / 2.
    function logic [63:0] payload(int lane, int word);
      int tone;
      int antenna;
      tone = word / 2;
      antenna = 2 * (word % 2);
      return {sample(lane, tone, antenna + 1), sample(lane, tone, antenna)};
    endfunction
  endclass

  // Expected beam stream of one started symbol
  class bfe_expected_symbol;
    string name;
    int id;
    beam_word_t words[$];
    int next;
    bit cut_ok;
    bit cut;
    bit probe;
    longint strobe_edge;
    longint first_edge;
    longint last_edge;
    int latency;

    function new(string name, int id);
      this.name = name;
      this.id = id;
      next = 0;
      cut_ok = 0;
      cut = 0;
      probe = 0;
      strobe_edge = -1;
      first_edge = -1;
      last_edge = -1;
      latency = -1;
    endfunction

    function int remaining();
      return words.size() - next;
    endfunction
  endclass

  // Weights, occasion map, PRACH combiner and beam stream
  class bfe_model;
    logic [63:0] weights[LANES][WEIGHT_WORDS];
    logic [7:0]  weight_known[LANES][WEIGHT_WORDS];
    logic [31:0] shadow[MAP_ENTRIES][2];
    logic [31:0] shadow_known[MAP_ENTRIES][2];
    map_entry_t  active[MAP_ENTRIES];
    bit          pending;
    bit          commit_error;
    bit          shadow_write_error;
    logic [7:0]  lane_enable;
    bit          prach_running;
    map_entry_t  prach_entry;
    int          prach_repetitions_done;
    int          prach_written;
    int          prach_reached;
    int          last_occasion;
    int          last_reached;
    bit          last_lost;
    bit          prach_lost;
    longint      accumulator_i[BEAMS][PRACH_WORDS];
    longint      accumulator_q[BEAMS][PRACH_WORDS];
    int          symbols_started;
    int          commits_applied;
    int          commits_rejected;
    int          fatal_count;

    function new();
      for (int l = 0; l < LANES; l++) begin
        for (int a = 0; a < WEIGHT_WORDS; a++) begin
          weights[l][a] = '0;
          weight_known[l][a] = '0;
        end
      end
      for (int b = 0; b < BEAMS; b++) begin
        for (int t = 0; t < PRACH_WORDS; t++) begin
          accumulator_i[b][t] = 0;
          accumulator_q[b][t] = 0;
        end
      end
      symbols_started = 0;
      commits_applied = 0;
      commits_rejected = 0;
      fatal_count = 0;
      axi_reset();
      core_reset();
    endfunction

    // Deep copy, for trying the cuts that a lost symbol may have made
    function bfe_model copy();
      bfe_model other;
      other = new();
      other.weights = weights;
      other.weight_known = weight_known;
      other.shadow = shadow;
      other.shadow_known = shadow_known;
      other.active = active;
      other.pending = pending;
      other.commit_error = commit_error;
      other.shadow_write_error = shadow_write_error;
      other.lane_enable = lane_enable;
      other.prach_running = prach_running;
      other.prach_entry = prach_entry;
      other.prach_repetitions_done = prach_repetitions_done;
      other.prach_written = prach_written;
      other.prach_reached = prach_reached;
      other.last_occasion = last_occasion;
      other.last_reached = last_reached;
      other.last_lost = last_lost;
      other.prach_lost = prach_lost;
      other.accumulator_i = accumulator_i;
      other.accumulator_q = accumulator_q;
      other.symbols_started = symbols_started;
      other.commits_applied = commits_applied;
      other.commits_rejected = commits_rejected;
      other.fatal_count = fatal_count;
      return other;
    endfunction

    function void fatal(string message);
      $display("ERROR model: %s", message);
      fatal_count++;
    endfunction

    // Core reset: core registers, active map and PRACH state
    function void core_reset();
      pending = 0;
      commit_error = 0;
      shadow_write_error = 0;
      lane_enable = 8'hFF;
      prach_running = 0;
      prach_repetitions_done = 0;
      prach_written = 0;
      prach_reached = 0;
      last_occasion = -1;
      last_reached = 0;
      last_lost = 0;
      prach_lost = 0;
      for (int e = 0; e < MAP_ENTRIES; e++) begin
        active[e] = '{default: 0};
      end
      prach_entry = '{default: 0};
    endfunction

    // AXI reset clears every VALID bit and leaves the other fields unknown.
    function void axi_reset();
      for (int e = 0; e < MAP_ENTRIES; e++) begin
        shadow[e][0] = '0;
        shadow[e][1] = '0;
        shadow_known[e][0] = ~ENTRY0_FIELDS | 32'h8000_0000;
        shadow_known[e][1] = ~ENTRY1_FIELDS;
      end
    endfunction

    function map_entry_t decode_entry(logic [31:0] word0, logic [31:0] word1);
      map_entry_t entry;
      entry.valid = word0[31];
      entry.prach = word0[24];
      entry.first = int'(word0[11:0]);
      entry.count = int'(word0[23:12]);
      entry.set = int'(word1[3:0]);
      entry.occasion = int'(word1[11:4]);
      entry.repetitions = int'(word1[15:12]);
      return entry;
    endfunction

    function bit shadow_acceptable();
      int prach_entries;
      map_entry_t entry;
      prach_entries = 0;
      for (int e = 0; e < MAP_ENTRIES; e++) begin
        entry = decode_entry(shadow[e][0], shadow[e][1]);
        if (!entry.valid) continue;
        if (shadow_known[e][0] != '1 || shadow_known[e][1] != '1) begin
          fatal($sformatf("commit of map entry %0d with fields never written", e));
        end
        if (entry.prach) prach_entries++;
        if (entry.count == 0) return 0;
        if (entry.first + entry.count - 1 > TONES - 1) return 0;
        if (entry.prach && entry.count > PRACH_WORDS) return 0;
        if (entry.repetitions < 1 || entry.repetitions > 12) return 0;
      end
      return prach_entries <= 1;
    endfunction

    // AXI write: returns the expected response
    function logic [1:0] write(logic [13:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] mask;
      logic [31:0] fields;
      logic [7:0] code;
      int lane;
      int word;
      int half;
      int entry;
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      if (address[1:0] != 2'b00) fatal($sformatf("unaligned write to %h", address));

      // Weight window
      if (address >= ADDR_WEIGHTS) begin
        lane = int'((address - ADDR_WEIGHTS) >> 10);
        word = int'(address[9:3]);
        half = int'(address[2]);
        for (int b = 0; b < 4; b++) begin
          if (strobe[b]) begin
            code = data[8 * b +: 8];
            if (code == 8'h80) code = 8'h81;
            weights[lane][word][32 * half + 8 * b +: 8] = code;
            weight_known[lane][word][4 * half + b] = 1'b1;
          end
        end
        return RESP_OKAY;
      end

      // Shadow map
      if (address >= ADDR_MAP && address < ADDR_MAP_END) begin
        entry = int'((address - ADDR_MAP) >> 3);
        half = int'(address[2]);
        if (pending) begin
          shadow_write_error = 1;
          return RESP_SLVERR;
        end
        fields = (half == 0) ? ENTRY0_FIELDS : ENTRY1_FIELDS;
        shadow[entry][half] = (shadow[entry][half] & ~(mask & fields)) | (data & mask & fields);
        shadow_known[entry][half] = shadow_known[entry][half] | (mask & fields);
        return RESP_OKAY;
      end

      // Registers
      case (address)
        ADDR_CONTROL: begin
          // Check the shadow at the request, so a rejected commit never pends
          if (strobe[0] && data[0] && !pending) begin
            if (shadow_acceptable()) begin
              pending = 1;
            end else begin
              commit_error = 1;
              commits_rejected++;
            end
          end
          return RESP_OKAY;
        end
        ADDR_LANE_ENABLE: begin
          if (strobe[0]) lane_enable = data[7:0];
          return RESP_OKAY;
        end
        ADDR_BLOCK_ERRORS: begin
          if (strobe[0] && data[COMMIT_ERROR]) commit_error = 0;
          if (strobe[0] && data[SHADOW_WRITE_ERROR]) shadow_write_error = 0;
          if (strobe[0] && data[PRACH_LOST]) prach_lost = 0;
          return RESP_OKAY;
        end
        ADDR_ID, ADDR_STATUS, ADDR_LANE_ERRORS, ADDR_PRACH_STATUS, ADDR_PRACH_LAST: return RESP_OKAY;
        default: return RESP_SLVERR;
      endcase
    endfunction

    // AXI read: expected data, the bits that the model knows, and the response
    function void read_expect(logic [13:0] address, output logic [31:0] data, output logic [31:0] known,
                              output logic [1:0] response);
      int entry;
      int half;
      data = '0;
      known = '1;
      response = RESP_OKAY;
      if (address >= ADDR_WEIGHTS) begin
        response = RESP_SLVERR;
        return;
      end
      if (address >= ADDR_MAP && address < ADDR_MAP_END) begin
        entry = int'((address - ADDR_MAP) >> 3);
        half = int'(address[2]);
        data = shadow[entry][half];
        known = shadow_known[entry][half];
        return;
      end
      case (address)
        ADDR_ID: data = ID_VALUE;
        ADDR_CONTROL: data = {31'b0, pending};
        ADDR_LANE_ENABLE: data = {24'b0, lane_enable};
        ADDR_STATUS: known = 32'hFFF0_0000;
        ADDR_LANE_ERRORS: known = 32'hFF00_0000;
        ADDR_BLOCK_ERRORS: begin
          data = {27'b0, prach_lost, shadow_write_error, 1'b0, commit_error, 1'b0};
          known = 32'hFFFF_FFFA;
        end
        ADDR_PRACH_STATUS: known = 32'hFFFF_E000;
        ADDR_PRACH_LAST: data = prach_last();
        default: response = RESP_SLVERR;
      endcase
    endfunction

    // Last completed occasion: LOST, REACHED and the occasion number
    function logic [31:0] prach_last();
      if (last_occasion < 0) return '0;
      return {19'b0, last_lost, 4'(last_reached), 8'(last_occasion)};
    endfunction

    function void check_set(int set, logic [7:0] lanes, string name);
      for (int l = 0; l < LANES; l++) begin
        if (!lanes[l]) continue;
        for (int c = 0; c < SET_WORDS; c++) begin
          if (weight_known[l][set * SET_WORDS + c] != 8'hFF) begin
            fatal($sformatf("%s uses weight set %0d, lane %0d word %0d never fully written", name, set, l, c));
            return;
          end
        end
      end
    endfunction

    // One tone: lane sums wrapped to 26 bits, tree sum to 29 bits
    function void tone_sums(bfe_symbol symbol, logic [7:0] lanes, int tone, int set, output longint sum_i[BEAMS],
                            output longint sum_q[BEAMS]);
      int sample_i[LANES][ANTENNAS];
      int sample_q[LANES][ANTENNAS];
      logic [31:0] s;
      logic [63:0] w;
      longint lane_i;
      longint lane_q;
      longint weight_i;
      longint weight_q;
      int unit;
      int cycle;
      for (int l = 0; l < LANES; l++) begin
        for (int a = 0; a < ANTENNAS; a++) begin
          s = lanes[l] ? symbol.sample(l, tone, a) : 32'h0;
          sample_i[l][a] = int'($signed(s[15:0]));
          sample_q[l][a] = int'($signed(s[31:16]));
        end
      end
      for (int b = 0; b < BEAMS; b++) begin
        unit = b % 4;
        sum_i[b] = 0;
        sum_q[b] = 0;
        for (int l = 0; l < LANES; l++) begin
          if (!lanes[l]) continue;
          lane_i = 0;
          lane_q = 0;
          for (int a = 0; a < ANTENNAS; a++) begin
            cycle = (b / 4) * 4 + a;
            w = weights[l][set * SET_WORDS + cycle];
            weight_i = longint'(weight_value(w[16 * unit +: 8]));
            weight_q = longint'(weight_value(w[16 * unit + 8 +: 8]));
            lane_i += longint'(sample_i[l][a]) * weight_i - longint'(sample_q[l][a]) * weight_q;
            lane_q += longint'(sample_i[l][a]) * weight_q + longint'(sample_q[l][a]) * weight_i;
          end
          sum_i[b] += wrap(lane_i, 26);
          sum_q[b] += wrap(lane_q, 26);
        end
        sum_i[b] = wrap(sum_i[b], 29);
        sum_q[b] = wrap(sum_q[b], 29);
      end
    endfunction

    // Symbol start: commit, PRACH start, tags, then the beam stream in order. A symbol that is abandoned or
    // flushed releases only the tones below cut.
    function bfe_expected_symbol symbol_start(bfe_symbol symbol, logic [7:0] lanes, string name, int cut = TONES);
      bfe_expected_symbol expected;
      int tag[TONES];
      int last_tone[MAP_ENTRIES + 1];
      bit output_tag[MAP_ENTRIES + 1];
      bit last_repetition;
      int set;
      int occasion;
      bit kind;
      longint sum_i[BEAMS];
      longint sum_q[BEAMS];
      longint out_i;
      longint out_q;
      int slot;
      beam_word_t word;

      expected = new(name, symbol.id);
      symbols_started++;

      // Commit
      if (pending) begin
        pending = 0;
        for (int e = 0; e < MAP_ENTRIES; e++) active[e] = decode_entry(shadow[e][0], shadow[e][1]);
        commits_applied++;
      end

      // PRACH occasion start
      if (!prach_running) begin
        for (int e = 0; e < MAP_ENTRIES; e++) begin
          if (active[e].valid && active[e].prach && active[e].occasion != last_occasion) begin
            prach_entry = active[e];
            prach_running = 1;
            prach_repetitions_done = 0;
            prach_written = 0;
            prach_reached = 0;
            break;
          end
        end
      end
      last_repetition = prach_running && (prach_repetitions_done + 1 == prach_entry.repetitions);

      // Tags
      for (int e = 0; e <= MAP_ENTRIES; e++) begin
        last_tone[e] = -1;
        output_tag[e] = 0;
      end
      for (int t = 0; t < TONES; t++) begin
        tag[t] = -1;
        if (prach_running && t >= prach_entry.first && t < prach_entry.first + prach_entry.count) begin
          tag[t] = MAP_ENTRIES;
        end else begin
          for (int e = 0; e < MAP_ENTRIES; e++) begin
            if (active[e].valid && !active[e].prach && t >= active[e].first
                && t < active[e].first + active[e].count) begin
              tag[t] = e;
              break;
            end
          end
        end
        if (tag[t] >= 0) last_tone[tag[t]] = t;
      end
      for (int e = 0; e < MAP_ENTRIES; e++) begin
        if (last_tone[e] >= 0) begin
          output_tag[e] = 1;
          check_set(active[e].set, lanes, name);
        end
      end
      if (last_tone[MAP_ENTRIES] >= 0) begin
        output_tag[MAP_ENTRIES] = last_repetition;
        check_set(prach_entry.set, lanes, name);
      end

      // Beam stream of the released tones
      for (int t = 0; t < cut && t < TONES; t++) begin
        if (tag[t] < 0) continue;
        if (tag[t] == MAP_ENTRIES) begin
          set = prach_entry.set;
          occasion = prach_entry.occasion;
          kind = 1;
        end else begin
          set = active[tag[t]].set;
          occasion = active[tag[t]].occasion;
          kind = 0;
        end
        tone_sums(symbol, lanes, t, set, sum_i, sum_q);
        for (int b = 0; b < BEAMS; b++) begin
          out_i = sum_i[b];
          out_q = sum_q[b];
          // Only words that this occasion has written are read, so a tone that earlier repetitions missed starts
          // from zero.
          if (kind) begin
            slot = t - prach_entry.first;
            if (slot < prach_written) begin
              out_i = saturate32(accumulator_i[b][slot] + sum_i[b]);
              out_q = saturate32(accumulator_q[b][slot] + sum_q[b]);
            end
            if (!last_repetition) begin
              accumulator_i[b][slot] = out_i;
              accumulator_q[b][slot] = out_q;
            end
          end
          if (!output_tag[tag[t]]) continue;
          word.data = {32'(out_q), 32'(out_i)};
          word.user = {kind, 8'(occasion), 3'(b), 12'(t)};
          word.last = (b == BEAMS - 1) && (t == last_tone[tag[t]]);
          expected.words.push_back(word);
        end
        if (tag[t] == MAP_ENTRIES && t - prach_entry.first == prach_written) prach_written++;
      end

      // Repetition count, and the report of a completed occasion
      if (prach_running) begin
        if (cut > prach_entry.first + prach_entry.count - 1) prach_reached++;
        prach_repetitions_done++;
        if (prach_repetitions_done == prach_entry.repetitions) begin
          prach_running = 0;
          last_occasion = prach_entry.occasion;
          last_reached = prach_reached;
          last_lost = prach_reached < prach_entry.repetitions;
          if (last_lost) prach_lost = 1;
        end
      end
      return expected;
    endfunction
  endclass

endpackage
