// Reference model self-check
module bfe_model_check;
  import bfe_model_pkg::*;

  int errors = 0;

  function automatic void expect_equal(string what, longint got, longint want);
    if (got != want) begin
      $display("ERROR %s: got %0d, expected %0d", what, got, want);
      errors++;
    end
  endfunction

  // Bit-serial form of the scrambler, straight from the polynomial
  function automatic logic [63:0] scramble_serial(ref logic [127:0] line, input logic [63:0] plain);
    logic [63:0] out;
    for (int i = 0; i < 64; i++) begin
      out[i] = plain[i] ^ line[64 + i - 39] ^ line[64 + i - 58];
      line[64 + i] = out[i];
    end
    line = line >> 64;
    return out;
  endfunction

  task automatic check_scrambler();
    bfe_scrambler fast;
    bfe_scrambler back;
    bfe_random random;
    logic [127:0] line;
    logic [63:0] plain;
    logic [63:0] serial;
    logic [63:0] parallel;
    random = new(7);
    fast = new(64'h0123_4567_89AB_CDEF);
    back = new(64'h0123_4567_89AB_CDEF);
    line = {64'h0, 64'h0123_4567_89AB_CDEF};
    for (int n = 0; n < 2000; n++) begin
      plain = random.next64();
      serial = scramble_serial(line, plain);
      parallel = fast.scramble(plain);
      if (serial != parallel) begin
        $display("ERROR scrambler word %0d: serial %h, parallel %h", n, serial, parallel);
        errors++;
        break;
      end
      if (back.descramble(parallel) != plain) begin
        $display("ERROR descrambler word %0d", n);
        errors++;
        break;
      end
    end
    $display("model check: scrambler against the serial form and round trip done");
  endtask

  // Encode a stream at one bit offset and decode it with block lock
  task automatic check_offset(int offset, int seed);
    bfe_lane_encoder encoder;
    bfe_lane_decoder decoder;
    bfe_random random;
    logic [65:0] sent[$];
    int sent_kind[$];
    logic [63:0] sent_payload[$];
    logic [63:0] payload;
    logic [63:0] plain;
    int kind;
    int match_count;
    int first_block;
    random = new(seed);
    encoder = new(random.next64(), offset);
    decoder = new();
    first_block = -1;
    match_count = 0;

    // Idles, then symbols of random data with a few idles inside
    for (int n = 0; n < 1200; n++) begin
      if (n >= 400 && n % 200 == 0) begin
        sent.push_back(encoder.frame(encoder.marker_block()));
        sent_kind.push_back(3);
        sent_payload.push_back(MARKER_PAYLOAD);
      end else if (n >= 400 && random.chance(90)) begin
        plain = random.next64();
        sent.push_back(encoder.frame(encoder.data_block(plain)));
        sent_kind.push_back(1);
        sent_payload.push_back(plain);
      end else begin
        sent.push_back(encoder.frame(encoder.idle_block()));
        sent_kind.push_back(2);
        sent_payload.push_back(IDLE_PAYLOAD);
      end
    end

    // Word n returns block n - 1
    for (int n = 0; n < sent.size(); n++) begin
      kind = decoder.push(sent[n], payload);
      if (n == 0 || kind == 0) continue;
      if (kind == 4 || kind != sent_kind[n - 1] || payload != sent_payload[n - 1]) begin
        $display("ERROR offset %0d word %0d: kind %0d payload %h, sent kind %0d payload %h", offset, n, kind,
                 payload, sent_kind[n - 1], sent_payload[n - 1]);
        errors++;
        return;
      end
      if (first_block < 0) first_block = n;
      match_count++;
    end
    if (first_block < 0 || first_block > 350 || decoder.lock_losses != 0) begin
      $display("ERROR offset %0d: first block at word %0d, %0d lock losses", offset, first_block,
               decoder.lock_losses);
      errors++;
    end
  endtask

  // Move the offset of a running lane and check that lock is lost and found again
  task automatic check_relock();
    bfe_lane_encoder encoder;
    bfe_lane_decoder decoder;
    logic [63:0] payload;
    int kind;
    int found;
    encoder = new(64'h55AA_1234_0F0F_8E8E, 17);
    decoder = new();
    found = -1;
    for (int n = 0; n < 1500; n++) begin
      if (n == 500) encoder.offset = 52;
      kind = decoder.push(encoder.frame(encoder.idle_block()), payload);
      if (n > 500 && kind == 2 && found < 0) found = n;
      // Blocks decoded between the move and the loss of lock are garbage.
      if (kind == 4 && (n < 500 || found >= 0)) begin
        $display("ERROR relock: idle decoded wrongly at word %0d", n);
        errors++;
        return;
      end
    end
    if (decoder.lock_losses != 1 || found < 0 || decoder.offset != 52) begin
      $display("ERROR relock: %0d losses, relocked at word %0d, offset %0d", decoder.lock_losses, found,
               decoder.offset);
      errors++;
    end
    $display("model check: offset moved from 17 to 52, lock lost once and regained at word %0d", found);
  endtask

  function automatic void write_set(bfe_model model, int set, logic [63:0] word[SET_WORDS]);
    logic [1:0] response;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < SET_WORDS; c++) begin
        response = model.write(weight_address(l, set * SET_WORDS + c, 0), word[c][31:0], 4'hF);
        response = model.write(weight_address(l, set * SET_WORDS + c, 1), word[c][63:32], 4'hF);
      end
    end
  endfunction

  function automatic void write_entry(bfe_model model, int entry, bit valid, bit prach, int first, int count,
                                      int set, int occasion, int repetitions);
    logic [1:0] response;
    response = model.write(map_address(entry, 1), entry_word1(set, occasion, repetitions), 4'hF);
    response = model.write(map_address(entry, 0), entry_word0(valid, prach, first, count), 4'hF);
  endfunction

  function automatic longint word_i(beam_word_t word);
    return longint'($signed(word.data[31:0]));
  endfunction

  function automatic longint word_q(beam_word_t word);
    return longint'($signed(word.data[63:32]));
  endfunction

  // Full-scale sums, the -128 clamp, saturation at every read-add-write and the map rules
  task automatic check_arithmetic();
    bfe_model model;
    bfe_symbol positive;
    bfe_symbol negative;
    bfe_expected_symbol expected;
    logic [63:0] corner[SET_WORDS];
    logic [1:0] response;
    longint total;
    int base;

    // Beam 0 takes (-128 -> -127, 127), beam 1 (-127, -127), the rest zero
    for (int c = 0; c < SET_WORDS; c++) corner[c] = '0;
    for (int a = 0; a < 4; a++) corner[a] = {32'h0, 8'h81, 8'h81, 8'h7F, 8'h80};
    model = new();
    write_set(model, 2, corner);
    positive = new(1, 0, PATTERN_CONSTANT);
    positive.add_region(0, TONES - 1, PATTERN_CONSTANT, 16'h8000, 16'h8000);
    negative = new(2, 0, PATTERN_CONSTANT);
    negative.add_region(0, TONES - 1, PATTERN_CONSTANT, 16'h7FFF, 16'h7FFF);

    // SRS tone 5 and PRACH tones 100..238 over 12 repetitions
    write_entry(model, 0, 1, 1, 100, 139, 2, 9, 12);
    write_entry(model, 1, 1, 0, 5, 1, 2, 3, 1);
    response = model.write(ADDR_CONTROL, 32'h1, 4'hF);
    expect_equal("control pending", model.pending, 1);
    response = model.write(map_address(2, 0), 32'h0, 4'hF);
    expect_equal("shadow write while pending", response, RESP_SLVERR);
    for (int r = 0; r < 12; r++) begin
      expected = model.symbol_start((r < 9) ? positive : negative, 8'hFF, "corner");
      if (r == 0) begin
        expect_equal("SRS words", expected.words.size(), 8);
        expect_equal("SRS beam 0 I", word_i(expected.words[0]), 266338304);
        expect_equal("SRS beam 0 Q", word_q(expected.words[0]), 0);
        expect_equal("SRS beam 1 Q", word_q(expected.words[1]), 266338304);
        expect_equal("SRS tlast", expected.words[7].last, 1);
        expect_equal("SRS tuser", expected.words[1].user, {1'b0, 8'd3, 3'd1, 12'd5});
      end
      if (r < 11) expect_equal("PRACH silent", expected.words.size(), 8);
    end
    expect_equal("PRACH words", expected.words.size(), 8 + 139 * 8);
    base = 8;
    total = MAX32 - 3 * 266330176;
    expect_equal("PRACH beam 0 I", word_i(expected.words[base]), total);
    expect_equal("PRACH beam 1 Q", word_q(expected.words[base + 1]), total);
    expect_equal("PRACH tuser", expected.words[base + 1].user, {1'b1, 8'd9, 3'd1, 12'd100});
    expect_equal("PRACH tlast", expected.words[expected.words.size() - 1].last, 1);
    expect_equal("PRACH first tlast", expected.words[base + 7].last, 0);
    expect_equal("PRACH done", model.prach_running, 0);

    // Same number again is the finished occasion; a second PRACH entry is rejected
    expected = model.symbol_start(positive, 8'hFF, "after");
    expect_equal("no restart", model.prach_running, 0);
    write_entry(model, 3, 1, 1, 400, 10, 2, 10, 1);
    response = model.write(ADDR_CONTROL, 32'h1, 4'hF);
    expected = model.symbol_start(positive, 8'hFF, "rejected");
    expect_equal("commit error", model.commit_error, 1);
    expect_equal("rejected map unchanged", expected.words.size(), 8);
    write_entry(model, 0, 0, 1, 100, 139, 2, 9, 12);
    response = model.write(ADDR_CONTROL, 32'h1, 4'hF);
    expected = model.symbol_start(positive, 8'hFF, "new number");
    expect_equal("new occasion of one repetition", expected.words.size(), 8 + 80);
    expect_equal("new occasion I", word_i(expected.words[8]), 266338304);

    // Each invalid entry is rejected
    for (int k = 0; k < 5; k++) begin
      model.commit_error = 0;
      write_entry(model, 3, 0, 1, 400, 10, 2, 10, 1);
      case (k)
        0: write_entry(model, 4, 1, 0, 10, 0, 2, 11, 1);
        1: write_entry(model, 4, 1, 0, 3000, 277, 2, 11, 1);
        2: write_entry(model, 4, 1, 1, 0, 257, 2, 11, 1);
        3: write_entry(model, 4, 1, 1, 0, 10, 2, 11, 0);
        default: write_entry(model, 4, 1, 1, 0, 10, 2, 11, 13);
      endcase
      response = model.write(ADDR_CONTROL, 32'h1, 4'hF);
      expected = model.symbol_start(positive, 8'hFF, "invalid");
      expect_equal($sformatf("invalid entry %0d rejected", k), model.commit_error, 1);
    end
    expect_equal("model fatal messages", model.fatal_count, 0);
    $display("model check: full-scale sums, saturation over 12 repetitions and commit rules done");
  endtask

  // Lost repetitions: a tone that earlier repetitions missed never reads a word of an earlier occasion
  task automatic check_lost_repetitions();
    bfe_model model;
    bfe_symbol positive;
    bfe_expected_symbol expected;
    logic [63:0] corner[SET_WORDS];
    logic [31:0] data;
    logic [31:0] known;
    logic [1:0] response;
    longint sum;

    // Beam 0 of a full-scale tone sums to 266338304, as in the arithmetic check
    for (int c = 0; c < SET_WORDS; c++) corner[c] = '0;
    for (int a = 0; a < 4; a++) corner[a] = {32'h0, 8'h81, 8'h81, 8'h7F, 8'h80};
    sum = 266338304;
    model = new();
    write_set(model, 2, corner);
    positive = new(1, 0, PATTERN_CONSTANT);
    positive.add_region(0, TONES - 1, PATTERN_CONSTANT, 16'h8000, 16'h8000);

    // Occasion 1 of two repetitions leaves its first repetition in the words
    write_entry(model, 0, 1, 1, 100, 139, 2, 1, 2);
    response = model.write(ADDR_CONTROL, 32'h1, 4'hF);
    expected = model.symbol_start(positive, 8'hFF, "occasion 1");
    expected = model.symbol_start(positive, 8'hFF, "occasion 1");
    expect_equal("whole occasion total", word_i(expected.words[0]), 2 * sum);
    expect_equal("whole occasion PRACH_LAST", model.prach_last(), 32'h0000_0201);

    // Occasion 2 loses its first repetition before tone 150
    write_entry(model, 0, 1, 1, 100, 139, 2, 2, 2);
    response = model.write(ADDR_CONTROL, 32'h1, 4'hF);
    expected = model.symbol_start(positive, 8'hFF, "occasion 2", 150);
    expect_equal("lost first repetition words", expected.words.size(), 0);
    model.read_expect(ADDR_BLOCK_ERRORS, data, known, response);
    expect_equal("PRACH_LOST before the end", data[PRACH_LOST], 0);
    expected = model.symbol_start(positive, 8'hFF, "occasion 2");
    expect_equal("occasion 2 words", expected.words.size(), 139 * 8);
    expect_equal("tone 149 total", word_i(expected.words[49 * 8]), 2 * sum);
    expect_equal("tone 150 total", word_i(expected.words[50 * 8]), sum);
    expect_equal("tone 238 total", word_i(expected.words[138 * 8]), sum);
    model.read_expect(ADDR_PRACH_LAST, data, known, response);
    expect_equal("lost occasion PRACH_LAST", data, 32'h0000_1102);
    model.read_expect(ADDR_BLOCK_ERRORS, data, known, response);
    expect_equal("PRACH_LOST", data[PRACH_LOST], 1);
    response = model.write(ADDR_BLOCK_ERRORS, 32'h0, 4'hF);
    model.read_expect(ADDR_BLOCK_ERRORS, data, known, response);
    expect_equal("PRACH_LOST after a write of zero", data[PRACH_LOST], 1);
    response = model.write(ADDR_BLOCK_ERRORS, 32'h10, 4'hF);
    model.read_expect(ADDR_BLOCK_ERRORS, data, known, response);
    expect_equal("PRACH_LOST after W1C", data[PRACH_LOST], 0);
    response = model.write(ADDR_PRACH_LAST, 32'hFFFF_FFFF, 4'hF);
    expect_equal("PRACH_LAST write response", response, RESP_OKAY);
    expect_equal("PRACH_LAST after a write", model.prach_last(), 32'h0000_1102);

    // Occasion 3 of one repetition, lost before tone 120, sends tones 100 to 119
    write_entry(model, 0, 1, 1, 100, 139, 2, 3, 1);
    response = model.write(ADDR_CONTROL, 32'h1, 4'hF);
    expected = model.symbol_start(positive, 8'hFF, "occasion 3", 120);
    expect_equal("only repetition words", expected.words.size(), 20 * 8);
    expect_equal("only repetition sum", word_i(expected.words[19 * 8]), sum);
    expect_equal("only repetition PRACH_LAST", model.prach_last(), 32'h0000_1003);
    $display("model check: lost repetitions, PRACH_LAST and PRACH_LOST done");
  endtask

  initial begin
    check_scrambler();
    for (int k = 0; k < 66; k++) check_offset(k, 100 + k);
    $display("model check: encoder and block lock round trip at offsets 0 to 65 done");
    check_relock();
    check_arithmetic();
    check_lost_repetitions();
    if (errors == 0) $display("MODEL CHECK PASS");
    else $display("MODEL CHECK FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
