// Lane partition testbench
module bfe_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bfe_model_pkg::*;
  import bfe_tb_pkg::*;

  localparam int BUFFER_WORDS = 16;
  localparam int TONE_SPACING = 8;
  localparam int WEIGHT_DELAY = 3;
  localparam int PSUM_DELAY = 10;
  localparam int PSUM_BEAMS = 8;

  // Ports
  logic        core_clk = 0;
  logic        rx_clk = 0;
  logic        scan_clk = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic        core_reset = 1;
  logic        rx_rst_n = 0;
  logic [65:0] rx_data = '0;
  logic        cmd_read = 0;
  logic        cmd_tagged = 0;
  logic        cmd_flush = 0;
  logic [63:0] weight_data = '0;
  logic        status_up;
  logic        status_locked;
  logic [4:0]  status_words;
  logic        status_sos;
  logic        status_flushing;
  logic        status_overflow;
  logic        status_underflow;
  logic [51:0] psum_data;
  logic        psum_valid;

  bfe_lane dut (
      .core_clk(core_clk),
      .rx_clk(rx_clk),
      .scan_clk(scan_clk),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .core_reset(core_reset),
      .rx_rst_n(rx_rst_n),
      .rx_data(rx_data),
      .cmd_read(cmd_read),
      .cmd_tagged(cmd_tagged),
      .cmd_flush(cmd_flush),
      .weight_data(weight_data),
      .status_up(status_up),
      .status_locked(status_locked),
      .status_words(status_words),
      .status_sos(status_sos),
      .status_flushing(status_flushing),
      .status_overflow(status_overflow),
      .status_underflow(status_underflow),
      .psum_data(psum_data),
      .psum_valid(psum_valid)
  );

  // Run settings
  int        seed = 1;
  real       period = 0.8888;
  real       rx_period = 5.12;
  real       rx_phase = 0.0;
  int        offset = 1;
  real       watchdog_us = 20.0;
  bit        setup_done = 0;
  bfe_random random;

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void note(string message);
    $display("[%9.3f us] %s", now_us(), message);
  endfunction

  // Clocks
  longint cycle = 0;

  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(period / 2.0);
      cycle++;
      core_clk = 1;
      #(period / 2.0);
      core_clk = 0;
    end
  end

  initial begin : scan_clock
    wait (setup_done);
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Lane source: idles unless the bench has queued a marker or data
  typedef enum int {
    ITEM_IDLE,
    ITEM_MARKER,
    ITEM_DATA
  } item_kind_t;

  item_kind_t      line_kind[$];
  logic [63:0]     line_payload[$];
  bfe_lane_encoder encoder;

  function automatic logic [65:0] next_line_word();
    item_kind_t kind;
    logic [63:0] payload;
    logic [65:0] block;
    kind = ITEM_IDLE;
    payload = '0;
    if (line_kind.size() > 0) begin
      kind = line_kind.pop_front();
      payload = line_payload.pop_front();
    end
    case (kind)
      ITEM_MARKER: block = encoder.marker_block();
      ITEM_DATA: block = encoder.data_block(payload);
      default: block = encoder.idle_block();
    endcase
    return encoder.frame(block);
  endfunction

  initial begin : rx_clock
    wait (setup_done);
    #(rx_phase);
    forever begin
      rx_clk = 1;
      #(rx_period / 2.0);
      rx_clk = 0;
      rx_data = next_line_word();
      #(rx_period / 2.0);
    end
  end

  // Expected lane state
  logic [63:0] held_words[$];
  logic [51:0] psum_expected[longint];
  bit          psum_unchecked[longint];
  logic [63:0] weight_at[longint];
  longint      underflow_allowed_to = -1;
  bit          checks_on = 0;
  bit          empty_expected = 0;
  bit          head_is_sos = 0;

  // Inputs driven for the coming edge, and what the last edge sampled
  int          reset_cycles_left = 0;
  bit          reset_driven = 1;
  bit          reset_sampled = 0;
  bit          down_command_driven = 0;
  bit          down_command_sampled = 0;
  bit          read_request = 0;
  bit          read_request_tagged = 0;
  logic [SET_WORDS-1:0][63:0] read_request_weights;
  longint      last_read_edge = -100;
  longint      read_edges[$];

  // Counts for the log
  int          tones_read = 0;
  int          beams_checked = 0;
  int          down_commands = 0;
  int          boundary_commands = 0;
  int          core_resets = 0;

  // Partial sum of one beam, from the specification's MAC schedule
  function automatic logic [51:0] beam_sum(logic [63:0] word0, logic [63:0] word1,
                                           logic [SET_WORDS-1:0][63:0] weights, int beam);
    logic [31:0] sample;
    longint sum_i;
    longint sum_q;
    longint sample_i;
    longint sample_q;
    longint weight_i;
    longint weight_q;
    int unit;
    int mac_cycle;
    sum_i = 0;
    sum_q = 0;
    unit = beam % 4;
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      case (antenna)
        0: sample = word0[31:0];
        1: sample = word0[63:32];
        2: sample = word1[31:0];
        default: sample = word1[63:32];
      endcase
      mac_cycle = 4 * (beam / 4) + antenna;
      sample_i = longint'($signed(sample[15:0]));
      sample_q = longint'($signed(sample[31:16]));
      weight_i = longint'($signed(weights[mac_cycle][16 * unit +: 8]));
      weight_q = longint'($signed(weights[mac_cycle][16 * unit + 8 +: 8]));
      sum_i += sample_i * weight_i - sample_q * weight_q;
      sum_q += sample_i * weight_q + sample_q * weight_i;
    end
    return {26'(sum_q), 26'(sum_i)};
  endfunction

  // Record the words, weights and beams of a read sampled at edge T
  function automatic void schedule_read(longint t, bit use_tag, logic [SET_WORDS-1:0][63:0] weights);
    logic [63:0] word0;
    logic [63:0] word1;
    word0 = held_words.pop_front();
    word1 = held_words.pop_front();
    if (use_tag) begin
      for (int c = 0; c < SET_WORDS; c++) weight_at[t + WEIGHT_DELAY + c] = weights[c];
      for (int b = 0; b < PSUM_BEAMS; b++) psum_expected[t + PSUM_DELAY + b] = beam_sum(word0, word1, weights, b);
    end
    last_read_edge = t;
    read_edges.push_back(t);
    head_is_sos = 0;
    tones_read++;
  endfunction

  // Outputs after edge `cycle`, seen in mid-cycle
  function automatic void check_outputs();
    longint k;
    k = cycle;
    reset_sampled = reset_driven;
    down_command_sampled = down_command_driven;
    if (!checks_on) begin
      if (!reset_sampled) return;
      checks_on = 1;
    end

    // Partial sums
    if (psum_unchecked.exists(k)) begin
      psum_unchecked.delete(k);
      if (psum_expected.exists(k)) psum_expected.delete(k);
    end else if (psum_expected.exists(k)) begin
      if (psum_valid !== 1'b1 || psum_data !== psum_expected[k])
        bfe_log::error($sformatf("edge %0d: psum_valid %b psum_data %h, expected valid with %h", k, psum_valid,
                                 psum_data, psum_expected[k]));
      psum_expected.delete(k);
      beams_checked++;
    end else if (psum_valid !== 1'b0 || psum_data !== '0) begin
      bfe_log::error($sformatf("edge %0d: psum_valid %b psum_data %h where no beam is due", k, psum_valid, psum_data));
    end

    // Status in a core reset and until the next marker is written
    if (reset_sampled) begin
      empty_expected = 1;
      head_is_sos = 0;
      if (status_up !== 1'b0 || status_words !== 5'd0 || status_sos !== 1'b0)
        bfe_log::error($sformatf("edge %0d in the core reset: status_up %b status_words %0d status_sos %b", k,
                                 status_up, status_words, status_sos));
    end else if (empty_expected && (status_words !== 5'd0 || status_sos !== 1'b0)) begin
      bfe_log::error($sformatf("edge %0d: status_words %0d status_sos %b before any marker since the reset", k,
                               status_words, status_sos));
    end

    // Head of the buffer
    if (status_words === 5'd0 && status_sos !== 1'b0)
      bfe_log::error($sformatf("edge %0d: status_sos %b with no word held", k, status_sos));
    if (head_is_sos && status_words !== 5'd0 && status_sos !== 1'b1)
      bfe_log::error($sformatf("edge %0d: status_sos %b with %0d words of a new symbol held", k, status_sos,
                               status_words));
    if (status_words > 5'(BUFFER_WORDS))
      bfe_log::error($sformatf("edge %0d: status_words %0d", k, status_words));

    // Error flags, none provoked
    if (status_overflow !== 1'b0 || status_flushing !== 1'b0)
      bfe_log::error($sformatf("edge %0d: status_overflow %b status_flushing %b", k, status_overflow,
                               status_flushing));
    if (status_underflow !== 1'b0 && k > underflow_allowed_to)
      bfe_log::error($sformatf("edge %0d: status_underflow %b", k, status_underflow));

    // A command sampled at the edge that brought the lane up reads an empty buffer, which may start a tone, so its
    // beams go unchecked.
    if (down_command_sampled) begin
      if (status_up === 1'b1) begin
        for (int b = 0; b < PSUM_BEAMS; b++) psum_unchecked[k + PSUM_DELAY + b] = 1;
        underflow_allowed_to = k + PSUM_DELAY;
        boundary_commands++;
      end else begin
        down_commands++;
      end
    end
  endfunction

  // Inputs for edge `cycle` + 1
  function automatic void drive_inputs();
    longint next;
    next = cycle + 1;

    // Core reset
    core_reset = reset_cycles_left > 0;
    if (reset_cycles_left > 0) reset_cycles_left--;
    reset_driven = core_reset;

    // Send a tagged read in every cycle while the lane is not up, so that one lands on the last edge before it
    // comes up.
    cmd_read = 0;
    cmd_tagged = 0;
    down_command_driven = 0;
    if (read_request) begin
      cmd_read = 1;
      cmd_tagged = read_request_tagged;
      schedule_read(next, read_request_tagged, read_request_weights);
      read_request = 0;
    end else if (checks_on && status_up !== 1'b1) begin
      cmd_read = 1;
      cmd_tagged = 1;
      down_command_driven = 1;
    end

    // Weights, random outside the MAC cycles
    if (weight_at.exists(next)) begin
      weight_data = weight_at[next];
      weight_at.delete(next);
    end else begin
      weight_data = random.next64();
    end
  endfunction

  task automatic step();
    @(negedge core_clk);
    check_outputs();
    drive_inputs();
  endtask

  task automatic wait_cycles(int n);
    repeat (n) step();
  endtask

  // End of run
  task automatic finish_run();
    if (psum_expected.size() != 0)
      bfe_log::error($sformatf("%0d expected beams never checked", psum_expected.size()));
    note($sformatf("%0d tones read, %0d beams checked, %0d core resets", tones_read, beams_checked, core_resets));
    note($sformatf("%0d commands while the lane was not up, %0d at the edge that brought it up", down_commands,
                   boundary_commands));
    if (bfe_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", bfe_log::errors);
    end
    $finish;
  endtask

  task automatic fail_run(string message);
    bfe_log::error(message);
    finish_run();
  endtask

  // Waits with a bench time-out
  task automatic wait_up(bit level, real limit_ns, string why);
    real limit;
    limit = $realtime + limit_ns;
    while (status_up !== level) begin
      if ($realtime > limit) fail_run($sformatf("status_up not %b within %.0f ns (%s)", level, limit_ns, why));
      step();
    end
    note($sformatf("status_up %b (%s)", level, why));
  endtask

  task automatic wait_words(int words, real limit_ns, string why);
    real limit;
    limit = $realtime + limit_ns;
    while (status_words !== 5'(words)) begin
      if ($realtime > limit)
        fail_run($sformatf("status_words %0d, not %0d within %.0f ns (%s)", status_words, words, limit_ns, why));
      step();
    end
  endtask

  task automatic wait_psum_done();
    while (psum_expected.size() != 0 || psum_unchecked.size() != 0) step();
  endtask

  // Give the rx side time to see core_ready before the next marker
  task automatic wait_active();
    wait_cycles(int'(20.0 * rx_period / period));
  endtask

  // Stimulus
  function automatic logic [7:0] weight_code();
    if (random.chance(10)) return random.chance(50) ? 8'sd127 : -8'sd127;
    return 8'(random.range(-127, 127));
  endfunction

  function automatic logic [SET_WORDS-1:0][63:0] weight_set();
    logic [SET_WORDS-1:0][63:0] weights;
    for (int c = 0; c < SET_WORDS; c++) begin
      for (int u = 0; u < 4; u++) begin
        weights[c][16 * u +: 8] = weight_code();
        weights[c][16 * u + 8 +: 8] = weight_code();
      end
    end
    return weights;
  endfunction

  function automatic logic [63:0] data_payload();
    if (random.chance(10)) return {4{16'h8000}};
    return random.next64();
  endfunction

  // Marker and data words of a symbol, which the lane writes from an empty buffer
  task automatic send_symbol(int words, int idle_percent, string name);
    logic [63:0] payload;
    if (held_words.size() != 0 || status_words !== 5'd0)
      fail_run($sformatf("%s: buffer not empty before the marker (%0d words)", name, status_words));
    empty_expected = 0;
    head_is_sos = 1;
    line_kind.push_back(ITEM_MARKER);
    line_payload.push_back('0);
    for (int w = 0; w < words; w++) begin
      if (random.chance(idle_percent)) begin
        line_kind.push_back(ITEM_IDLE);
        line_payload.push_back('0);
      end
      payload = data_payload();
      line_kind.push_back(ITEM_DATA);
      line_payload.push_back(payload);
      held_words.push_back(payload);
    end
    note($sformatf("%s: marker and %0d data words queued", name, words));
  endtask

  task automatic read_tone(bit use_tag);
    if (held_words.size() < 2) fail_run("read of a tone that was never sent");
    read_request_tagged = use_tag;
    read_request_weights = weight_set();
    read_request = 1;
    step();
  endtask

  function automatic bit tone_tag(int tone);
    if (tone == 0) return 1;
    if (tone == 1) return 0;
    return random.chance(75);
  endfunction

  // Reads in flight within the last 16 edges count against the words held.
  function automatic int recent_reads();
    int count;
    count = 0;
    foreach (read_edges[i]) if (read_edges[i] > cycle - 16) count++;
    return count;
  endfunction

  task automatic core_reset_pulse(int length, string why);
    if (psum_expected.size() != 0) fail_run("core reset with a tone in flight");
    reset_cycles_left = length;
    wait_cycles(length + 1);
    held_words.delete();
    core_resets++;
    note($sformatf("core reset of %0d cycles (%s)", length, why));
  endtask

  task automatic rx_reset_pulse(int rx_cycles);
    real release_time;
    release_time = $realtime + real'(rx_cycles) * rx_period;
    rx_rst_n = 0;
    while ($realtime < release_time) step();
    rx_rst_n = 1;
    note($sformatf("rx reset of %0d rx_clk cycles", rx_cycles));
  endtask

  // Whole symbol in the buffer, then read with random spacing and tags
  task automatic run_held_symbol(string name, int tones);
    send_symbol(2 * tones, 30, name);
    wait_words(2 * tones, 2000.0, name);
    note($sformatf("%s: %0d words held, SOS at the head", name, 2 * tones));
    for (int t = 0; t < tones; t++) begin
      read_tone(tone_tag(t));
      wait_cycles(random.range(TONE_SPACING, TONE_SPACING + 6) - 1);
    end
    wait_words(0, 500.0, name);
    wait_psum_done();
    note($sformatf("%s: %0d tones read", name, tones));
  endtask

  // Words back to back, read as they arrive, one tone in 8 cycles at most
  task automatic run_streamed_symbol(string name, int tones, int stop_after);
    int done;
    real limit;
    send_symbol(2 * tones, 0, name);
    done = 0;
    limit = $realtime + real'(2 * tones + 20) * rx_period;
    while (done < stop_after) begin
      if ($realtime > limit) fail_run($sformatf("%s: only %0d of %0d tones done", name, done, stop_after));
      if (cycle + 1 - last_read_edge >= TONE_SPACING && status_words >= 5'(2 * (recent_reads() + 1))) begin
        read_tone(tone_tag(done));
        done++;
      end else begin
        step();
      end
    end
    note($sformatf("%s: %0d of %0d tones done", name, done, tones));
  endtask

  task automatic test_lane();
    // Power-up
    reset_cycles_left = int'(12.0 * rx_period / period);
    while ($realtime < 12.0 * rx_period) step();
    rx_rst_n = 1;
    note("rx reset released");
    wait_up(1, 6000.0, "after power-up");
    wait_active();
    run_held_symbol("symbol 0", 6);
    run_streamed_symbol("symbol 1", 20, 20);
    wait_words(0, 500.0, "symbol 1");
    wait_psum_done();

    // Core reset with a new symbol's SOS at the head
    send_symbol(10, 30, "symbol 2");
    wait_words(10, 2000.0, "symbol 2");
    note("symbol 2: 10 words held, SOS at the head");
    core_reset_pulse(8, "SOS at the head");
    wait_up(1, 2000.0, "after the core reset");
    wait_active();
    run_held_symbol("symbol 3", 4);

    // Core reset while words arrive
    run_streamed_symbol("symbol 4", 12, 3);
    wait_psum_done();
    core_reset_pulse(random.range(8, 16), "words arriving");
    wait_up(1, 2000.0, "after the core reset");
    wait_active();
    run_held_symbol("symbol 5", 4);

    // Rx reset while words arrive
    run_streamed_symbol("symbol 6", 12, 3);
    wait_psum_done();
    rx_reset_pulse(8);
    wait_up(0, 1000.0, "after the rx reset");
    held_words.delete();
    head_is_sos = 0;
    wait_up(1, 6000.0, "after the rx reset");
    empty_expected = 1;
    wait_active();
    run_held_symbol("symbol 7", 4);
  endtask

  // Run selection
  initial begin : main
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    random = new(64'h6C61_6E65 ^ longint'(seed));
    rx_phase = real'(random.range(0, 5119)) / 1000.0;
    offset = random.range(1, 65);
    encoder = new(random.next64(), offset);
    note($sformatf("lane bench, seed %0d, core_clk period %.4f ns, rx_clk phase %.3f ns, bit offset %0d", seed, period,
                   rx_phase, offset));
    setup_done = 1;
    test_lane();
    finish_run();
  end

  initial begin : watchdog
    wait (setup_done);
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: run not finished after %.0f us", watchdog_us);
    $finish;
  end

endmodule
