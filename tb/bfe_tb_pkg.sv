// Tourmaline-BFE testbench classes
package bfe_tb_pkg;
  import bfe_model_pkg::*;

  // Error count shared by the bench
  class bfe_log;
    static int errors = 0;
    static int limit = 40;

    static function void error(string message);
      errors++;
      if (errors <= limit) $display("ERROR %s", message);
      if (errors == limit) $display("ERROR limit of %0d messages reached, further errors are counted only", limit);
    endfunction
  endclass

  // One symbol on the common word index of all lanes
  class bfe_segment;
    string name;
    longint start;
    bfe_symbol symbol;
    int pause_at;
    int pause_length;
    int idle_every;
    int idle_count;
    int sent_words;

    function new(string name, longint start, bfe_symbol symbol, int pause_at, int pause_length, int idle_every,
                 int idle_count = 1);
      this.name = name;
      this.start = start;
      this.symbol = symbol;
      this.pause_at = pause_at;
      this.pause_length = pause_length;
      this.idle_every = idle_every;
      this.idle_count = idle_count;
      sent_words = DATA_WORDS;
    endfunction

    // The lanes send only the first words of a symbol that is abandoned before them, and the next marker follows.
    function void shorten(int words);
      sent_words = words;
    endfunction

    // Before data word w come idle_count idles if w is a multiple of idle_every, and the pause if w is pause_at.
    function longint data_index(int w);
      longint index;
      index = start + 1 + w;
      if (idle_every > 0) index += longint'(w / idle_every) * idle_count;
      if (pause_at > 0 && w >= pause_at) index += pause_length;
      return index;
    endfunction

    function longint end_index();
      return data_index(sent_words - 1);
    endfunction
  endclass

  // Word timing at the pins: common index i is lane word i + skew, which the lane captures one rx period after
  // driving it
  class bfe_lane_timing;
    static function real arrival(real phase, int skew, real rx_period, longint index);
      return phase + real'(index + skew + 1) * rx_period;
    endfunction

    static function real latest(real phase[LANES], int skew[LANES], real rx_period, longint index);
      real t;
      t = arrival(phase[0], skew[0], rx_period, index);
      for (int l = 1; l < LANES; l++)
        if (arrival(phase[l], skew[l], rx_period, index) > t) t = arrival(phase[l], skew[l], rx_period, index);
      return t;
    endfunction

    static function real earliest(real phase[LANES], int skew[LANES], real rx_period, longint index);
      real t;
      t = arrival(phase[0], skew[0], rx_period, index);
      for (int l = 1; l < LANES; l++)
        if (arrival(phase[l], skew[l], rx_period, index) < t) t = arrival(phase[l], skew[l], rx_period, index);
      return t;
    endfunction
  endclass

  class bfe_plan;
    bfe_segment segments[$];

    function bfe_segment last();
      if (segments.size() == 0) return null;
      return segments[segments.size() - 1];
    endfunction
  endclass

  // Word stream of one lane: the plan delayed by the lane's skew, then framed at its bit offset
  class bfe_lane_source;
    int lane;
    int skew;
    longint words_sent;
    bfe_lane_encoder encoder;
    bfe_plan plan;
    int segment;
    bit in_segment;
    int next_word;
    int idles_before;
    int invalid_headers;
    bit silent;
    int burst_at;
    int burst_length;
    bit late_start;
    int late_words;

    function new(int lane, int skew, int offset, longint unsigned seed, bfe_plan plan);
      this.lane = lane;
      this.skew = skew;
      this.plan = plan;
      encoder = new(seed, offset);
      words_sent = 0;
      segment = 0;
      in_segment = 0;
      next_word = 0;
      idles_before = 0;
      invalid_headers = 0;
      silent = 0;
      burst_at = -1;
      burst_length = 0;
      late_start = 0;
      late_words = 0;
    endfunction

    function logic [65:0] next_block(longint index);
      bfe_segment s;
      logic [65:0] block;
      if (!in_segment) begin
        if (segment < plan.segments.size()) begin
          s = plan.segments[segment];
          // A lane that is late after a burst may send the marker at once, which uses up its idles between
          // symbols.
          if (index > s.start && late_start) begin
            late_words = int'(index - s.start);
            late_start = 0;
            in_segment = 1;
            next_word = 0;
            idles_before = 0;
            return encoder.marker_block();
          end else if (index > s.start) begin
            bfe_log::error($sformatf("lane %0d reached %s at index %0d, after its start %0d", lane, s.name, index,
                                     s.start));
            segment++;
          end else if (index == s.start) begin
            in_segment = 1;
            next_word = 0;
            idles_before = 0;
            return encoder.marker_block();
          end
        end
        return encoder.idle_block();
      end
      s = plan.segments[segment];
      if (idles_before > 0) begin
        idles_before--;
        return encoder.idle_block();
      end
      block = encoder.data_block(s.symbol.payload(lane, next_word));
      next_word++;
      if (next_word == s.sent_words) begin
        in_segment = 0;
        segment++;
      end else begin
        if (s.idle_every > 0 && next_word % s.idle_every == 0) idles_before += s.idle_count;
        if (s.pause_at > 0 && next_word == s.pause_at) idles_before += s.pause_length;

        // Idles on this lane alone leave it late by the burst, so a later segment needs a gap that long.
        if (next_word == burst_at) begin
          idles_before += burst_length;
          burst_at = -1;
        end
      end
      return block;
    endfunction

    function logic [65:0] next_line_word();
      logic [65:0] block;
      block = next_block(words_sent - skew);
      words_sent++;
      if (invalid_headers > 0) begin
        block[1:0] = 2'b11;
        invalid_headers--;
      end
      if (silent) return '0;
      return encoder.frame(block);
    endfunction
  endclass

  // In-order comparison of the beam stream with the model
  class bfe_scoreboard;
    bfe_expected_symbol symbols[$];
    bfe_expected_symbol finished[$];
    int words_seen;
    longint last_edge;
    beam_word_t last_word;
    longint last_beam0_edge;
    int last_beam0_tone;
    bfe_expected_symbol last_beam0_symbol;
    int min_tone_spacing;
    bit capturing;
    beam_word_t captured[$];
    longint captured_edges[$];

    function new();
      words_seen = 0;
      last_edge = -10;
      last_word = '0;
      last_beam0_edge = -100;
      last_beam0_tone = -10;
      last_beam0_symbol = null;
      min_tone_spacing = 1000000;
      capturing = 0;
    endfunction

    function void push(bfe_expected_symbol s);
      symbols.push_back(s);
    endfunction

    function void retire_head(bit as_cut);
      bfe_expected_symbol s;
      s = symbols.pop_front();
      if (as_cut && s.remaining() > 0) begin
        s.cut = 1;
        $display("  scoreboard: %s cut after %0d of %0d words", s.name, s.next, s.words.size());
      end
      finished.push_back(s);
    endfunction

    // Words of a symbol that may be cut end at its first mismatch.
    function void observe(beam_word_t word, longint at_edge);
      bfe_expected_symbol s;
      beam_word_t want;
      int tone;
      int beam;
      words_seen++;

      // Words whose expected values are decided later are only kept
      if (capturing) begin
        captured.push_back(word);
        captured_edges.push_back(at_edge);
        return;
      end
      tone = int'(word.user[11:0]);
      beam = int'(word.user[14:12]);
      forever begin
        while (symbols.size() > 0 && symbols[0].remaining() == 0) retire_head(0);
        if (symbols.size() == 0) begin
          bfe_log::error($sformatf("extra beam word at edge %0d: tdata %h tuser %h tlast %b", at_edge, word.data,
                                   word.user, word.last));
          return;
        end
        s = symbols[0];
        want = s.words[s.next];
        if (want == word || !s.cut_ok) break;

        // A symbol may end early, but never on a tone that carries no lane's share
        if (word.user == want.user && word.data == '0 && want.data != '0)
          bfe_log::error($sformatf("%s tone %0d beam %0d at edge %0d left with I = Q = 0, a tone that no lane read",
                                   s.name, tone, beam, at_edge));
        retire_head(1);
      end
      if (want != word) begin
        bfe_log::error($sformatf("%s word %0d at edge %0d: tdata %h tuser %h tlast %b, expected %h %h %b", s.name,
                                 s.next, at_edge, word.data, word.user, word.last, want.data, want.user, want.last));
      end
      if (s.next == 0) s.first_edge = at_edge;
      s.last_edge = at_edge;
      s.next++;

      // Eight beams in consecutive cycles
      if (beam != 0) begin
        if (last_edge != at_edge - 1 || int'(last_word.user[11:0]) != tone || int'(last_word.user[14:12]) != beam - 1)
          bfe_log::error($sformatf("%s tone %0d beam %0d at edge %0d does not follow beam %0d", s.name, tone, beam,
                                   at_edge, beam - 1));
      end else begin
        if (last_beam0_symbol == s && last_beam0_tone == tone - 1) begin
          if (at_edge - last_beam0_edge < 8)
            bfe_log::error($sformatf("%s tones %0d and %0d only %0d cycles apart", s.name, tone - 1, tone,
                                     at_edge - last_beam0_edge));
          if (int'(at_edge - last_beam0_edge) < min_tone_spacing) min_tone_spacing = int'(at_edge - last_beam0_edge);
        end
        last_beam0_edge = at_edge;
        last_beam0_tone = tone;
        last_beam0_symbol = s;
      end

      // Latency of the probe tone
      if (s.probe && tone == 0 && beam == BEAMS - 1 && s.latency < 0) s.latency = int'(at_edge - (s.strobe_edge + 6));
      last_edge = at_edge;
      last_word = word;
    endfunction

    // Every symbol that may not be cut must be complete.
    function int missing(bfe_expected_symbol s);
      if (s.cut_ok) return 0;
      return s.remaining();
    endfunction

    function void start_capture();
      captured.delete();
      captured_edges.delete();
      capturing = 1;
    endfunction

    function void cut_all();
      foreach (symbols[i]) symbols[i].cut_ok = 1;
    endfunction
  endclass

endpackage
