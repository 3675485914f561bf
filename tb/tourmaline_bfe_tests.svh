// Tourmaline-BFE testbench runs

  // Wait for every started symbol to leave the block
  task automatic settle();
    wait_until(last_deadline + 20.0);
  endtask

  // Wait until lane words of a symbol reach the pins of the latest lane
  task automatic wait_for_word(bfe_segment segment, int word);
    wait_until(latest_arrival(segment.data_index(word)));
  endtask

  // Full-band SRS occasion with a PRACH occasion of two repetitions, the second symbol's data back to back
  task automatic test_workload();
    bfe_segment segment[2];
    bfe_expected_symbol expected[2];
    print_tone_cycles = 1;
    power_up();
    write_weight_set(0, WEIGHTS_RANDOM);
    write_weight_set(1, WEIGHTS_RANDOM);
    write_entry(0, 1, 1, 1200, 139, 1, 3, 2);
    write_entry(1, 1, 0, 0, TONES, 0, 1, 1);
    commit();
    wait_lanes_up(8'hFF, "after power-up");

    segment[0] = add_symbol(new_symbol(), 10, 1);
    run_symbol(segment[0], null, 1, expected[0]);
    segment[1] = add_symbol(new_symbol());
    wait_for_word(segment[0], 3000);
    check_status_running("workload symbol 0", 8'hFF);
    check_prach_status("PRACH repetition 1", 1, 3);
    run_symbol(segment[1], segment[0], 0, expected[1]);
    wait_for_word(segment[1], 3000);
    check_prach_status("PRACH repetition 2", 1, 3);
    settle();
    check_errors("end of the workload", 0, 0, 0, 0);
  endtask

  int busy_lanes = 0;

  // New lane skews over the whole six-word range, rx_clk phases and bit offsets, taken up through an rx reset of
  // every lane. Pointers restart at entry 0, so every lane reads its tones from even entries.
  task automatic redraw_lanes(int draw);
    int low_lane;
    int high_lane;
    for (int l = 0; l < LANES; l++) begin
      skew[l] = random.range(0, 6);
      rx_phase[l] = real'(random.range(0, 5119)) / 1000.0;
      offset[l] = random.range(1, 65);
    end
    low_lane = random.range(0, LANES - 1);
    high_lane = (low_lane + random.range(1, LANES - 1)) % LANES;
    skew[low_lane] = 0;
    skew[high_lane] = 6;
    relock_lanes($sformatf("draw %0d", draw));
  endtask

  // Take up the lane settings in skew, rx_phase and offset through an rx reset of every lane
  task automatic relock_lanes(string why);
    busy_lanes = LANES;
    for (int l = 0; l < LANES; l++) begin
      automatic int lane_index = l;
      fork
        begin
          rx_fall(lane_index);
          rx_rst_n[lane_index] = 0;
          source[lane_index].skew = skew[lane_index];
          source[lane_index].encoder.offset = offset[lane_index];
          repeat (8) rx_fall(lane_index);
          rx_rst_n[lane_index] = 1;
          busy_lanes--;
        end
      join_none
    end
    wait (busy_lanes == 0);
    for (int l = 0; l < LANES; l++)
      note($sformatf("%s, lane %0d: skew %0d words, rx_clk phase %.3f ns, bit offset %0d", why, l, skew[l],
                     rx_phase[l], offset[l]));
  endtask

  // Count the overflow and underflow flags that a draw left
  int overflow_count = 0;
  int underflow_count = 0;

  task automatic count_buffer_errors(string where);
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    axi_read(ADDR_LANE_ERRORS, value, response, completed);
    if (!completed) bfe_log::error($sformatf("%s: LANE_ERRORS read did not complete", where));
    overflow_count += $countones(value[7:0]);
    underflow_count += $countones(value[15:8]);
  endtask

  // Many draws of lane skew and rx_clk phase, each with a probe symbol that is checked against the model
  task automatic test_skew();
    bfe_segment segment;
    bfe_expected_symbol expected;
    int draws;
    int latency_low;
    int latency_high;
    draws = draw_count;
    power_up();
    write_weight_set(0, WEIGHTS_RANDOM);
    write_weight_set(1, WEIGHTS_RANDOM);
    write_entry(0, 1, 0, 0, 800, 0, 1, 1);
    write_entry(1, 1, 0, 1500, 500, 1, 2, 1);
    write_entry(3, 1, 0, 1000, 100, 0, 4, 1);
    write_entry(4, 1, 0, 3200, 76, 1, 5, 1);
    for (int draw = 0; draw < draws; draw++) begin
      if (draw > 0) begin
        settle();
        count_buffer_errors($sformatf("draw %0d", draw - 1));
        check_errors($sformatf("end of draw %0d", draw - 1), 0, 0, 0, 0);
        redraw_lanes(draw);
      end

      // A new PRACH occasion in every draw, so each symbol has an occasion boundary at tone 2638
      write_entry(2, 1, 1, 2500, 139, 1, 7 + draw, 1);
      commit();
      wait_lanes_up(8'hFF, $sformatf("draw %0d", draw));
      if (draw > 0) begin
        count_buffer_errors($sformatf("draw %0d before its symbol", draw));
        check_errors($sformatf("draw %0d after the rx resets", draw), 0, 24'hFF_0000, 0, 0);
      end
      segment = add_symbol(new_symbol(), 10, 1, random.chance(50) ? random.range(40, 400) : 0);
      run_symbol(segment, null, 1, expected);
      if (draw == 0) begin
        wait_for_word(segment, 3000);
        check_status_running("skew draw 0", 8'hFF);
      end
    end
    settle();
    count_buffer_errors($sformatf("draw %0d", draws - 1));
    check_errors("end of the skew run", 0, 0, 0, 0);

    latency_low = 1000;
    latency_high = -1;
    foreach (latencies[i]) begin
      if (latencies[i] < latency_low) latency_low = latencies[i];
      if (latencies[i] > latency_high) latency_high = latencies[i];
    end
    if (latencies.size() != draws)
      bfe_log::error($sformatf("%0d latencies measured in %0d draws", latencies.size(), draws));
    $display("SKEW draws %0d latency %0d %0d overflows %0d underflows %0d", draws, latency_low, latency_high,
             overflow_count, underflow_count);
  endtask

  // A stall of one lane near the end of a symbol, so that the other lanes overflow while some of them already hold
  // the next start of symbol behind older words. Each stall round leaves a different number of words unread. The
  // symbol after the stalled one has no strobe, and no beam word of it may appear. The next probe symbol must be
  // complete and exact on every lane, with the latency of the others.
  //
  // In the first stall round lane 0 overflows, lanes 0 to 3 hold the next start of symbol behind older words and
  // discard to the one after, and lanes 4 to 6 stop at it. Lanes 1 and 2 report overflows 7 and 14 cycles after the
  // flush starts, after it has reached them, and the new flush finds lanes 4 to 6 holding that start of symbol, so
  // every lane moves on together. A lane left a symbol behind fills and overflows, so only lanes 0 to 2 and the
  // stalled lane may show an overflow.
  task automatic test_flush();
    localparam int STALL_LANE = 7;
    localparam int STALL_WORDS = 40;
    int unread[$] = '{12, 15};
    logic [7:0] overflow_exact[$] = '{8'h87, 8'h00};
    bfe_segment stalled;
    bfe_segment dropped;
    bfe_segment previous;
    bfe_expected_symbol expected;
    power_up();
    write_weight_set(0, WEIGHTS_RANDOM);
    write_entry(0, 1, 0, 0, TONES, 0, 1, 1);
    commit();
    wait_lanes_up(8'hFF, "after power-up");

    // Lane 6 runs three words behind the others. Lane 7 stalls with 14 words of the symbol to come, and lane 0
    // then overflows on word 2 of the next symbol, so the others hold that start of symbol and discard to the one
    // after. Lane 6 writes it just after the flush command and overflows on word 2, because its write side has not
    // yet seen the discards. It ends its flush on a start of symbol with one tone behind it, and its write side
    // discards to the next marker. Lane 7 loses lock meanwhile and writes again from the marker after. Unless lane
    // 6's overflow starts a new flush, lane 6 starts the next symbol one tone and one symbol off.
    stalled = add_symbol(new_symbol(), 10, 1);
    source[STALL_LANE].burst_at = DATA_WORDS - 14;
    source[STALL_LANE].burst_length = 60;
    source[STALL_LANE].late_start = 1;
    run_symbol(stalled, null, 1, expected, 8'hFF, 1);
    dropped = add_symbol(new_symbol());
    note($sformatf("lane 6 three words behind, lane %0d stalls with 14 words of %s unread, %s has no strobe",
                   STALL_LANE, stalled.name, dropped.name));
    wait_until(arrival(0, dropped.data_index(2)) + 20.0);
    note($sformatf("lane %0d loses lock", STALL_LANE));
    source[STALL_LANE].invalid_headers = 48;
    wait_until(latest_arrival(dropped.end_index()) + 100.0 * rx_period);
    check_errors("lane 6 three words behind", 24'h80_0001, 24'h80_00FF, 4'b0100, 0);
    stalled = add_symbol(new_symbol(), 100, 1);
    run_symbol(stalled, dropped, 1, expected);
    settle();
    check_errors("symbol after lane 6 was three words behind", 0, 0, 0, 0);

    // Skews of 0 to 6 words for the rounds
    setup_stepped_lanes(0);
    relock_lanes("rounds");
    wait_lanes_up(8'hFF, "after the rx resets");
    check_errors("after the rx resets", 0, 24'hFF_0000, 0, 0);
    previous = null;
    foreach (unread[r]) begin
      // Stall one lane with the last words of the symbol still to come
      stalled = add_symbol(new_symbol(), (previous == null) ? 10 : 2 * STALL_WORDS, 1);
      source[STALL_LANE].burst_at = DATA_WORDS - unread[r];
      source[STALL_LANE].burst_length = STALL_WORDS;
      source[STALL_LANE].late_start = 1;
      run_symbol(stalled, previous, 1, expected, 8'hFF, 1);
      dropped = add_symbol(new_symbol());
      note($sformatf("round %0d: lane %0d stalls with %0d words of %s unread, %s follows without a strobe", r,
                     STALL_LANE, unread[r], stalled.name, dropped.name));

      // Every lane still discards in the middle of the dropped symbol, so the flush must still be in progress.
      wait_for_word(dropped, 3000);
      check_status_flushing($sformatf("round %0d, word 3000 of %s", r, dropped.name), 8'hFF);

      // Every lane flushes to the symbol after the dropped one, and waits there for it.
      wait_until(latest_arrival(dropped.end_index()) + real'(STALL_WORDS) * rx_period);
      if (overflow_exact[r] != 0)
        check_errors($sformatf("round %0d", r), 24'(overflow_exact[r]), 24'(overflow_exact[r]), 4'b0100, 0);
      else
        check_errors($sformatf("round %0d", r), 0, 24'h00_00FF, 4'b0100, 0, 8'hFF & ~8'(1 << STALL_LANE));
      previous = dropped;
    end

    // A dropped symbol with two invalid sync headers on every lane. A lane that writes the whole symbol then takes
    // its next start of symbol six entries on instead of eight, so of the two symbols that follow, one starts with
    // that lane's read pointer resting at entry 14 and the other at entry 6.
    dropped = add_symbol(new_symbol(), 2 * STALL_WORDS);
    wait_for_word(dropped, 4000);
    note($sformatf("two invalid sync headers on every lane in %s, which has no strobe", dropped.name));
    for (int l = 0; l < LANES; l++) source[l].invalid_headers = 2;
    wait_until(latest_arrival(dropped.end_index()) + 10.0 * rx_period);
    check_errors("two invalid headers", 0, 24'h00_00FF, 4'b0100, 0, 8'h01);
    previous = dropped;

    // Every lane must start together on the next symbols.
    for (int k = 0; k < 2; k++) begin
      stalled = add_symbol(new_symbol(), 10, 1);
      run_symbol(stalled, previous, 1, expected);
      wait_for_word(stalled, 3000);
      check_status_running($sformatf("symbol %0d after the rounds", k), 8'hFF);
      previous = stalled;
    end
    settle();
    check_errors("after the rounds", 0, 0, 0, 0);

    // Lane 0 six words ahead of the others and a symbol without a strobe. Lane 0 overflows alone and the others
    // discard before they fill, so a single report starts the flush, and nothing but the lanes' own flushing
    // status can keep it in progress until they reach the next start of symbol.
    for (int l = 0; l < LANES; l++) begin
      skew[l] = (l == 0) ? 0 : 6;
      rx_phase[l] = 0.5 * real'(l);
    end
    relock_lanes("single overflow");
    wait_lanes_up(8'hFF, "after the rx resets for a single overflow");
    check_errors("after the rx resets for a single overflow", 0, 24'hFF_0000, 0, 0);
    dropped = add_symbol(new_symbol());
    note($sformatf("lane 0 six words ahead, %s has no strobe", dropped.name));
    wait_for_word(dropped, 3000);
    check_status_flushing($sformatf("word 3000 of %s, flush from one overflow", dropped.name), 8'hFF);
    wait_until(latest_arrival(dropped.end_index()) + 10.0 * rx_period);
    check_errors("flush from one overflow", 24'h00_0001, 24'h00_0001, 4'b0100, 0);
    stalled = add_symbol(new_symbol(), 10, 1);
    run_symbol(stalled, dropped, 1, expected);
    settle();
    check_errors("end of the flush run", 0, 0, 0, 0);
  endtask

  // Test mode with scan_en low, so scan_clk clocks the core root and every lane's rx tree through their clock
  // multiplexers. The settings go in over AXI in function mode on the same clock, and the lane words follow
  // scan_clk with four idles before each data word, so a tone takes ten cycles against the release's eight.
  task automatic test_scan();
    bfe_segment segment;
    bfe_expected_symbol expected;
    power_up();
    write_weight_set(0, WEIGHTS_RANDOM);
    write_entry(0, 1, 0, 0, TONES, 0, 1, 1);
    commit();
    wait_lanes_up(8'hFF, "after power-up on the scan clock waveform");

    // Switch in the low phase, where every clock input is low
    @(negedge core_clk);
    test_mode = 1;
    note("test mode: scan_clk clocks the core root and every lane, the rx_clk pins are stopped");
    segment = add_symbol(new_symbol(), 10, 1, 1, 4);
    run_symbol(segment, null, 1, expected);
    settle();
    @(negedge core_clk);
    test_mode = 0;
    note("function mode again");
    wait_cycles(12);
    check_errors("end of the scan clock run", 0, 0, 0, 0);
  endtask

  // Random inputs while no reset has acted yet
  task automatic random_start();
    core_rst_n = 1;
    axi_rst_n = 1;
    rx_rst_n = '1;
    repeat (300) begin
      @(posedge core_clk);
      @(negedge core_clk);
      symbol_strobe = random.chance(5);
      awvalid = random.chance(30);
      wvalid = random.chance(30);
      arvalid = random.chance(30);
      bready = random.chance(50);
      rready = random.chance(50);
      awaddr = 14'(random.next64()) & 14'h3FFC;
      araddr = 14'(random.next64()) & 14'h3FFC;
      wdata = 32'(random.next64());
      wstrb = 4'(random.next64());
    end
    @(negedge core_clk);
    symbol_strobe = 0;
  endtask

  // Trials of every rx reset together
  localparam int TOGETHER_TRIALS = 8;
  localparam int TOGETHER_TONE = 120;
  localparam int TOGETHER_SENT = 220;
  localparam int TOGETHER_DELAY_PS[4] = '{1000, 1900, 1400, 2400};

  // Every reset together from a random start, then each reset alone in mid-traffic, each followed by an access.
  // Tones 0 to 1499 are tagged, so every beam word of a symbol has left before its core reset.
  task automatic test_resets();
    bfe_segment segment[3];
    bfe_expected_symbol expected[3];
    bfe_segment trial;
    bfe_segment previous;
    longint strobe_edge;
    logic [31:0] value;
    string part;
    int cut;
    note("random start, then every reset together at its minimum length");
    random_start();
    all_resets_pulse();
    read_reg(ADDR_ID, value);
    read_reg(ADDR_LANE_ENABLE, value);
    wait_cycles(12);
    checks_on = 1;

    write_weight_set(0, WEIGHTS_RANDOM);
    write_weight_set(1, WEIGHTS_RANDOM, 8'h0F);
    write_weight_set(2, WEIGHTS_RANDOM, 8'hF0);
    write_entry(0, 1, 0, 0, 1500, 1, 1, 1);
    commit();
    wait_lanes_up(8'hFF, "after every reset together");

    // AXI reset alone, which leaves the stream untouched, then lanes 0 to 3 one at a time
    segment[0] = add_symbol(new_symbol(), 10, 1);
    run_symbol(segment[0], null, 1, expected[0]);
    segment[1] = add_symbol(new_symbol(), 10, 1);
    wait_for_word(segment[0], 1000);
    note("AXI reset alone");
    axi_reset_pulse();
    read_reg(map_address(0, 0), value);
    write_entry(0, 1, 0, 0, 1500, 2, 1, 1);
    read_reg(map_address(0, 0), value);
    commit();
    check_errors("after the AXI reset", 0, 0, 0, 0);
    for (int l = 0; l < 4; l++) begin
      wait_for_word(segment[0], 2000 + 1000 * l);
      note($sformatf("rx reset of lane %0d alone", l));
      rx_reset_pulse(l);
      read_reg(ADDR_LANE_ENABLE, value);
    end

    // Lanes 0 to 3 back in the sums, lanes 4 to 7 reset one at a time, then the core reset alone
    run_symbol(segment[1], segment[0], 1, expected[1]);
    segment[2] = add_symbol(new_symbol(), 10, 1);
    for (int l = 4; l < 8; l++) begin
      wait_for_word(segment[1], 1000 * (l - 3));
      note($sformatf("rx reset of lane %0d alone", l));
      rx_reset_pulse(l);
      read_reg(ADDR_LANE_ENABLE, value);
    end
    wait_for_word(segment[1], 5500);
    check_errors("after the rx resets", 0, 24'hFF_0000, 0, 0);
    note("core reset alone");
    core_reset_pulse();
    read_reg(ADDR_LANE_ENABLE, value);
    write_reg(ADDR_LANE_ENABLE, 32'hFF);
    write_entry(0, 1, 0, 0, 1500, 0, 1, 1);
    commit();
    wait_lanes_up(8'hFF, "after the core reset");
    check_errors("after the core reset", 0, 0, 0, 0);
    run_symbol(segment[2], segment[1], 1, expected[2]);
    settle();
    check_errors("after the core reset alone", 0, 0, 0, 0);

    // Every rx reset in one instant near tone 120. The lane that paces the release goes down first and the others
    // one to three core cycles later, so a tone is released as the last of them leaves. It must reach one of them,
    // or not be sent. Each trial has another pacing lane and delay and its own point of the tone's two words.
    note("every rx reset together, the pacing lane first");
    rx_reset_together(0, TOGETHER_DELAY_PS[0]);
    wait_lanes_up(8'hFF, "before the trials");
    previous = segment[2];
    for (int k = 0; k < TOGETHER_TRIALS; k++) begin
      part = $sformatf("every rx reset together, trial %0d, lane %0d first by %0d ps", k, k % LANES,
                       TOGETHER_DELAY_PS[k % 4]);
      trial = add_symbol(new_symbol(), 10);
      trial.shorten(2 * TOGETHER_SENT);
      scoreboard.start_capture();
      fire_strobe(normal_strobe_time(trial, previous), strobe_edge);
      wait_before_rise(k % LANES, latest_arrival(trial.data_index(2 * TOGETHER_TONE + 1))
                                  + 2.0 * rx_period * real'(k) / real'(TOGETHER_TRIALS));
      note($sformatf("%s: %s strobed at edge %0d, every rx reset asserted", part, trial.name, strobe_edge));
      rx_reset_together((k + 1) % LANES, TOGETHER_DELAY_PS[(k + 1) % 4]);
      wait_lanes_up(8'hFF, part);
      judge_lanes_down(part, trial, 0, cut);
      check_errors(part, 24'hFF_0000, 24'hFF_0000, 0, 0);
      previous = trial;
    end
    check_errors("end of the reset run", 0, 0, 0, 0);
  endtask

  // A reset in each cycle of an AXI transfer and of the lane handshake
  task automatic axi_trial(bit use_core_reset, bit is_write, int delay);
    logic [31:0] old_value;
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    old_value = {24'h0, model.lane_enable};
    axi_edge();
    fork
      begin
        if (is_write) axi_write(ADDR_LANE_ENABLE, 32'h5A, 4'hF, response, completed);
        else axi_read(ADDR_LANE_ENABLE, value, response, completed);
      end
      begin
        wait_cycles(delay);
        if (use_core_reset) core_reset_pulse();
        else axi_reset_pulse();
      end
    join

    // A transfer accepted before the core reset still gets its response.
    if (use_core_reset && !completed)
      bfe_log::error($sformatf("%s with a core reset after %0d cycles got no response", is_write ? "write" : "read",
                               delay));
    if (completed && response != RESP_OKAY)
      bfe_log::error($sformatf("%s with a reset after %0d cycles: response %0d", is_write ? "write" : "read", delay,
                               response));
    if (completed && !is_write && value != old_value && value != 32'hFF)
      bfe_log::error($sformatf("read with a reset after %0d cycles returned %h", delay, value));

    // The register holds the old, the new or the reset value.
    axi_read(ADDR_LANE_ENABLE, value, response, completed);
    if (!completed || response != RESP_OKAY || !(value == old_value || value == 32'h5A || (use_core_reset && value == 32'hFF)))
      bfe_log::error($sformatf("LANE_ENABLE %h after a %s with a %s reset after %0d cycles", value,
                               is_write ? "write" : "read", use_core_reset ? "core" : "AXI", delay));
    model.lane_enable = value[7:0];
    write_reg(ADDR_LANE_ENABLE, is_write ? 32'hFF : 32'h7E);
  endtask

  // The read waits with ARVALID high and is taken at the first axi_clk edge at which ARREADY is high again. No
  // lane can be up or in the release set that soon after the reset, so every field of STATUS reads zero.
  task automatic status_after_core_reset(int length);
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    fork
      core_reset_pulse(length);
      begin
        wait_cycles(5);
        axi_read(ADDR_STATUS, value, response, completed);
      end
    join
    note($sformatf("STATUS %h, read taken at edge %0d, %0d core cycles after the core reset of %0d cycles ended",
                   value, ar_edge, ar_edge - core_low_to, length));
    if (!completed || response != RESP_OKAY || value != 32'h0)
      bfe_log::error($sformatf("STATUS read held through a core reset of %0d cycles: %h response %0d, expected 0",
                               length, value, response));
    if (ar_edge <= core_low_to)
      bfe_log::error($sformatf("STATUS read taken at edge %0d, before the core reset ended at edge %0d", ar_edge,
                               core_low_to));
  endtask

  // The read is presented only once ARREADY has risen after the reset, so it is taken one axi_clk cycle after the
  // held read, at the second axi_clk edge after the one that releases the reset. STATUS then shows the release set
  // from the first core cycle after the reset, which a lane reported up during the reset would enter.
  task automatic status_as_arready_rises(int length);
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    longint axi_reference;
    longint released;
    int waited;
    axi_edge();
    axi_reference = cycle;
    core_reset_pulse(length);
    released = core_reset_released_edge(core_low_to, axi_reference);

    // wait for ARREADY, then present the read
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!arready && waited < 20);
    axi_read(ADDR_STATUS, value, response, completed);
    note($sformatf("STATUS %h, read presented after ARREADY rose and taken at edge %0d, reset released at %0d",
                   value, ar_edge, released));
    if (!completed || response != RESP_OKAY || value != 32'h0)
      bfe_log::error($sformatf("STATUS read just after a core reset of %0d cycles: %h response %0d, expected 0",
                               length, value, response));
    if (ar_edge != released + 4)
      bfe_log::error($sformatf("STATUS read taken at edge %0d, expected %0d (two axi_clk edges after the release)",
                               ar_edge, released + 4));
  endtask

  // A write, a read, or a write followed one axi_clk cycle later by a read of the same register, presented around
  // the start of a core reset. A transfer must be accepted at or before the axi_clk edge that takes the reset, and
  // then lands before the core logic is reset, or after the edge that releases it. A read taken before the reset
  // that follows an accepted write must see it, which shows a write lost to the reset.
  localparam int HELD_WRITE = 0;
  localparam int HELD_READ = 1;
  localparam int HELD_WRITE_READ = 2;

  function automatic bit inside_core_reset(longint handshake, longint taken, longint released);
    return handshake > taken && handshake <= released;
  endfunction

  task automatic held_across_core_reset(int kind, int delay);
    logic [31:0] read_value;
    logic [31:0] want;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_completed;
    bit read_completed;
    longint axi_reference;
    longint taken;
    longint released;
    longint aw_at;
    longint w_at;
    longint ar_at;
    string what;
    string trial;
    what = (kind == HELD_WRITE) ? "write" : (kind == HELD_READ) ? "read" : "write and read";
    write_reg(ADDR_LANE_ENABLE, 32'h7E);
    write_completed = 0;
    read_completed = 0;
    aw_at = -1;
    w_at = -1;
    ar_at = -1;

    // Present the transfer four core cycles after an axi_clk edge, the reset after the delay
    axi_edge();
    axi_reference = cycle;
    fork
      begin
        if (kind != HELD_READ) begin
          wait_cycles(4);
          axi_write(ADDR_LANE_ENABLE, 32'h5A, 4'hF, write_response, write_completed);
          aw_at = aw_edge;
          w_at = w_edge;
        end
      end
      begin
        if (kind != HELD_WRITE) begin
          wait_cycles(4);
          if (kind == HELD_WRITE_READ) axi_edge();
          axi_read(ADDR_LANE_ENABLE, read_value, read_response, read_completed);
          ar_at = ar_edge;
        end
      end
      begin
        wait_cycles(delay);
        core_reset_pulse();
      end
    join
    taken = core_reset_taken_edge(core_low_from, axi_reference);
    released = core_reset_released_edge(core_low_to, axi_reference);
    trial = $sformatf("%s around a core reset after %0d cycles", what, delay);
    note($sformatf("%s: core_rst_n low from edge %0d, reset taken at %0d and released at %0d, accepted at %0d %0d %0d",
                   trial, core_low_from, taken, released, aw_at, w_at, ar_at));

    // Handshakes and responses at the ports
    if (kind != HELD_READ) begin
      if (!write_completed || write_response != RESP_OKAY)
        bfe_log::error($sformatf("%s: write completed %b, response %0d", trial, write_completed, write_response));
      if (inside_core_reset(aw_at, taken, released) || inside_core_reset(w_at, taken, released))
        bfe_log::error($sformatf("%s: write accepted at edges %0d and %0d, inside the core reset from %0d to %0d",
                                 trial, aw_at, w_at, taken, released));
    end
    if (kind != HELD_WRITE) begin
      if (!read_completed || read_response != RESP_OKAY)
        bfe_log::error($sformatf("%s: read completed %b, response %0d", trial, read_completed, read_response));
      if (inside_core_reset(ar_at, taken, released))
        bfe_log::error($sformatf("%s: read accepted at edge %0d, inside the core reset from %0d to %0d", trial,
                                 ar_at, taken, released));

      // Read data: the value before the reset, with a write accepted before the read and before the reset, or the
      // reset value, with a write accepted before the read after the reset
      want = 32'h7E;
      if (kind == HELD_WRITE_READ && w_at < ar_at && w_at <= taken) want = 32'h5A;
      if (ar_at > released) want = 32'hFF;
      if (kind == HELD_WRITE_READ && w_at < ar_at && w_at > released) want = 32'h5A;
      if (read_completed && read_value != want)
        bfe_log::error($sformatf("%s: read at edge %0d returned %h, expected %h (reset taken at edge %0d)", trial,
                                 ar_at, read_value, want, taken));
    end

    // A write accepted before the reset is cleared by it, a later one holds
    want = (kind != HELD_READ && w_at > released) ? 32'h5A : 32'hFF;
    axi_read(ADDR_LANE_ENABLE, read_value, read_response, read_completed);
    if (!read_completed || read_value != want)
      bfe_log::error($sformatf("%s: LANE_ENABLE %h afterwards, expected %h", trial, read_value, want));
    model.lane_enable = read_value[7:0];
  endtask

  task automatic test_reset_cycles();
    bfe_segment segment;
    bfe_expected_symbol expected;
    int stalled;
    power_up();
    write_weight_set(0, WEIGHTS_RANDOM);
    wait_lanes_up(8'hFF, "after power-up");

    // AXI transfers crossing into the core registers
    for (int r = 0; r < 2; r++) begin
      for (int w = 0; w < 2; w++) begin
        note($sformatf("%s reset in each cycle of a %s", r ? "core" : "AXI", w ? "write" : "read"));
        if (!w) write_reg(ADDR_LANE_ENABLE, 32'h7E);
        for (int k = 0; k < 16; k++) axi_trial(r, w, k);
      end
    end

    // Transfers held across the start of a core reset, which starts on either axi_clk phase
    for (int kind = HELD_WRITE; kind <= HELD_WRITE_READ; kind++) begin
      note($sformatf("%s presented around the start of a core reset", (kind == HELD_WRITE) ? "write" :
                     (kind == HELD_READ) ? "read" : "write then read"));
      for (int delay = 0; delay < 12; delay++) held_across_core_reset(kind, delay);
    end
    write_reg(ADDR_LANE_ENABLE, 32'hFF);
    wait_lanes_up(8'hFF, "after the AXI transfers");

    // A STATUS read held through a core reset, with the reset ending on either axi_clk phase
    note("STATUS read held through a core reset");
    for (int k = 0; k < 4; k++) begin
      status_after_core_reset(8 + k);
      wait_lanes_up(8'hFF, $sformatf("after a core reset of %0d cycles", 8 + k));
    end
    note("STATUS read presented as ARREADY rises after a core reset");
    for (int k = 0; k < 4; k++) begin
      status_as_arready_rises(8 + k);
      wait_lanes_up(8'hFF, $sformatf("after a core reset of %0d cycles", 8 + k));
    end

    // Core reset, then an rx reset at each cycle of the handshake that follows, one lane per offset
    note("rx reset in each cycle after a core reset");
    for (int round = 0; round < 10; round++) begin
      core_reset_pulse();
      busy_lanes = LANES;
      for (int l = 0; l < LANES; l++) begin
        automatic int lane_index = l;
        automatic int delay = 8 * round + l;
        fork
          begin
            wait_cycles(delay);
            rx_reset_pulse(lane_index);
            busy_lanes--;
          end
        join_none
      end
      wait (busy_lanes == 0);
      wait_cycles(120);
      wait_lanes_up(8'hFF, $sformatf("handshake round %0d", round));
    end

    // Core reset again at each cycle of the handshake
    note("second core reset in each cycle after a core reset");
    for (int k = 0; k < 80; k++) begin
      core_reset_pulse();
      wait_cycles(k);
      core_reset_pulse();
      wait_cycles(20);
    end
    wait_lanes_up(8'hFF, "after the double core resets");

    // A core reset shorter than an rx_clk period, which the rx side of some lanes misses, must still take every
    // lane down and up again.
    note("core reset of two cycles");
    core_reset_pulse(2);
    wait_cycles(100);
    wait_lanes_up(8'hFF, "after a core reset of two cycles");

    // Second rx reset at each rx cycle after the first, all lanes in parallel
    note("second rx reset in each rx cycle after an rx reset");
    for (int round = 0; round < 13; round++) begin
      busy_lanes = LANES;
      for (int l = 0; l < LANES; l++) begin
        automatic int lane_index = l;
        automatic int delay = 8 * round + l;
        fork
          begin
            rx_reset_pulse(lane_index);
            repeat (delay) rx_edge(lane_index);
            rx_reset_pulse(lane_index);
            busy_lanes--;
          end
        join_none
      end
      wait (busy_lanes == 0);
      wait_cycles(300);
      wait_lanes_up(8'hFF, $sformatf("rx round %0d", round));
    end
    check_errors("after the handshake resets", 0, 24'hFF_0000, 0, 0);

    // Recovery, then idles on one lane from tone 2,251 on. The release waits for that lane, so every other lane
    // must overflow within the burst. The rx resets above cleared the pointers and the tone is odd, so the read
    // pointers stand at 2 mod 4 in the stall, where the low bits of the full compare decide.
    stalled = random.range(0, LANES - 1);
    write_entry(0, 1, 0, 0, 1000, 0, 1, 1);
    commit();
    segment = add_symbol(new_symbol(), 10, 1);
    source[stalled].burst_at = 2 * 2251;
    source[stalled].burst_length = 100;
    run_symbol(segment, null, 1, expected);
    wait_until(arrival(stalled, segment.data_index(2 * 2251)) + 60.0 * rx_period);
    note($sformatf("lane %0d idle since tone 2251", stalled));
    check_errors("idles on one lane", 0, 24'h00_00FF & ~24'(1 << stalled), 4'b0100, 0, 8'hFF & ~8'(1 << stalled));
    settle();
    check_errors("end of the reset cycle run", 0, 0, 0, 0);
  endtask

  // Full-scale samples, the -128 clamp and a 12-repetition PRACH occasion
  function automatic bfe_symbol corner_symbol(int repetition);
    bfe_symbol symbol;
    symbol = new_symbol(PATTERN_EXTREME);
    symbol.add_region(0, 127, PATTERN_CONSTANT, 16'h8000, 16'h8000);
    symbol.add_region(128, 255, PATTERN_CONSTANT, 16'h7FFF, 16'h7FFF);
    symbol.add_region(256, 383, PATTERN_CONSTANT, 16'h8000, 16'h7FFF);
    symbol.add_region(384, 511, PATTERN_CONSTANT, 16'h7FFF, 16'h8000);
    if (repetition < 9) symbol.add_region(1000, 1049, PATTERN_CONSTANT, 16'h8000, 16'h8000);
    else symbol.add_region(1000, 1049, PATTERN_CONSTANT, 16'h7FFF, 16'h7FFF);
    symbol.add_region(1050, 1089, PATTERN_CONSTANT, 16'h8000, 16'h8000);
    symbol.add_region(1090, 1119, PATTERN_CONSTANT, 16'h7FFF, 16'h7FFF);
    symbol.add_region(1120, 1138, PATTERN_RANDOM);
    return symbol;
  endfunction

  // Commits that the map must reject, one per symbol start; the PRACH field checks run with entry 0 invalid
  task automatic write_invalid_entry(int k);
    if (k >= 2 && k <= 4) clear_entry(0);
    else write_entry(0, 1, 1, 1000, 139, 2, 9, 12);
    case (k)
      0: write_entry(4, 1, 0, 10, 0, 3, 11, 1);
      1: write_entry(4, 1, 0, 3000, 277, 3, 11, 1);
      2: write_entry(4, 1, 1, 1500, 257, 3, 11, 1);
      3: write_entry(4, 1, 1, 1500, 10, 3, 11, 0);
      4: write_entry(4, 1, 1, 1500, 10, 3, 11, 13);
      default: write_entry(4, 1, 1, 2000, 10, 3, 12, 1);
    endcase
  endtask

  task automatic test_corners();
    bfe_segment segment[12];
    bfe_expected_symbol expected[12];
    power_up();
    write_weight_set(2, WEIGHTS_CORNER);
    write_weight_set(3, WEIGHTS_RANDOM);
    write_entry(0, 1, 1, 1000, 139, 2, 9, 12);
    write_entry(1, 1, 0, 512, 488, 3, 21, 1);
    write_entry(2, 1, 0, 0, 1200, 2, 20, 1);
    commit();
    wait_lanes_up(8'hFF, "after power-up");
    segment[0] = add_symbol(corner_symbol(0), 10, 1);
    for (int r = 0; r < 12; r++) begin
      run_symbol(segment[r], (r == 0) ? null : segment[r - 1], r == 0 || r == 6, expected[r]);
      if (r < 11) segment[r + 1] = add_symbol(corner_symbol(r + 1), 10, r + 1 == 6);
      wait_cycles(100);
      if (r >= 1 && r <= 6) check_errors($sformatf("invalid commit %0d", r - 1), 0, 0, 0, 0);
      if (r <= 5) begin
        write_invalid_entry(r);
        commit();
      end else if (r == 6) begin
        // Same occasion number, other tones: the latched occasion goes on
        note("commit of the running occasion number with other tones");
        clear_entry(4);
        write_entry(0, 1, 1, 1500, 139, 2, 9, 12);
        commit();
      end else if (r == 7) begin
        // Another number waits for the end of the running occasion
        note("commit of another occasion number");
        write_entry(0, 1, 1, 2000, 10, 2, 10, 1);
        commit();
      end
      if (r == 3 || r == 9) check_prach_status($sformatf("PRACH repetition %0d", r + 1), 1, 9);
    end
    settle();
    check_prach_status("end of the corner run", 0, 9, 0);
    check_errors("end of the corner run", 0, 0, 0, 0);
  endtask

  // Launch a commit and give the strobe in the cycle of its write handshake
  task automatic commit_at_strobe(input bfe_segment segment, input bfe_segment previous,
                                  output longint strobe_edge);
    wait_until(normal_strobe_time(segment, previous));
    strobe_edge = -1;
    fork
      write_reg(ADDR_CONTROL, 32'h1);
      begin
        // READY changes only on axi_clk edges, so at the edge before one the handshake is known.
        forever begin
          @(posedge core_clk);
          if (!m_phase && (awvalid || wvalid) && (!awvalid || m_awready) && (!wvalid || m_wready)) begin
            @(negedge core_clk);
            symbol_strobe = 1;
            strobe_edge = cycle + 1;
            @(posedge core_clk);
            @(negedge core_clk);
            symbol_strobe = 0;
            break;
          end
        end
      end
    join
    if (strobe_edge != w_edge || strobe_edge != aw_edge)
      bfe_log::error($sformatf("commit handshake at edges %0d and %0d, strobe at %0d", aw_edge, w_edge, strobe_edge));
    note($sformatf("commit handshake and strobe both at edge %0d", strobe_edge));
  endtask

  // Commits with one entry ending beyond tone 3,275, each rejected at once, tried in every entry
  task automatic reject_beyond_last_tone();
    int beyond[3] = '{3276, 3291, 3300};
    note("commits with an entry ending beyond tone 3275");
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      foreach (beyond[k]) begin
        write_entry(e, 1, 0, 3200, beyond[k] - 3199, 1, 30, 1);
        commit();
        check_errors($sformatf("entry %0d ending at tone %0d", e, beyond[k]), 0, 0, 4'b0010, 0);
      end
      clear_entry(e);
    end
  endtask

  // Tones that carry beam_tlast in an expected symbol, against those derived from the map by hand
  task automatic check_last_tones(bfe_expected_symbol expected, int tones[$]);
    int seen[$];
    bit same;
    foreach (expected.words[i]) if (expected.words[i].last) seen.push_back(int'(expected.words[i].user[11:0]));
    same = seen.size() == tones.size();
    foreach (seen[i]) if (same && seen[i] != tones[i]) same = 0;
    if (!same) bfe_log::error($sformatf("%s: the model puts beam_tlast on tones%s, derived from the map%s",
                                        expected.name, tone_list(seen), tone_list(tones)));
    else note($sformatf("%s: beam_tlast expected on tones%s", expected.name, tone_list(seen)));
  endtask

  function automatic string tone_list(int tones[$]);
    string listed;
    listed = "";
    foreach (tones[i]) listed = {listed, $sformatf(" %0d", tones[i])};
    return listed;
  endfunction

  // Eight pieces over tones 2520 to 2600 of entry 7, each overlapping the next by two tones, so that the walk
  // from tone 2519 takes eight jumps. The occasion latched in the symbol before is the third piece. With a gap,
  // entry 1 starts at tone 2593 and leaves tone 2592 to entry 7.
  task automatic write_staircase(bit gap);
    write_entry(7, 1, 0, 2500, 101, 1, 57, 1);
    write_entry(3, 1, 0, 2520, 12, 0, 53, 1);
    write_entry(6, 1, 0, 2530, 12, 1, 56, 1);
    write_entry(0, 1, 0, 2550, 12, 0, 50, 1);
    write_entry(5, 1, 0, 2560, 12, 1, 55, 1);
    write_entry(2, 1, 0, 2570, 12, 0, 52, 1);
    write_entry(4, 1, 0, 2580, 12, 1, 54, 1);
    if (gap) write_entry(1, 1, 0, 2593, 8, 0, 51, 1);
    else write_entry(1, 1, 0, 2590, 11, 0, 51, 1);
  endtask

  task automatic test_map();
    bfe_segment segment[7];
    bfe_expected_symbol expected[7];
    logic [31:0] value;
    longint strobe_edge;
    power_up();
    write_weight_set(0, WEIGHTS_RANDOM);
    write_weight_set(1, WEIGHTS_RANDOM);
    reject_beyond_last_tone();

    // Tone 0 alone in entry 3, an entry ending at tone 3,275, and a PRACH occasion of two repetitions
    write_entry(5, 1, 1, 300, 139, 0, 5, 2);
    write_entry(1, 1, 0, 1, 199, 1, 1, 1);
    write_entry(3, 1, 0, 0, 1, 1, 4, 1);
    write_entry(4, 1, 0, 3200, 76, 1, 12, 1);
    commit();
    note("shadow writes and a second commit while the commit is pending");
    write_entry(6, 1, 0, 3100, 50, 1, 3, 1);
    commit();
    read_reg(ADDR_CONTROL, value);
    read_reg(ADDR_BLOCK_ERRORS, value);
    wait_lanes_up(8'hFF, "after power-up");

    segment[0] = add_symbol(new_symbol(), 10, 1);
    run_symbol(segment[0], null, 1, expected[0]);
    segment[1] = add_symbol(new_symbol());
    wait_cycles(100);
    check_errors("shadow write during a pending commit", 0, 0, 0, 0);
    read_reg(ADDR_CONTROL, value);
    check_status_running("map symbol 0", 8'hFF);
    check_prach_status("PRACH repetition 1", 1, 5);

    // A new occasion at tone 0 in entry 7, a new SRS entry and half of another, committed in the strobe's
    // cycle while occasion 5 runs
    clear_entry(5);
    write_entry(7, 1, 1, 0, 139, 1, 8, 2);
    write_entry(2, 1, 0, 2000, 100, 1, 2, 1);

    // Entries whose configured last tone another one takes, so each must end on the last tone that it keeps:
    // entry 0 takes tones 2080 to 2099 of entry 2, occasion 5 takes tones 300 to 310 of entry 5, and entry 1
    // takes tones 1 to 4 of entry 3, which keeps tone 0 alone.
    write_entry(0, 1, 0, 2080, 40, 1, 30, 1);
    write_entry(5, 1, 0, 250, 61, 0, 31, 1);
    write_entry(3, 1, 0, 0, 5, 1, 4, 1);
    write_reg(map_address(6, 1), entry_word1(0, 6, 1));
    commit_at_strobe(segment[1], segment[0], strobe_edge);
    expect_symbol(segment[1], 8'hFF, strobe_edge, 0, 0, expected[1]);
    segment[2] = add_symbol(new_symbol());

    // The other half after the strobe. Occasion 8 starts from the active map once occasion 5 has ended.
    wait_cycles(100);
    check_prach_status("PRACH repetition 2", 1, 5);
    write_reg(map_address(6, 0), entry_word0(1, 0, 3150, 20));
    run_symbol(segment[2], segment[1], 0, expected[2]);
    wait_cycles(100);
    check_prach_status("occasion 8 from the active map", 1, 8);

    // Touching chains in the last repetition of occasion 8. Entry 7 loses tones 1100 to 1199 to entries 5, 6, 3
    // and 4, and entry 6 loses tones 1140 to 1169 to entries 0, 1 and 2.
    segment[3] = add_symbol(new_symbol());
    write_entry(7, 1, 0, 1000, 200, 1, 57, 1);
    write_entry(5, 1, 0, 1100, 20, 0, 55, 1);
    write_entry(6, 1, 0, 1120, 50, 1, 56, 1);
    write_entry(3, 1, 0, 1170, 15, 0, 53, 1);
    write_entry(4, 1, 0, 1185, 15, 1, 54, 1);
    write_entry(0, 1, 0, 1140, 10, 0, 50, 1);
    write_entry(1, 1, 0, 1150, 10, 1, 51, 1);
    write_entry(2, 1, 0, 1160, 10, 0, 52, 1);
    commit();
    run_symbol(segment[3], segment[2], 0, expected[3]);
    check_last_tones(expected[3], '{138, 1099, 1119, 1139, 1149, 1159, 1169, 1184, 1199});

    // Nested pieces, and occasion 40 of three repetitions latched from entry 7. Entries 0 (common start) and 1
    // (inside) cut into entry 2, which covers the top of entry 5. Entry 4 shares the occasion's first tone and
    // keeps no tone, and the occasion and entry 3 cover the top of entry 6.
    segment[4] = add_symbol(new_symbol());
    wait_cycles(100);
    write_entry(7, 1, 1, 2540, 12, 1, 40, 3);
    write_entry(0, 1, 0, 1100, 20, 0, 50, 1);
    write_entry(1, 1, 0, 1130, 20, 1, 51, 1);
    write_entry(2, 1, 0, 1100, 100, 0, 52, 1);
    write_entry(5, 1, 0, 1000, 200, 1, 55, 1);
    write_entry(3, 1, 0, 2552, 9, 0, 53, 1);
    write_entry(4, 1, 0, 2540, 9, 1, 54, 1);
    write_entry(6, 1, 0, 2520, 41, 0, 56, 1);
    commit();
    run_symbol(segment[4], segment[3], 0, expected[4]);
    check_last_tones(expected[4], '{1099, 1119, 1149, 1199, 2539, 2560});

    // Staircase in repetition 2 of occasion 40
    segment[5] = add_symbol(new_symbol());
    wait_cycles(100);
    check_prach_status("occasion 40 latched", 1, 40);
    note("staircase of eight pieces over the top of entry 7");
    write_staircase(0);
    commit();
    run_symbol(segment[5], segment[4], 0, expected[5]);
    check_last_tones(expected[5], '{2519, 2531, 2539, 2561, 2569, 2581, 2589, 2600});

    // The same with a gap at tone 2592, in the last repetition of occasion 40
    segment[6] = add_symbol(new_symbol());
    wait_cycles(100);
    note("staircase with a gap at tone 2592");
    write_staircase(1);
    commit();
    run_symbol(segment[6], segment[5], 0, expected[6]);
    check_last_tones(expected[6], '{2531, 2539, 2551, 2561, 2569, 2581, 2591, 2592, 2600});
    settle();
    check_prach_status("end of the map run", 0, 40, 0);
    check_errors("end of the map run", 0, 0, 0, 0);
  endtask

  // Time from the last word of a symbol at the pins to cycle 0 of its last tone
  task automatic measure_release_delay(bfe_segment segment, bfe_expected_symbol expected);
    real delay;
    wait_until(latest_arrival(segment.end_index()));
    while (expected.remaining() != 0 && $realtime < latest_arrival(segment.end_index()) + 200.0)
      @(posedge core_clk);
    if (expected.remaining() != 0 || expected.words[expected.words.size() - 1].user[11:0] != 12'(TONES - 1)) begin
      bfe_log::error($sformatf("no release delay measured on %s", segment.name));
      return;
    end
    delay = (real'(expected.last_edge - LATENCY_CYCLES) - 0.5) * period - latest_arrival(segment.end_index());
    if (delay > release_delay_max) release_delay_max = delay;
  endtask

  // A missing first strobe, both ends of the window with six words of skew, then a late and an early strobe
  task automatic test_strobe();
    bfe_segment segment[5];
    bfe_expected_symbol expected[5];
    longint strobe_edge;
    real t;
    power_up();
    write_weight_set(0, WEIGHTS_RANDOM);
    write_entry(0, 1, 0, 0, 200, 0, 1, 1);
    write_entry(1, 1, 0, 3100, 176, 0, 2, 1);
    commit();
    wait_lanes_up(8'hFF, "after power-up");

    note("symbol 0 is sent without a strobe, before the first strobe");
    segment[0] = add_symbol(new_symbol());
    segment[1] = add_symbol(new_symbol(), 10, 1);

    // Lane 2 runs earliest, so it overflows and its next symbol starts right behind the words it held. The
    // overflow flag is a pulse, so once cleared it stays clear while the lanes discard to the next marker.
    wait_for_word(segment[0], 400);
    check_errors("overflow before the first strobe", 0, 24'h00_00FF, 4'b0100, 0, 8'h04);
    wait_cycles(300);
    check_errors("discard up to the next marker", 0, 0, 0, 0);
    run_symbol(segment[1], segment[0], 1, expected[1]);
    segment[2] = add_symbol(new_symbol());
    wait_cycles(200);
    check_errors("missing first strobe", 0, 0, 0, 0);

    // Words reach the release unit's count this long after their rx edge at the pins.
    measure_release_delay(segment[1], expected[1]);
    note($sformatf("strobe at the late end of the window, release delay %.2f ns", release_delay_max));
    t = earliest_arrival(segment[2].data_index(0)) + release_delay_max + 8.5 * rx_period;
    fire_strobe(t, strobe_edge);
    expect_symbol(segment[2], 8'hFF, strobe_edge, 0, 0, expected[2]);
    segment[3] = add_symbol(new_symbol());
    wait_cycles(200);
    check_errors("late end of the window", 0, 0, 0, 0);

    // Cycle 0 of the last tone follows its last word at the pins by the release delay.
    wait_until(latest_arrival(segment[2].end_index()) - 100.0);
    note($sformatf("strobe at the early end of the window, release delay %.2f ns", release_delay_max));
    t = latest_arrival(segment[2].end_index()) + release_delay_max + 2.0 * period;
    fire_strobe(t, strobe_edge);
    expect_symbol(segment[3], 8'hFF, strobe_edge, 0, 0, expected[3]);
    segment[4] = add_symbol(new_symbol());
    wait_cycles(200);
    check_errors("early end of the window", 0, 0, 0, 0);

    note("late strobe");
    t = earliest_arrival(segment[4].data_index(0)) + release_delay_max + 11.25 * rx_period;
    fire_strobe(t, strobe_edge);
    expect_symbol(segment[4], 8'hFF, strobe_edge, 0, 0, expected[4]);
    wait_cycles(200);
    check_errors("late strobe", 0, 0, 4'b0001, 0);

    note("early strobe, during the release of the symbol");
    t = latest_arrival(segment[4].data_index(3000));
    fire_strobe(t, strobe_edge);
    wait_cycles(200);
    check_errors("early strobe", 0, 0, 4'b0001, 0);
    settle();
    check_errors("end of the strobe run", 0, 0, 0, 0);
  endtask

  // Block lock at offsets 1 to 65, a loss of lock and a lane reset in mid-symbol
  task automatic sweep_offsets();
    // After a slip of one bit the search restarts at the next offset, which is the new one, so the lane is down
    // for 64 headers and the handshake. Going round all 66 offsets takes at least 64 words more.
    real slip_down_limit = 96.0 * rx_period;
    int steps[LANES][$];
    int step[LANES];
    int slip_step[LANES];
    int slip_from;
    bit seen_down[LANES];
    real down_at[LANES];
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    bit all_done;
    real limit;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 1; k <= 65; k++) if (k % LANES == l && k != offset[l]) steps[l].push_back(k);

      // Step to an even offset, then slip one bit
      slip_from = 10 + 6 * l;
      steps[l].push_back(slip_from);
      steps[l].push_back(slip_from + 1);
      slip_step[l] = steps[l].size() - 1;
      if (offset[l] != slip_from + 1) steps[l].push_back(offset[l]);
      step[l] = 0;
      seen_down[l] = 0;
      down_at[l] = 0.0;
      source[l].encoder.offset = steps[l][0];
    end
    limit = $realtime + 80000.0;
    forever begin
      wait_cycles(30);
      axi_read(ADDR_STATUS, status, response, completed);
      all_done = 1;
      for (int l = 0; l < LANES; l++) begin
        if (step[l] >= steps[l].size()) continue;
        all_done = 0;
        if (!status[l] && !seen_down[l]) begin
          seen_down[l] = 1;
          down_at[l] = $realtime;
        end
        if (seen_down[l] && status[l]) begin
          if (step[l] == slip_step[l]) begin
            note($sformatf("lane %0d down for %.1f ns after a slip from offset %0d to %0d", l,
                           $realtime - down_at[l], steps[l][step[l] - 1], steps[l][step[l]]));
            if ($realtime - down_at[l] > slip_down_limit)
              bfe_log::error($sformatf("lane %0d took %.1f ns to lock after a one-bit slip, at most %.1f ns allowed",
                                       l, $realtime - down_at[l], slip_down_limit));
          end
          step[l]++;
          seen_down[l] = 0;
          if (step[l] < steps[l].size()) source[l].encoder.offset = steps[l][step[l]];
        end
      end
      if (all_done) break;
      if ($realtime > limit) begin
        bfe_log::error("offset sweep did not finish");
        break;
      end
    end
    note("block lock regained at every offset from 1 to 65");
  endtask

  task automatic test_lanes();
    bfe_segment segment[3];
    bfe_expected_symbol expected[3];
    int lost;
    int reset_lane;
    lost = random.range(0, LANES - 1);
    reset_lane = (lost + random.range(1, LANES - 1)) % LANES;
    power_up();
    write_weight_set(0, WEIGHTS_RANDOM, 8'(1 << reset_lane));
    write_weight_set(1, WEIGHTS_RANDOM);
    write_entry(0, 1, 0, 0, 1000, 0, 1, 1);
    commit();
    wait_lanes_up(8'hFF, "after power-up");

    // Send 15 invalid headers in a row, one short of the 16 in a window that lose lock
    note("15 invalid sync headers on every lane");
    for (int l = 0; l < LANES; l++) source[l].invalid_headers = 15;
    wait_cycles(200);
    wait_lanes_up(8'hFF, "after 15 invalid headers");
    check_errors("15 invalid headers", 0, 0, 0, 0);

    // Send 40 in a row, so that one window holds at least 16 and every lane loses lock
    note("40 invalid sync headers on every lane");
    for (int l = 0; l < LANES; l++) source[l].invalid_headers = 40;
    wait_cycles(300);
    wait_lanes_up(8'hFF, "after 40 invalid headers");
    check_errors("40 invalid headers", 24'hFF_0000, 0, 0, 0);
    sweep_offsets();
    wait_lanes_up(8'hFF, "after the offset sweep");
    check_errors("offset sweep", 24'hFF_0000, 0, 0, 0);

    // Lane reset in mid-symbol, back before the symbol ends; the other lanes go on
    segment[0] = add_symbol(new_symbol(), 10, 1);
    run_symbol(segment[0], null, 1, expected[0]);
    segment[1] = add_symbol(new_symbol());
    wait_cycles(100);
    clear_entry(0);
    commit();
    wait_for_word(segment[0], 1500);
    note($sformatf("rx reset of lane %0d in mid-symbol", reset_lane));
    rx_reset_pulse(reset_lane);
    wait_for_word(segment[0], 3500);
    wait_lanes_up(8'hFF, "lane back in mid-symbol", 0);
    check_errors("lane reset", 0, 24'(1 << (16 + reset_lane)), 0, 0);

    // Invalid sync headers on one lane, after the last tagged tone, until it loses lock. The others overflow
    // meanwhile and the symbol is flushed. The lane is back before the flush ends, but it can join only at a
    // later join point, so the next symbol may run without it or be flushed as well. That symbol has every
    // tone untagged, which must release with no underflow at any skew.
    wait_for_word(segment[0], 4500);
    note($sformatf("lane %0d loses lock", lost));
    source[lost].invalid_headers = 40;
    wait_cycles(1000);
    check_errors("loss of lock", 24'(1 << (16 + lost)), 24'h00_00FF, 0, 4'b0100);
    run_symbol(segment[1], segment[0], 0, expected[1], 8'hFF, 1);
    segment[2] = add_symbol(new_symbol());

    // The symbol starts, and takes the pending commit, only once the flush has ended at its first word.
    wait_for_word(segment[1], 1000);
    write_entry(0, 1, 0, 0, 1000, 1, 1, 1);
    commit();
    wait_for_word(segment[1], 6500);
    check_errors("symbol after the loss of lock", 0, 24'h00_00FF, 0, 4'b0100);

    // A flush keeps the arm of a symbol that had not started, so this symbol may start before its own
    // strobe, which then falls in its release.
    run_symbol(segment[2], segment[1], 0, expected[2]);
    settle();
    check_errors("end of the lane run", 0, 0, 0, 4'b0001);
  endtask

  // Registers, responses, simultaneous access and weight strobes
  task automatic simultaneous(logic [13:0] address, logic [31:0] data, int read_delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] known;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] write_response;
    bit completed;
    bit write_completed;
    longint write_edge;
    model.read_expect(address, old_value, known, response);
    axi_edge();
    fork
      axi_write(address, data, 4'hF, write_response, write_completed);
      begin
        repeat (read_delay) axi_edge();
        axi_read(address, value, response, completed);
      end
    join
    void'(model.write(address, data, 4'hF));
    model.read_expect(address, new_value, known, response);
    write_edge = (aw_edge > w_edge) ? aw_edge : w_edge;

    // Read first when both are accepted in one cycle; after the response the new value
    if (ar_edge <= write_edge && ((value ^ old_value) & known) != 0)
      bfe_log::error($sformatf("read of %h accepted at edge %0d, write at %0d: %h, expected the old %h", address,
                               ar_edge, write_edge, value, old_value));
    if (ar_edge > b_edge && ((value ^ new_value) & known) != 0)
      bfe_log::error($sformatf("read of %h accepted at edge %0d after the write response: %h, expected %h", address,
                               ar_edge, value, new_value));
    note($sformatf("read and write of %h: read accepted at edge %0d, write at %0d, read %h", address, ar_edge,
                   write_edge, value));
  endtask

  // A second write presented while the first holds BREADY low, accepted only after that response
  task automatic overlapped_writes(logic [13:0] first_address, logic [31:0] first_data, logic [13:0] second_address,
                                   logic [31:0] second_data, int hold);
    bit aw_done[2];
    bit w_done[2];
    bit b_done[2];
    logic [1:0] response[2];
    longint accept_edge;
    longint first_b_edge;
    int current;
    int held;
    int waited;
    while (write_busy) @(posedge core_clk);
    write_busy = 1;
    aw_done = '{0, 0};
    w_done = '{0, 0};
    b_done = '{0, 0};
    response = '{2'b11, 2'b11};
    accept_edge = -1;
    first_b_edge = -1;
    current = 0;
    held = 0;
    waited = 0;
    axi_edge();
    @(negedge core_clk);
    awaddr = first_address;
    wdata = first_data;
    wstrb = 4'hF;
    awvalid = 1;
    wvalid = 1;
    bready = 0;
    while (!b_done[1] && waited < 300) begin
      axi_edge();

      // Handshakes at this edge: the response belongs to the older write
      if (bready && m_bvalid) begin
        if (!b_done[0]) begin
          b_done[0] = 1;
          response[0] = m_bresp;
          first_b_edge = cycle;
        end else begin
          b_done[1] = 1;
          response[1] = m_bresp;
        end
      end
      if (awvalid && m_awready) aw_done[current] = 1;
      if (wvalid && m_wready) w_done[current] = 1;
      if (current == 1 && accept_edge < 0 && (aw_done[1] || w_done[1])) accept_edge = cycle;

      // Drop what was taken, then present the second write once the first is in
      @(negedge core_clk);
      if (aw_done[current]) awvalid = 0;
      if (w_done[current]) wvalid = 0;
      if (current == 0 && aw_done[0] && w_done[0]) begin
        current = 1;
        awaddr = second_address;
        wdata = second_data;
        awvalid = 1;
        wvalid = 1;
      end
      if (aw_done[0] && w_done[0] && !bready) begin
        if (held >= hold) bready = 1;
        held++;
      end
      waited++;
    end
    @(negedge core_clk);
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    write_busy = 0;
    if (!b_done[1]) begin
      bfe_log::error($sformatf("overlapped writes to %h and %h did not complete", first_address, second_address));
      return;
    end
    if (accept_edge < first_b_edge)
      bfe_log::error($sformatf("write to %h accepted at edge %0d, before the response of the write to %h at %0d",
                               second_address, accept_edge, first_address, first_b_edge));
    if (response[0] != model.write(first_address, first_data, 4'hF)
        || response[1] != model.write(second_address, second_data, 4'hF))
      bfe_log::error($sformatf("overlapped writes to %h and %h: responses %0d and %0d", first_address,
                               second_address, response[0], response[1]));
    note($sformatf("write to %h held for its response until edge %0d, write to %h accepted at edge %0d",
                   first_address, first_b_edge, second_address, accept_edge));
  endtask

  // Test mode with scan_clk stopped stops every tree, so a lane must not see the silent words on its pins. Both
  // edges of test_mode fall in the low phase of core_clk, so the core root mux makes no extra edge.
  task automatic freeze_in_test_mode();
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    note("test mode with scan_clk stopped, every lane silent meanwhile");
    @(negedge core_clk);
    checks_on = 0;
    test_mode = 1;
    for (int l = 0; l < LANES; l++) source[l].silent = 1;
    #(40.0 * rx_period);
    for (int l = 0; l < LANES; l++) source[l].silent = 0;
    #(12.0 * rx_period);
    @(negedge core_clk);
    test_mode = 0;
    wait_cycles(12);
    checks_on = 1;
    note("function mode again");

    // Check that every lane stayed locked and up
    for (int k = 0; k < 4; k++) begin
      wait_cycles(60);
      axi_read(ADDR_STATUS, status, response, completed);
      if (!completed || status[7:0] != 8'hFF || status[15:8] != 8'hFF)
        bfe_log::error($sformatf("STATUS %h after test mode, every lane must stay up and in the release set",
                                 status));
    end
    check_errors("after test mode", 0, 0, 0, 0);
  endtask

  // Writes back to back at the slave's highest rate, BREADY held high. With strobe_at_last the strobe is sampled
  // at the edge of the last write's handshake.
  task automatic write_burst(input logic [13:0] addresses[$], input logic [31:0] values[$], input bit strobe_at_last,
                             output longint strobe_edge);
    logic [1:0] responses[$];
    longint done_edges[$];
    int last;
    int aw_index;
    int w_index;
    int done_index;
    int waited;
    bit strobe_now;
    while (write_busy) @(posedge core_clk);
    write_busy = 1;
    last = addresses.size() - 1;
    aw_index = 0;
    w_index = 0;
    done_index = 0;
    waited = 0;
    strobe_edge = -1;
    axi_edge();
    @(negedge core_clk);
    awaddr = addresses[0];
    wdata = values[0];
    wstrb = 4'hF;
    awvalid = 1;
    wvalid = 1;
    bready = 1;
    forever begin
      @(posedge core_clk);

      // Handshakes at an axi_clk edge
      if (m_phase) begin
        if (awvalid && m_awready) aw_index++;
        if (wvalid && m_wready) w_index++;
        if (aw_index > done_index && w_index > done_index) begin
          done_edges.push_back(axi_edge_count);
          done_index++;
        end
        if (m_bvalid) responses.push_back(m_bresp);
      end
      if (responses.size() == addresses.size()) break;

      // READY changes only at axi_clk edges, so the last handshake is known one core edge ahead.
      strobe_now = strobe_at_last && strobe_edge < 0 && !m_phase && aw_index == last && w_index == last
                   && awvalid && m_awready && wvalid && m_wready;
      @(negedge core_clk);
      symbol_strobe = strobe_now;
      if (strobe_now) strobe_edge = cycle + 1;
      awvalid = aw_index <= last;
      wvalid = w_index <= last;
      if (awvalid) awaddr = addresses[aw_index];
      if (wvalid) wdata = values[w_index];
      waited++;
      if (waited > 400) begin
        bfe_log::error($sformatf("write burst of %0d timed out after %0d responses", addresses.size(),
                                 responses.size()));
        break;
      end
    end
    @(negedge core_clk);
    symbol_strobe = 0;
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    write_busy = 0;

    // Each response against the model, and the spacing that the burst reached
    foreach (responses[i]) begin
      if (responses[i] != model.write(addresses[i], values[i], 4'hF))
        bfe_log::error($sformatf("burst write %0d to %h: response %0d", i, addresses[i], responses[i]));
    end
    for (int i = 1; i < done_edges.size(); i++) begin
      if (done_edges[i] - done_edges[i - 1] != WRITE_SPACING)
        bfe_log::error($sformatf("burst writes %0d and %0d completed %0d axi_clk cycles apart, not at the highest rate",
                                 i - 1, i, done_edges[i] - done_edges[i - 1]));
    end
    if (strobe_at_last && strobe_edge < 0) bfe_log::error("no strobe at the last write of the burst");
    note($sformatf("burst of %0d writes, one every %0d axi_clk cycles, strobe at edge %0d", addresses.size(),
                   WRITE_SPACING, strobe_edge));
  endtask

  // Shadow writes at the highest rate into a commit, the last of them changing the tag of tone 0, with the strobe
  // in the cycle of the commit's handshake
  task automatic commit_burst(input bfe_segment segment, input bfe_segment previous,
                              output bfe_expected_symbol expected);
    logic [13:0] addresses[$];
    logic [31:0] values[$];
    longint strobe_edge;
    addresses = '{map_address(7, 1), map_address(0, 1), map_address(7, 0), ADDR_CONTROL, ADDR_LANE_ENABLE};
    values = '{entry_word1(4, 3, 1), entry_word1(4, 6, 1), entry_word0(1, 1, 0, 139), 32'h1, 32'hFF};
    wait_until(normal_strobe_time(segment, previous) - 12.0 * period);
    write_burst(addresses, values, 1, strobe_edge);
    expect_symbol(segment, 8'hFF, strobe_edge, 0, 0, expected);
  endtask

  task automatic test_axi();
    bfe_segment segment[2];
    bfe_expected_symbol expected[2];
    logic [31:0] value;
    logic [13:0] unmapped[$];
    int lane_index;
    int word;
    power_up();

    note("reset values");
    read_reg(ADDR_ID, value);
    read_reg(ADDR_CONTROL, value);
    read_reg(ADDR_LANE_ENABLE, value);
    read_reg(ADDR_LANE_ERRORS, value);
    read_reg(ADDR_BLOCK_ERRORS, value);
    check_prach_status("after reset", 0, 0);
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      read_reg(map_address(e, 0), value);
      read_reg(map_address(e, 1), value);
    end

    note("access types");
    write_reg(ADDR_ID, 32'hFFFF_FFFF);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_PRACH_STATUS, 32'hFFFF_FFFF);
    write_reg(ADDR_PRACH_LAST, 32'hFFFF_FFFF);
    read_reg(ADDR_ID, value);
    read_reg(ADDR_PRACH_LAST, value);
    write_reg(ADDR_LANE_ENABLE, 32'hFFFF_FF5A);
    read_reg(ADDR_LANE_ENABLE, value);
    write_reg(ADDR_LANE_ENABLE, 32'hFF);
    write_reg(map_address(7, 0), 32'hFFFF_FFFF);
    write_reg(map_address(7, 1), 32'hFFFF_FFFF);
    read_reg(map_address(7, 0), value);
    read_reg(map_address(7, 1), value);
    write_reg(map_address(7, 0), 32'h0);
    write_reg(map_address(7, 1), 32'h0);
    read_reg(map_address(7, 0), value);
    write_reg(ADDR_CONTROL, 32'hFFFF_FFFE);
    read_reg(ADDR_CONTROL, value);
    write_reg(ADDR_LANE_ERRORS, 32'hFFFF_FFFF);
    write_reg(ADDR_BLOCK_ERRORS, 32'hFFFF_FFFF);
    read_reg(ADDR_LANE_ERRORS, value);
    read_reg(ADDR_BLOCK_ERRORS, value);

    note("unmapped addresses and the weight window");
    unmapped = '{14'h0020, 14'h0024, 14'h00FC, 14'h0140, 14'h0200, 14'h1000, 14'h1FFC};
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], value);
      write_reg(unmapped[i], 32'hFFFF_FFFF);
    end
    read_reg(weight_address(0, 0, 0), value);
    read_reg(weight_address(7, 127, 1), value);
    read_reg(ADDR_LANE_ENABLE, value);

    note("simultaneous reads and writes");
    for (int d = 0; d < 3; d++) simultaneous(ADDR_LANE_ENABLE, (d % 2) ? 32'hFF : 32'h3C, d);
    write_reg(ADDR_LANE_ENABLE, 32'hFF);
    for (int d = 0; d < 2; d++) simultaneous(map_address(6, 1), 32'h0000_1234 + d, d);
    write_reg(ADDR_CONTROL, 32'h0, 4'hF, 3);
    read_reg(ADDR_CONTROL, value, 3);

    note("second write while the first response waits");
    overlapped_writes(map_address(6, 1), 32'h0000_0ABC, ADDR_LANE_ENABLE, 32'h3C, 6);
    overlapped_writes(ADDR_LANE_ENABLE, 32'hFF, map_address(6, 1), 32'h0000_0DEF, 3);
    read_reg(map_address(6, 1), value);
    read_reg(ADDR_LANE_ENABLE, value);

    note("weights with partial strobes");
    write_weight_set(4, WEIGHTS_RANDOM);
    for (int k = 0; k < 64; k++) begin
      lane_index = random.range(0, LANES - 1);
      word = 4 * SET_WORDS + random.range(0, SET_WORDS - 1);
      value = 32'(random.next64());
      if (random.chance(40)) value[8 * random.range(0, 3) +: 8] = 8'h80;
      write_reg(weight_address(lane_index, word, random.range(0, 1)), value, 4'(random.range(1, 14)));
    end
    wait_lanes_up(8'hFF, "before test mode");
    freeze_in_test_mode();

    note("commit pending");
    write_entry(0, 1, 0, 0, TONES, 4, 1, 1);
    write_entry(7, 1, 1, 0, 139, 4, 2, 1);
    commit();
    read_reg(ADDR_CONTROL, value);
    write_reg(map_address(1, 0), 32'h0);
    commit();
    read_reg(ADDR_BLOCK_ERRORS, value);
    write_reg(ADDR_BLOCK_ERRORS, 32'h0);
    read_reg(ADDR_BLOCK_ERRORS, value);
    wait_lanes_up(8'hFF, "after the register checks");

    segment[0] = add_symbol(new_symbol(), 10, 1);
    run_symbol(segment[0], null, 1, expected[0]);
    wait_cycles(100);
    read_reg(ADDR_CONTROL, value);
    check_errors("shadow write while pending", 0, 0, 0, 0);

    note("shadow writes and a commit at the slave's highest rate, strobe at the commit");
    segment[1] = add_symbol(new_symbol());
    commit_burst(segment[1], segment[0], expected[1]);
    settle();
    check_prach_status("occasion 3 from the burst", 0, 3, 0);
    check_errors("end of the AXI run", 0, 0, 0, 0);
  endtask

  // Lost PRACH repetitions. Every occasion lies on tones 100 to 238, where the occasion before it left its words
  // in the accumulation SRAMs, and an SRS entry on tones 0 to 7 gives the latency probe its tone 0. Lane 0 runs
  // six words ahead of the others, so a stall of lane 7 inside a symbol makes lane 0 alone overflow, and the
  // symbol is flushed before the tone at which lane 7 stalls.
  localparam int LOSS_SRS_COUNT = 8;
  localparam int LOSS_FIRST = 100;
  localparam int LOSS_COUNT = 139;
  localparam int LOSS_STALL_LANE = 7;
  localparam int LOSS_BURST = 40;
  localparam int LOSS_GAP = 60;

  typedef struct {
    bfe_segment segment;
    bit lost;
    int cut_low;
    int cut_high;
  } loss_step_t;

  loss_step_t loss_steps[$];

  task automatic setup_leading_lane(int fixed_offset);
    for (int l = 0; l < LANES; l++) begin
      skew[l] = (l == 0) ? 0 : 6;
      rx_phase[l] = real'(random.range(0, 5119)) / 1000.0;
      offset[l] = (fixed_offset >= 0) ? fixed_offset : random.range(1, 65);
      source[l] = new(l, skew[l], offset[l], random.next64(), plan);
      note($sformatf("lane %0d: skew %0d words, rx_clk phase %.3f ns, bit offset %0d", l, skew[l], rx_phase[l],
                     offset[l]));
    end
  endtask

  task automatic loss_occasion(int occasion, int repetitions);
    write_entry(0, 1, 1, LOSS_FIRST, LOSS_COUNT, 0, occasion, repetitions);
    commit();
    note($sformatf("occasion %0d of %0d repetitions committed on tones %0d to %0d", occasion, repetitions,
                   LOSS_FIRST, LOSS_FIRST + LOSS_COUNT - 1));
  endtask

  // Add a symbol to the part; its words are judged when the part ends
  function automatic void add_step(bfe_segment segment);
    real deadline;
    loss_step_t step;
    step.segment = segment;
    step.lost = 0;
    step.cut_low = TONES;
    step.cut_high = TONES;
    loss_steps.push_back(step);
    deadline = latest_arrival(segment.end_index()) + 400.0;
    if (deadline > last_deadline) last_deadline = deadline;
  endfunction

  task automatic loss_strobe(bfe_segment segment, bfe_segment previous);
    longint strobe_edge;
    fire_strobe(normal_strobe_time(segment, previous), strobe_edge);
    add_step(segment);
    note($sformatf("%s strobed at edge %0d", segment.name, strobe_edge));
  endtask

  // The last symbol of the part is lost before a tone of the window
  function automatic void mark_lost(int low, int high);
    loss_steps[loss_steps.size() - 1].lost = 1;
    loss_steps[loss_steps.size() - 1].cut_low = low;
    loss_steps[loss_steps.size() - 1].cut_high = high;
    note($sformatf("%s lost before a tone from %0d to %0d", loss_steps[loss_steps.size() - 1].segment.name, low,
                   high));
  endfunction

  // Stall lane 7 before the words of this tone. Lane 7 must already be past the previous symbol.
  function automatic void stall_at(int tone);
    source[LOSS_STALL_LANE].burst_at = 2 * tone;
    source[LOSS_STALL_LANE].burst_length = LOSS_BURST;
  endfunction

  // First tone whose second word reaches the pins of the latest lane after time t
  function automatic int tone_arriving_after(bfe_segment segment, real t);
    for (int k = 0; k < TONES; k++) if (latest_arrival(segment.data_index(2 * k + 1)) > t) return k;
    return TONES;
  endfunction

  task automatic rx_reset_all();
    busy_lanes = LANES;
    for (int l = 0; l < LANES; l++) begin
      automatic int lane_index = l;
      fork
        begin
          rx_reset_pulse(lane_index);
          busy_lanes--;
        end
      join_none
    end
    wait (busy_lanes == 0);
  endtask

  // Take every lane down by its rx reset once the latest lane holds the tone. A lane leaves the release set a
  // few rx and core cycles after its reset, and a tone is released within 120 ns of its words at the pins.
  task automatic lanes_down_at(bfe_segment segment, int tone);
    real asserted;
    wait_for_word(segment, 2 * tone);
    asserted = $realtime;
    note($sformatf("rx reset of every lane at tone %0d of %s", tone, segment.name));
    rx_reset_all();
    mark_lost(tone_arriving_after(segment, asserted - 120.0), tone_arriving_after(segment, asserted + 60.0));
    wait_lanes_up(8'hFF, $sformatf("after the rx resets in %s", segment.name));
  endtask

  // Disable every lane once the latest lane holds the tone. The lanes leave the release set at the second core
  // edge after the write's handshake. Their rx resets then clear the words that they hold, and they join again
  // while the unit is idle.
  task automatic lanes_disabled_at(bfe_segment segment, int tone);
    longint handshake;
    real leave;
    wait_for_word(segment, 2 * tone);
    note($sformatf("every lane disabled at tone %0d of %s", tone, segment.name));
    write_reg(ADDR_LANE_ENABLE, 32'h0);
    handshake = (aw_edge > w_edge) ? aw_edge : w_edge;
    leave = (real'(handshake + 2) - 0.5) * period;
    mark_lost(tone_arriving_after(segment, leave - 120.0), tone_arriving_after(segment, leave));
    rx_reset_all();
    wait_lanes_up(8'hFF, $sformatf("disabled, after the rx resets in %s", segment.name), 0);
    write_reg(ADDR_LANE_ENABLE, 32'hFF);
    wait_lanes_up(8'hFF, $sformatf("enabled again after %s", segment.name));
  endtask

  // Assert every rx reset in one instant and hold each for at least eight cycles of its own rx_clk. Meanwhile take
  // up the lane settings of the next trial: the pacing lane six words behind the others, and their rx_clk edges
  // later than its own by the delay, so that it goes down first and they follow a few core cycles later.
  task automatic rx_reset_together(int pacing, int delay_ps);
    int base;
    rx_rst_n = '0;
    base = random.range(0, 5119);
    for (int l = 0; l < LANES; l++) begin
      skew[l] = (l == pacing) ? 6 : random.range(0, 5);
      rx_phase[l] = real'((base + ((l == pacing) ? 0 : delay_ps + random.range(0, 300))) % 5120) / 1000.0;
      source[l].skew = skew[l];
    end
    busy_lanes = LANES;
    for (int l = 0; l < LANES; l++) begin
      automatic int lane_index = l;
      fork
        begin
          repeat (9) rx_fall(lane_index);
          rx_rst_n[lane_index] = 1;
          busy_lanes--;
        end
      join_none
    end
    wait (busy_lanes == 0);
  endtask

  // Wait until just before the first rx_clk rise of the lane at or after time t, so that the lane samples a reset
  // asserted then ahead of the others
  task automatic wait_before_rise(int lane, real t);
    real rise;
    rise = rx_phase[lane] + $ceil((t - rx_phase[lane]) / rx_period) * rx_period;
    wait_until(rise - 0.25);
  endtask

  // Compare the eight beam words from first on with the sums of one set of lanes
  function automatic bit shares_match(longint share_i[LANES][BEAMS], longint share_q[LANES][BEAMS],
                                      logic [7:0] lanes, beam_word_t words[$], int first);
    longint sum_i;
    longint sum_q;
    for (int b = 0; b < BEAMS; b++) begin
      sum_i = 0;
      sum_q = 0;
      for (int l = 0; l < LANES; l++) begin
        if (!lanes[l]) continue;
        sum_i += share_i[l][b];
        sum_q += share_q[l][b];
      end
      if (words[first + b].data != {32'(wrap(sum_q, 29)), 32'(wrap(sum_i, 29))}) return 0;
    end
    return 1;
  endfunction

  // Judge a captured symbol in which every lane went down. The tones released while every lane was up carry every
  // share. The last two tones sent may lack the shares of the lanes already down, which then stay out of every
  // later tone, but no tone may leave with the share of no lane. Tags and beam_tlast are those of the whole symbol.
  // Only SRS tones and occasions of one repetition are judged, since their totals are the sums themselves.
  // Returns the first tone not released, and the model goes on with that cut.
  task automatic judge_lanes_down(input string part, input bfe_segment segment, input int set, output int cut);
    bfe_model trial;
    bfe_expected_symbol whole;
    beam_word_t seen[$];
    longint sum_i[BEAMS];
    longint sum_q[BEAMS];
    longint share_i[LANES][BEAMS];
    longint share_q[LANES][BEAMS];
    logic [7:0] lanes;
    logic [7:0] kept;
    bit failed;
    bit zero;
    bit whole_match;
    int first;
    int tone;
    int tones;
    int partial;
    int first_partial;
    wait_until(latest_arrival(segment.end_index()) + 400.0);
    settle();
    scoreboard.capturing = 0;
    seen = scoreboard.captured;
    trial = model.copy();
    whole = trial.symbol_start(segment.symbol, 8'hFF, segment.name);
    lanes = 8'hFF;
    failed = 0;
    cut = 0;
    tones = 0;
    partial = 0;
    first_partial = 0;
    first = 0;
    while (!failed && first < seen.size()) begin
      if (first + BEAMS > seen.size() || first + BEAMS > whole.words.size()) begin
        bfe_log::error($sformatf("%s: word %0d is extra: %s", part, first, word_text(seen[first])));
        failed = 1;
        break;
      end
      tone = int'(whole.words[first].user[11:0]);

      // Tags, beam_tlast and consecutive cycles as in the whole symbol
      zero = 1;
      whole_match = 1;
      for (int b = 0; b < BEAMS; b++) begin
        if (seen[first + b].user != whole.words[first + b].user
            || seen[first + b].last != whole.words[first + b].last
            || (b > 0 && scoreboard.captured_edges[first + b] != scoreboard.captured_edges[first + b - 1] + 1)) begin
          bfe_log::error($sformatf("%s: word %0d is %s, expected %s", part, first + b, word_text(seen[first + b]),
                                   word_text(whole.words[first + b])));
          failed = 1;
          break;
        end
        if (seen[first + b].data != '0) zero = 0;
        if (seen[first + b].data != whole.words[first + b].data) whole_match = 0;
      end
      if (failed) break;
      if (zero) begin
        bfe_log::error($sformatf("%s: tone %0d left with I = Q = 0 on every beam, a tone that no lane read", part,
                                 tone));
        failed = 1;
        break;
      end

      // Every share, else the set of the lanes still in that gives the sums
      kept = 8'h00;
      if (whole_match && lanes == 8'hFF) begin
        kept = 8'hFF;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          trial.tone_sums(segment.symbol, 8'(1 << l), tone, set, sum_i, sum_q);
          for (int b = 0; b < BEAMS; b++) begin
            share_i[l][b] = sum_i[b];
            share_q[l][b] = sum_q[b];
          end
        end
        for (int m = 255; m > 0; m--) begin
          if ((8'(m) & ~lanes) == 0 && shares_match(share_i, share_q, 8'(m), seen, first)) begin
            kept = 8'(m);
            break;
          end
        end
      end
      if (kept == 8'h00) begin
        bfe_log::error($sformatf("%s: tone %0d matches the shares of no set of lanes %h, beam 0 %s", part, tone,
                                 lanes, word_text(seen[first])));
        failed = 1;
        break;
      end
      if (kept != 8'hFF) begin
        if (partial == 0) first_partial = tones;
        partial++;
        note($sformatf("%s: tone %0d carries the shares of lanes %h", part, tone, kept));
      end
      lanes = kept;
      tones++;
      cut = tone + 1;
      first += BEAMS;
    end
    note($sformatf("%s: %0d tones up to tone %0d, %0d of them without every lane", part, tones, cut - 1, partial));

    // The lanes go down within a few core cycles, so only the last two tones sent may lack a share
    if (partial > 0 && tones - first_partial > 2)
      bfe_log::error($sformatf("%s: a tone without every lane's share %0d tones before the last one sent", part,
                               tones - first_partial - 1));
    void'(model.symbol_start(segment.symbol, 8'hFF, segment.name, cut));
  endtask

  // Outcome class of a cut: every cut between the SRS tones and the first PRACH tone, and every cut beyond the
  // last, give one outcome.
  function automatic int cut_class(int cut);
    if (cut >= LOSS_SRS_COUNT && cut < LOSS_FIRST) return LOSS_FIRST;
    if (cut > LOSS_FIRST + LOSS_COUNT) return LOSS_FIRST + LOSS_COUNT;
    return cut;
  endfunction

  function automatic string cut_text(int cut);
    if (cut == TONES) return "no loss";
    if (cut >= LOSS_SRS_COUNT && cut <= LOSS_FIRST) return "a cut before the occasion's tones";
    if (cut >= LOSS_FIRST + LOSS_COUNT) return "a cut after the occasion's last tone";
    return $sformatf("a cut before tone %0d", cut);
  endfunction

  function automatic string word_text(beam_word_t word);
    return $sformatf("tone %0d beam %0d, tdata %h tuser %h tlast %b", int'(word.user[11:0]), int'(word.user[14:12]),
                     word.data, word.user, word.last);
  endfunction

  // Outcome classes of the cuts in a lost symbol's window
  function automatic void cut_classes(loss_step_t step, ref int classes[$]);
    bit known;
    classes.delete();
    if (!step.lost) begin
      classes.push_back(TONES);
      return;
    end
    for (int c = step.cut_low; c <= step.cut_high; c++) begin
      known = 0;
      foreach (classes[k]) if (classes[k] == cut_class(c)) known = 1;
      if (!known) classes.push_back(cut_class(c));
    end
  endfunction

  function automatic string cuts_text(int cut_a, int cut_b, int lost_b);
    if (lost_b < 0) return cut_text(cut_a);
    return {cut_text(cut_a), " then ", cut_text(cut_b)};
  endfunction

  function automatic string window_text(int lost_a, int lost_b);
    string text;
    if (lost_a < 0) return "no lost symbol";
    text = $sformatf("no cut of tones %0d to %0d", loss_steps[lost_a].cut_low, loss_steps[lost_a].cut_high);
    if (lost_b >= 0)
      text = {text, $sformatf(" and %0d to %0d", loss_steps[lost_b].cut_low, loss_steps[lost_b].cut_high)};
    return text;
  endfunction

  // Try every outcome of the lost symbols' windows (at most two lost symbols a part) on copies of the model.
  // Exactly one must give every beam word of the part, and its model goes on.
  task automatic judge_part(string part);
    int lost_a;
    int lost_b;
    int cuts_a[$];
    int cuts_b[$];
    int hits_a[$];
    int hits_b[$];
    int cut;
    bfe_model trial;
    bfe_model chosen;
    bfe_model best;
    bfe_expected_symbol expected;
    beam_word_t want[$];
    beam_word_t best_want[$];
    beam_word_t seen[$];
    int matched;
    int best_matched;
    int best_a;
    int best_b;
    int beam;
    string text;
    settle();
    scoreboard.capturing = 0;
    seen = scoreboard.captured;

    // Eight beams of a tone in consecutive cycles
    for (int i = 1; i < seen.size(); i++) begin
      beam = int'(seen[i].user[14:12]);
      if (beam != 0 && (scoreboard.captured_edges[i] != scoreboard.captured_edges[i - 1] + 1
                        || seen[i].user[11:0] != seen[i - 1].user[11:0]
                        || int'(seen[i - 1].user[14:12]) != beam - 1))
        bfe_log::error($sformatf("%s: word %0d (%s) at edge %0d does not follow beam %0d of its tone", part, i,
                                 word_text(seen[i]), scoreboard.captured_edges[i], beam - 1));
    end

    // Candidate cuts, one per outcome
    lost_a = -1;
    lost_b = -1;
    foreach (loss_steps[i]) begin
      if (!loss_steps[i].lost) continue;
      if (lost_a < 0) lost_a = i;
      else if (lost_b < 0) lost_b = i;
      else bfe_log::error($sformatf("%s: bench plan has more than two lost symbols", part));
    end
    if (lost_a >= 0) cut_classes(loss_steps[lost_a], cuts_a);
    else cuts_a.push_back(TONES);
    if (lost_b >= 0) cut_classes(loss_steps[lost_b], cuts_b);
    else cuts_b.push_back(TONES);

    // Expected stream of each candidate
    best_matched = -1;
    best_a = TONES;
    best_b = TONES;
    foreach (cuts_a[ka]) begin
      foreach (cuts_b[kb]) begin
        trial = model.copy();
        want.delete();
        foreach (loss_steps[i]) begin
          cut = (i == lost_a) ? cuts_a[ka] : (i == lost_b) ? cuts_b[kb] : TONES;
          expected = trial.symbol_start(loss_steps[i].segment.symbol, 8'hFF, loss_steps[i].segment.name, cut);
          foreach (expected.words[w]) want.push_back(expected.words[w]);
        end
        matched = 0;
        while (matched < want.size() && matched < seen.size() && want[matched] == seen[matched]) matched++;
        if (matched == want.size() && matched == seen.size()) begin
          hits_a.push_back(cuts_a[ka]);
          hits_b.push_back(cuts_b[kb]);
          chosen = trial;
        end
        if (matched > best_matched) begin
          best_matched = matched;
          best_a = cuts_a[ka];
          best_b = cuts_b[kb];
          best = trial;
          best_want = want;
        end
      end
    end

    // One outcome only
    if (hits_a.size() == 1) begin
      model = chosen;
      note($sformatf("%s: %0d beam words match the model with %s", part, seen.size(),
                     cuts_text(hits_a[0], hits_b[0], lost_b)));
    end else if (hits_a.size() > 1) begin
      model = chosen;
      bfe_log::error($sformatf("%s: %s and %s both explain the %0d beam words", part,
                               cuts_text(hits_a[0], hits_b[0], lost_b), cuts_text(hits_a[1], hits_b[1], lost_b),
                               seen.size()));
    end else begin
      model = best;
      text = $sformatf("%s: %s explains the %0d beam words; with %s,", part, window_text(lost_a, lost_b),
                       seen.size(), cuts_text(best_a, best_b, lost_b));
      if (best_matched < seen.size() && best_matched < best_want.size())
        bfe_log::error($sformatf("%s word %0d is %s, expected %s", text, best_matched,
                                 word_text(seen[best_matched]), word_text(best_want[best_matched])));
      else if (best_matched < best_want.size())
        bfe_log::error($sformatf("%s %0d words are missing from %s", text, best_want.size() - seen.size(),
                                 word_text(best_want[best_matched])));
      else
        bfe_log::error($sformatf("%s word %0d is extra: %s", text, best_matched, word_text(seen[best_matched])));
    end
    loss_steps.delete();
  endtask

  task automatic check_prach_last(string where, int occasion, int reached, bit lost);
    logic [31:0] value;
    logic [31:0] want;
    logic [1:0] response;
    bit completed;
    want = {19'b0, lost, 4'(reached), 8'(occasion)};
    axi_read(ADDR_PRACH_LAST, value, response, completed);

    // Format the error in two parts, because the simulator does not take a concatenation as a format string
    if (!completed || response != RESP_OKAY || value != want || value != model.prach_last())
      bfe_log::error({$sformatf("%s: PRACH_LAST %h response %0d, expected %h", where, value, response, want),
                      $sformatf(" (occasion %0d, REACHED %0d, LOST %b), model %h", occasion, reached, lost,
                                model.prach_last())});
    else
      note($sformatf("%s: PRACH_LAST %h (occasion %0d, REACHED %0d, LOST %b)", where, value, occasion, reached,
                     lost));
  endtask

  // Judge the part, then check its report and clear the sticky bits
  task automatic finish_part(string part, int occasion, int reached, bit lost, logic [23:0] lane_required,
                             logic [23:0] lane_allowed, logic [4:0] block_required);
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    judge_part(part);
    check_prach_last(part, occasion, reached, lost);
    if (lost) block_required[PRACH_LOST] = 1;
    check_errors(part, lane_required, lane_allowed, block_required, 0);
    write_reg(ADDR_BLOCK_ERRORS, 32'h1 << PRACH_LOST);
    axi_read(ADDR_BLOCK_ERRORS, value, response, completed);
    if (!completed || value[PRACH_LOST])
      bfe_log::error($sformatf("%s: BLOCK_ERRORS %h after the W1C write, PRACH_LOST must be clear", part, value));
  endtask

  // Trials at an occasion's last tone, each at a rise of the pacing lane's rx_clk after that tone's last word
  localparam int LAST_TONE_TRIALS = 8;
  localparam int LAST_TONE_RISE[LAST_TONE_TRIALS] = '{1, 2, 1, 2, 0, 1, 2, 3};

  task automatic test_prach_loss();
    bfe_segment first;
    bfe_segment second;
    bfe_segment third;
    bfe_segment previous;
    bfe_segment trial;
    string part;
    int count;
    int last;
    int cut;
    bit reached;
    bfe_expected_symbol expected;
    longint strobe_edge;
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    power_up();
    write_weight_set(0, WEIGHTS_RANDOM);
    read_reg(ADDR_PRACH_LAST, value);
    write_entry(1, 1, 0, 0, LOSS_SRS_COUNT, 0, 20, 1);
    loss_occasion(1, 2);
    wait_lanes_up(8'hFF, "after power-up");

    // Occasion 1 whole, its first repetition flushed only after the occasion's last tone, which costs nothing.
    // Its first repetition stays in the words of tones 100 to 238. Every cut beyond tone 238 has the outcome of a
    // whole symbol, so the model takes the symbol whole.
    first = add_symbol(new_symbol(), 10, 1);
    stall_at(1500);
    run_symbol(first, null, 1, expected);
    second = add_symbol(new_symbol(), LOSS_GAP);
    wait_for_word(first, 4000);
    check_errors("occasion 1, repetition 1 flushed at tone 1500", 24'h00_0001, 24'h00_0001, 5'b00100, 0);
    run_symbol(second, first, 0, expected);
    settle();
    check_prach_last("occasion 1, repetition 1 of 2 flushed after the occasion", 1, 2, 0);
    check_errors("occasion 1", 0, 0, 0, 0);
    previous = second;

    // First repetition flushed before the occasion's tones
    loss_occasion(2, 3);
    scoreboard.start_capture();
    first = add_symbol(new_symbol());
    stall_at(50);
    loss_strobe(first, previous);
    mark_lost(42, 50);
    second = add_symbol(new_symbol(), LOSS_GAP);
    wait_for_word(first, 3000);
    check_errors("occasion 2, repetition 1 flushed", 24'h00_0001, 24'h00_0001, 5'b00100, 0);
    check_prach_last("occasion 2 running", 1, 2, 0);
    loss_strobe(second, first);
    third = add_symbol(new_symbol());
    loss_strobe(third, second);
    judge_part("occasion 2, repetition 1 of 3 flushed before the occasion");
    check_prach_last("occasion 2", 2, 2, 1);

    // PRACH_LOST clears only where a one is written with byte 0, and PRACH_LAST takes no write
    read_reg(ADDR_BLOCK_ERRORS, value);
    if (value[PRACH_LOST] != 1) bfe_log::error($sformatf("occasion 2: BLOCK_ERRORS %h, PRACH_LOST not set", value));
    write_reg(ADDR_BLOCK_ERRORS, 32'h0000_000F);
    read_reg(ADDR_BLOCK_ERRORS, value);
    if (value[PRACH_LOST] != 1)
      bfe_log::error($sformatf("occasion 2: BLOCK_ERRORS %h after a write of 0000000F, PRACH_LOST must stay set",
                               value));
    write_reg(ADDR_BLOCK_ERRORS, 32'h0000_0010, 4'b1110);
    read_reg(ADDR_BLOCK_ERRORS, value);
    if (value[PRACH_LOST] != 1)
      bfe_log::error($sformatf("occasion 2: BLOCK_ERRORS %h after a write without byte 0, PRACH_LOST must stay set",
                               value));
    write_reg(ADDR_BLOCK_ERRORS, 32'h0000_0010);
    read_reg(ADDR_BLOCK_ERRORS, value);
    if (value != 0) bfe_log::error($sformatf("occasion 2: BLOCK_ERRORS %h after the W1C write, expected 0", value));
    axi_write(ADDR_PRACH_LAST, 32'h0000_0000, 4'hF, response, completed);
    if (!completed || response != RESP_OKAY)
      bfe_log::error($sformatf("write to PRACH_LAST: completed %b, response %0d, expected OKAY", completed, response));
    check_prach_last("occasion 2 after a write of zero to PRACH_LAST", 2, 2, 1);
    axi_write(ADDR_PRACH_LAST, 32'hFFFF_FFFF, 4'hF, response, completed);
    if (!completed || response != RESP_OKAY)
      bfe_log::error($sformatf("write to PRACH_LAST: completed %b, response %0d, expected OKAY", completed, response));
    check_prach_last("occasion 2 after a write of ones to PRACH_LAST", 2, 2, 1);
    check_errors("occasion 2", 0, 0, 0, 0);
    previous = third;

    // First repetition flushed inside the occasion's tones
    loss_occasion(3, 2);
    scoreboard.start_capture();
    first = add_symbol(new_symbol());
    stall_at(170);
    loss_strobe(first, previous);
    mark_lost(162, 170);
    second = add_symbol(new_symbol(), LOSS_GAP);
    wait_for_word(first, 3000);
    check_errors("occasion 3, repetition 1 flushed", 24'h00_0001, 24'h00_0001, 5'b00100, 0);
    check_prach_last("occasion 3 running", 2, 2, 1);
    loss_strobe(second, first);
    finish_part("occasion 3, repetition 1 of 2 flushed inside the occasion", 3, 1, 1, 0, 0, 0);
    previous = second;

    // First repetition abandoned before the occasion's tones, every lane down
    loss_occasion(4, 2);
    scoreboard.start_capture();
    first = add_symbol(new_symbol());
    loss_strobe(first, previous);
    lanes_down_at(first, 40);
    second = add_symbol(new_symbol());
    check_errors("occasion 4, repetition 1 abandoned", 24'hFF_0000, 24'hFF_0000, 0, 0);
    check_prach_last("occasion 4 running", 3, 1, 1);
    loss_strobe(second, first);
    finish_part("occasion 4, repetition 1 of 2 abandoned before the occasion", 4, 1, 1, 0, 0, 0);
    previous = second;

    // First repetition abandoned inside the occasion's tones, every lane disabled
    loss_occasion(5, 2);
    scoreboard.start_capture();
    first = add_symbol(new_symbol());
    loss_strobe(first, previous);
    lanes_disabled_at(first, 180);
    second = add_symbol(new_symbol());
    check_errors("occasion 5, repetition 1 abandoned", 24'hFF_0000, 24'hFF_00FF, 0, 0);
    check_prach_last("occasion 5 running", 4, 1, 1);
    loss_strobe(second, first);
    finish_part("occasion 5, repetition 1 of 2 abandoned inside the occasion", 5, 1, 1, 0, 0, 0);
    previous = second;

    // Middle repetition flushed inside the occasion's tones
    loss_occasion(6, 3);
    scoreboard.start_capture();
    first = add_symbol(new_symbol());
    loss_strobe(first, previous);
    second = add_symbol(new_symbol());
    wait_until(latest_arrival(first.end_index()) + 10.0);
    stall_at(200);
    loss_strobe(second, first);
    mark_lost(192, 200);
    third = add_symbol(new_symbol(), LOSS_GAP);
    wait_for_word(second, 3000);
    check_errors("occasion 6, repetition 2 flushed", 24'h00_0001, 24'h00_0001, 5'b00100, 0);
    check_prach_last("occasion 6 running", 5, 1, 1);
    loss_strobe(third, second);
    finish_part("occasion 6, repetition 2 of 3 flushed inside the occasion", 6, 2, 1, 0, 0, 0);
    previous = third;

    // Last repetition abandoned inside the occasion's tones, every lane disabled
    loss_occasion(7, 2);
    scoreboard.start_capture();
    first = add_symbol(new_symbol());
    loss_strobe(first, previous);
    second = add_symbol(new_symbol());
    loss_strobe(second, first);
    check_prach_last("occasion 7 running", 6, 2, 1);
    lanes_disabled_at(second, 150);
    finish_part("occasion 7, repetition 2 of 2 abandoned inside the occasion", 7, 1, 1, 24'hFF_0000, 24'hFF_00FF, 0);
    previous = second;

    // Only repetition flushed inside the occasion's tones
    loss_occasion(8, 1);
    scoreboard.start_capture();
    first = add_symbol(new_symbol());
    stall_at(120);
    loss_strobe(first, previous);
    mark_lost(112, 120);
    finish_part("occasion 8, its only repetition flushed inside the occasion", 8, 0, 1, 24'h00_0001, 24'h00_0001,
                5'b00100);
    previous = first;

    // Two losses in one occasion: repetition 1 flushed inside the occasion's tones, repetition 2 abandoned before
    // them with every lane down
    loss_occasion(9, 3);
    scoreboard.start_capture();
    first = add_symbol(new_symbol());
    stall_at(130);
    loss_strobe(first, previous);
    mark_lost(122, 130);
    second = add_symbol(new_symbol(), LOSS_GAP);
    wait_for_word(first, 3000);
    check_errors("occasion 9, repetition 1 flushed", 24'h00_0001, 24'h00_0001, 5'b00100, 0);
    check_prach_last("occasion 9 running", 8, 0, 1);
    loss_strobe(second, first);
    lanes_down_at(second, 40);
    third = add_symbol(new_symbol());
    check_errors("occasion 9, repetition 2 abandoned", 24'hFF_0000, 24'hFF_0000, 0, 0);
    loss_strobe(third, second);
    finish_part("occasion 9, repetition 1 of 3 flushed inside and repetition 2 abandoned before the occasion", 9, 1, 1,
                0, 0, 0);
    previous = third;

    // Last repetition flushed before the occasion's tones
    loss_occasion(10, 2);
    scoreboard.start_capture();
    first = add_symbol(new_symbol());
    loss_strobe(first, previous);
    second = add_symbol(new_symbol());
    wait_until(latest_arrival(first.end_index()) + 10.0);
    stall_at(60);
    loss_strobe(second, first);
    mark_lost(52, 60);
    finish_part("occasion 10, repetition 2 of 2 flushed before the occasion", 10, 1, 1, 24'h00_0001, 24'h00_0001,
                5'b00100);
    previous = second;

    // Flush while the unit is idle and armed: lane 7 stops after the first word of the strobed symbol, lane 0
    // overflows, and the kept arm starts the next symbol, which has no strobe of its own.
    loss_occasion(11, 2);
    scoreboard.start_capture();
    first = add_symbol(new_symbol());
    loss_strobe(first, previous);
    second = add_symbol(new_symbol());
    wait_until(latest_arrival(first.end_index()) + 10.0);
    source[LOSS_STALL_LANE].burst_at = 1;
    source[LOSS_STALL_LANE].burst_length = LOSS_BURST;
    fire_strobe(normal_strobe_time(second, first), strobe_edge);
    note($sformatf("%s strobed at edge %0d, lane %0d stops after its first word", second.name, strobe_edge,
                   LOSS_STALL_LANE));
    third = add_symbol(new_symbol(), LOSS_GAP);
    wait_for_word(second, 3000);
    check_errors("occasion 11, strobed symbol flushed before its start", 24'h00_0001, 24'h00_0001, 5'b00100, 0);
    check_prach_last("occasion 11 running", 10, 1, 1);
    wait_until(latest_arrival(third.data_index(0)));
    add_step(third);
    note($sformatf("%s expected to start on the kept arm", third.name));
    finish_part("occasion 11, flush while idle and armed", 11, 2, 0, 0, 0, 0);
    check_errors("after the flush while idle and armed", 0, 0, 0, 0);

    // Occasions of one repetition, with every rx reset together around the time that the occasion's last tone
    // reaches the pins, the lane that paces the release first. A last tone that reaches no lane is not sent, and
    // the repetition is then lost at that tone.
    note("every rx reset together at the last tone of an occasion, the pacing lane first");
    rx_reset_together(0, TOGETHER_DELAY_PS[0]);
    wait_lanes_up(8'hFF, "before the last-tone trials");
    previous = third;
    for (int k = 0; k < LAST_TONE_TRIALS; k++) begin
      count = 24 + 8 * k;
      last = LOSS_FIRST + count - 1;
      part = $sformatf("occasion %0d on tones %0d to %0d, every rx reset together, lane %0d first by %0d ps", 12 + k,
                       LOSS_FIRST, last, k % LANES, TOGETHER_DELAY_PS[k % 4]);
      write_entry(0, 1, 1, LOSS_FIRST, count, 0, 12 + k, 1);
      commit();
      trial = add_symbol(new_symbol(), 10);
      trial.shorten(2 * (last + 80));
      scoreboard.start_capture();
      fire_strobe(normal_strobe_time(trial, previous), strobe_edge);
      wait_before_rise(k % LANES, latest_arrival(trial.data_index(2 * last + 1))
                                  + real'(LAST_TONE_RISE[k]) * rx_period - 0.5);
      note($sformatf("%s: %s strobed at edge %0d, every rx reset asserted %.2f ns after tone %0d at the pins", part,
                     trial.name, strobe_edge, $realtime - latest_arrival(trial.data_index(2 * last + 1)), last));
      rx_reset_together((k + 1) % LANES, TOGETHER_DELAY_PS[(k + 1) % 4]);
      wait_lanes_up(8'hFF, part);
      judge_lanes_down(part, trial, 0, cut);
      reached = cut > last;
      check_prach_last(part, 12 + k, reached, !reached);
      check_errors(part, 24'hFF_0000, 24'hFF_0000, reached ? 5'b00000 : 5'b10000, 0);
      write_reg(ADDR_BLOCK_ERRORS, 32'h1 << PRACH_LOST);
      previous = trial;
    end
    check_errors("end of the lost repetition run", 0, 0, 0, 0);
  endtask

  // Lane 6 disabled between symbols 0 and 1 and enabled again between symbols 2 and 3. While it is out it is not
  // read, so it holds the first 16 words of symbol 1 and overflows. Symbol 3 may then run with every lane or
  // without lane 6, or be dropped by a flush, but no tone may mix samples of two symbols. From symbol 4 on every
  // tone carries every lane. Each round takes new skews and phases, with lane 6 five words behind the earliest
  // lane, and the last round has lane 6 ahead of the others.
  localparam int REENABLE_LANE = 6;
  localparam logic [7:0] REENABLE_WITHOUT = 8'hBF;
  localparam int REENABLE_GAP = 300;
  localparam int REENABLE_SET = 0;
  localparam int REENABLE_SYMBOLS = 6;

  // Rounds with lane 6 behind, +rounds=N, followed by one with lane 6 ahead
  int reenable_rounds = 3;
  string reenable_outcomes[$];

  // Lane 6 five words and up to 0.6 ns behind the earliest other lane, or ahead of every other lane by two to
  // four words
  task automatic draw_reenable_lanes(bit leads);
    int zero_lane;
    real earliest;
    real target;
    for (int l = 0; l < LANES; l++) offset[l] = random.range(1, 65);
    if (leads) begin
      skew[REENABLE_LANE] = 0;
      rx_phase[REENABLE_LANE] = real'(random.range(0, 1000)) / 1000.0;
      for (int l = 0; l < LANES; l++) begin
        if (l == REENABLE_LANE) continue;
        skew[l] = random.range(2, 4);
        rx_phase[l] = real'(random.range(int'(rx_phase[REENABLE_LANE] * 1000.0), 5119)) / 1000.0;
      end
    end else begin
      zero_lane = (REENABLE_LANE + random.range(1, LANES - 1)) % LANES;
      earliest = 1.0e9;
      for (int l = 0; l < LANES; l++) begin
        if (l == REENABLE_LANE) continue;
        skew[l] = (l == zero_lane) ? 0 : random.range(0, 4);
        rx_phase[l] = real'(random.range(0, 5119)) / 1000.0;
        if (rx_phase[l] + real'(skew[l]) * rx_period < earliest) earliest = rx_phase[l] + real'(skew[l]) * rx_period;
      end
      target = earliest + 5.0 * rx_period + real'(random.range(0, 600)) / 1000.0;
      skew[REENABLE_LANE] = int'($floor(target / rx_period));
      rx_phase[REENABLE_LANE] = target - real'(skew[REENABLE_LANE]) * rx_period;
    end
  endtask

  // Lead of lane 6 at the pins over the earliest other lane, negative when it trails
  function automatic real reenable_lead();
    real earliest;
    earliest = 1.0e9;
    for (int l = 0; l < LANES; l++) begin
      if (l == REENABLE_LANE) continue;
      if (rx_phase[l] + real'(skew[l]) * rx_period < earliest) earliest = rx_phase[l] + real'(skew[l]) * rx_period;
    end
    return earliest - (rx_phase[REENABLE_LANE] + real'(skew[REENABLE_LANE]) * rx_period);
  endfunction

  task automatic setup_reenable_lanes(int fixed_offset);
    draw_reenable_lanes(0);
    for (int l = 0; l < LANES; l++) begin
      if (fixed_offset >= 0) offset[l] = fixed_offset;
      source[l] = new(l, skew[l], offset[l], random.next64(), plan);
      note($sformatf("lane %0d: skew %0d words, rx_clk phase %.3f ns, bit offset %0d", l, skew[l], rx_phase[l],
                     offset[l]));
    end
  endtask

  // Wait until the last tone of a symbol has left, or until its deadline
  task automatic wait_symbol_left(bfe_segment segment, bfe_expected_symbol expected);
    real limit;
    wait_for_word(segment, DATA_WORDS - 1);
    limit = latest_arrival(segment.end_index()) + 400.0;
    while (expected.remaining() > 0 && $realtime < limit) wait_cycles(8);
    note($sformatf("%s: %0d of %0d beam words out", segment.name, expected.next, expected.words.size()));
  endtask

  // Write LANE_ENABLE between two symbols. The release set takes it at the third core edge after the handshake,
  // which must come before the next symbol's marker reaches the pins of the earliest lane.
  task automatic write_lane_enable(logic [7:0] lanes, bfe_segment next);
    longint handshake;
    real effect;
    real marker;
    write_reg(ADDR_LANE_ENABLE, {24'h0, lanes});
    handshake = (aw_edge > w_edge) ? aw_edge : w_edge;
    effect = (real'(handshake + 3) - 0.5) * period;
    marker = earliest_arrival(next.start) - rx_period;
    note($sformatf("LANE_ENABLE %h written, in effect at %.3f us, %.0f ns before the marker of %s", lanes,
                   effect / 1000.0, marker - effect, next.name));
    if (effect >= marker)
      bfe_log::error($sformatf("bench plan: LANE_ENABLE %h in effect at %.3f us, after the marker of %s at %.3f us",
                               lanes, effect / 1000.0, next.name, marker / 1000.0));
  endtask

  // Whether a tone left as the sums without lane 6 plus lane 6's products of the same tone of another symbol
  function automatic bit tone_mixes(bfe_symbol symbol, bfe_symbol other, int tone, beam_word_t words[$],
                                    int first);
    longint sum_i[BEAMS];
    longint sum_q[BEAMS];
    longint share_i[BEAMS];
    longint share_q[BEAMS];
    model.tone_sums(symbol, REENABLE_WITHOUT, tone, REENABLE_SET, sum_i, sum_q);
    model.tone_sums(other, 8'(1 << REENABLE_LANE), tone, REENABLE_SET, share_i, share_q);
    for (int b = 0; b < BEAMS; b++) begin
      if (words[first + b].data != {32'(wrap(sum_q[b] + share_q[b], 29)), 32'(wrap(sum_i[b] + share_i[b], 29))})
        return 0;
    end
    return 1;
  endfunction

  // Judge the captured words of the symbol after the enable. Every tone must carry one lane set, all eight lanes
  // or every lane but lane 6, the same for the whole symbol. The symbol may also be cut or dropped by a flush.
  task automatic judge_reenabled(input string where, input bfe_segment segment, input bfe_segment earlier[$],
                                 output string outcome, output bit flushed);
    logic [7:0] sets[2];
    bfe_model trial;
    bfe_expected_symbol whole[2];
    beam_word_t seen[$];
    bit fits[2];
    bit tags_ok;
    int chosen;
    int first;
    int tone;
    int tones;
    int wrong;
    string cause;
    sets[0] = 8'hFF;
    sets[1] = REENABLE_WITHOUT;
    wait_until(latest_arrival(segment.end_index()) + 400.0);
    scoreboard.capturing = 0;
    seen = scoreboard.captured;
    for (int s = 0; s < 2; s++) begin
      trial = model.copy();
      whole[s] = trial.symbol_start(segment.symbol, sets[s], segment.name);
    end
    chosen = -1;
    tones = 0;
    wrong = 0;
    first = 0;
    while (first < seen.size()) begin
      if (first + BEAMS > seen.size() || first + BEAMS > whole[0].words.size()) begin
        bfe_log::error($sformatf("%s: %s word %0d is extra or ends inside a tone: %s", where, segment.name, first,
                                 word_text(seen[first])));
        wrong++;
        break;
      end
      tone = int'(whole[0].words[first].user[11:0]);

      // Check tags, beam_tlast and consecutive cycles
      tags_ok = 1;
      for (int b = 0; b < BEAMS; b++) begin
        if (seen[first + b].user != whole[0].words[first + b].user
            || seen[first + b].last != whole[0].words[first + b].last
            || (b > 0 && scoreboard.captured_edges[first + b] != scoreboard.captured_edges[first + b - 1] + 1)) begin
          bfe_log::error($sformatf("%s: %s word %0d is %s, expected %s", where, segment.name, first + b,
                                   word_text(seen[first + b]), word_text(whole[0].words[first + b])));
          tags_ok = 0;
          break;
        end
      end
      if (!tags_ok) begin
        wrong++;
        break;
      end

      // Match the tone against each lane set
      for (int s = 0; s < 2; s++) begin
        fits[s] = 1;
        for (int b = 0; b < BEAMS; b++)
          if (seen[first + b].data != whole[s].words[first + b].data) fits[s] = 0;
      end
      if (chosen < 0 && fits[0]) chosen = 0;
      else if (chosen < 0 && fits[1]) chosen = 1;
      if (chosen < 0 || !fits[chosen]) begin
        wrong++;
        if (wrong <= 3) begin
          cause = "";
          foreach (earlier[k]) begin
            if (cause == "" && tone_mixes(segment.symbol, earlier[k].symbol, tone, seen, first))
              cause = $sformatf(", the sums without lane %0d plus its products of tone %0d of %s", REENABLE_LANE,
                                tone, earlier[k].name);
          end
          if (chosen >= 0 && fits[1 - chosen])
            cause = $sformatf(", lanes %h where the symbol began with lanes %h", sets[1 - chosen], sets[chosen]);
          for (int b = 0; b < BEAMS; b++) begin
            if (chosen >= 0 && seen[first + b].data == whole[chosen].words[first + b].data) continue;
            bfe_log::error($sformatf("%s: %s tone %0d beam %0d: tdata %h, expected %h with every lane or %h %s%0d%s",
                                     where, segment.name, tone, b, seen[first + b].data,
                                     whole[0].words[first + b].data, whole[1].words[first + b].data,
                                     "without lane ", REENABLE_LANE, cause));
          end
        end
      end
      tones++;
      first += BEAMS;
    end
    if (wrong > 3)
      bfe_log::error($sformatf("%s: %s has %0d tones that match no single lane set, only the first 3 are listed",
                               where, segment.name, wrong));

    // Name the outcome, and let the model go on with it
    flushed = 0;
    if (seen.size() == 0) begin
      outcome = "dropped";
      flushed = 1;
    end else if (chosen < 0) begin
      outcome = $sformatf("%0d of %0d tones out, none of them from one lane set", tones, TONES);
    end else begin
      outcome = $sformatf("lanes %h", sets[chosen]);
      if (tones < TONES) begin
        outcome = $sformatf("%s, cut after %0d tones", outcome, tones);
        flushed = 1;
      end
      if (wrong > 0) outcome = $sformatf("%s, %0d tones from neither lane set", outcome, wrong);
      void'(model.symbol_start(segment.symbol, sets[chosen], segment.name, tones));
    end
    note($sformatf("%s: %s: %s", where, segment.name, outcome));
  endtask

  task automatic reenable_round(int round, bit leads);
    string where;
    bfe_segment segment[REENABLE_SYMBOLS];
    bfe_expected_symbol expected[REENABLE_SYMBOLS];
    bfe_segment earlier[$];
    longint strobe_edge;
    string outcome;
    bit flushed;
    int errors_before;
    real deadline;
    logic [31:0] value;
    string direction;
    where = $sformatf("round %0d", round);
    errors_before = bfe_log::errors;
    direction = leads ? "leads" : "trails";
    note($sformatf("%s: lane %0d %s the earliest other lane by %.2f ns", where, REENABLE_LANE, direction,
                   leads ? reenable_lead() : -reenable_lead()));
    note($sformatf("%s: symbols 0 to 5 of the round are symbols %0d to %0d", where, symbol_count, symbol_count + 5));

    // Symbol 0 with every lane, probing the latency
    segment[0] = add_symbol(new_symbol(), REENABLE_GAP, 1);
    run_symbol(segment[0], null, 1, expected[0]);
    segment[1] = add_symbol(new_symbol(), REENABLE_GAP);

    // Take lane 6 out between symbols 0 and 1
    wait_symbol_left(segment[0], expected[0]);
    write_lane_enable(REENABLE_WITHOUT, segment[1]);

    // Run symbols 1 and 2 without lane 6, which fills and overflows
    run_symbol(segment[1], segment[0], 0, expected[1], REENABLE_WITHOUT);
    segment[2] = add_symbol(new_symbol(), REENABLE_GAP);
    wait_for_word(segment[1], 3000);
    check_status_running($sformatf("%s, %s without lane %0d", where, segment[1].name, REENABLE_LANE),
                         REENABLE_WITHOUT);
    wait_symbol_left(segment[1], expected[1]);
    check_errors($sformatf("%s, %s without lane %0d", where, segment[1].name, REENABLE_LANE),
                 24'(1 << REENABLE_LANE), 24'(1 << REENABLE_LANE), 0, 0);
    run_symbol(segment[2], segment[1], 0, expected[2], REENABLE_WITHOUT);
    segment[3] = add_symbol(new_symbol(), REENABLE_GAP);
    wait_symbol_left(segment[2], expected[2]);
    check_errors($sformatf("%s, %s without lane %0d", where, segment[2].name, REENABLE_LANE), 0,
                 24'(1 << REENABLE_LANE), 0, 0);

    // Enable lane 6 again, then judge symbol 3 on its captured words
    write_lane_enable(8'hFF, segment[3]);
    scoreboard.start_capture();
    fire_strobe(normal_strobe_time(segment[3], segment[2]), strobe_edge);
    note($sformatf("%s strobed at edge %0d, lane %0d enabled again", segment[3].name, strobe_edge, REENABLE_LANE));
    deadline = latest_arrival(segment[3].end_index()) + 400.0;
    if (deadline > last_deadline) last_deadline = deadline;
    segment[4] = add_symbol(new_symbol(), REENABLE_GAP);
    earlier.push_back(segment[1]);
    earlier.push_back(segment[2]);
    judge_reenabled(where, segment[3], earlier, outcome, flushed);

    // Lane 6 can join the set while it still holds the words of symbol 1, and the strobe window counts them, so
    // STROBE_ERROR is allowed for this strobe alone. It is noted in the outcome.
    read_reg(ADDR_BLOCK_ERRORS, value);
    if (value[STROBE_ERROR]) begin
      note($sformatf("%s: STROBE_ERROR set, %s was strobed early inside its window", where, segment[3].name));
      outcome = {outcome, ", STROBE_ERROR"};
    end
    check_errors($sformatf("%s, %s after the enable", where, segment[3].name), 0, 24'h00_00FF,
                 flushed ? 5'b00100 : 5'b00000, 5'b00101);

    // Run symbols 4 and 5 with every lane
    run_symbol(segment[4], segment[3], 0, expected[4]);
    segment[5] = add_symbol(new_symbol(), REENABLE_GAP);
    wait_for_word(segment[4], 3000);
    check_status_running($sformatf("%s, %s with every lane", where, segment[4].name), 8'hFF);
    run_symbol(segment[5], segment[4], 0, expected[5]);
    settle();
    check_errors($sformatf("end of %s", where), 0, 0, 0, 0);
    reenable_outcomes.push_back($sformatf("%s (%s to %0d): lane %0d %s by %.2f ns, symbol 3: %s, %0d errors", where,
                                          segment[0].name, segment[0].symbol.id + 5, REENABLE_LANE, direction,
                                          leads ? reenable_lead() : -reenable_lead(),
                                          outcome, bfe_log::errors - errors_before));
  endtask

  // After another run, the rounds start from that run's state with a new map and new lane settings
  task automatic test_reenable(bit after_other = 0);
    bit leads;
    if (after_other) begin
      note("re-enable rounds after the run before");
      write_reg(ADDR_LANE_ENABLE, 32'hFF);
      clear_map();
    end else begin
      power_up();
    end
    write_weight_set(REENABLE_SET, WEIGHTS_RANDOM);
    write_entry(0, 1, 0, 0, TONES, REENABLE_SET, 1, 1);
    commit();
    wait_lanes_up(8'hFF, "after power-up");
    for (int round = 0; round <= reenable_rounds; round++) begin
      leads = round > 0 && round == reenable_rounds;
      if (round > 0 || after_other) begin
        draw_reenable_lanes(leads);
        relock_lanes($sformatf("round %0d", round));
        wait_lanes_up(8'hFF, $sformatf("round %0d", round));
        check_errors($sformatf("round %0d after the rx resets", round), 0, 24'hFF_0000, 0, 0);
      end
      reenable_round(round, leads);
    end
    foreach (reenable_outcomes[i]) $display("REENABLE %s", reenable_outcomes[i]);
  endtask
