// Tourmaline-BFE top-level testbench
module tourmaline_bfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bfe_model_pkg::*;
  import bfe_tb_pkg::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Ports
  logic         core_clk = 0;
  logic         scan_clk = 0;
  logic         core_rst_n = 0;
  logic         axi_rst_n = 0;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;
  logic         symbol_strobe = 0;
  logic         axi_phase;
  logic [13:0]  awaddr = '0;
  logic         awvalid = 0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 0;
  logic [13:0]  araddr = '0;
  logic         arvalid = 0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 0;
  logic [7:0]   rx_clk = '0;
  logic [7:0]   rx_rst_n = '0;
  logic [65:0]  rx_data[LANES];
  logic [63:0]  beam_tdata;
  logic [23:0]  beam_tuser;
  logic         beam_tvalid;
  logic         beam_tlast;

  tourmaline_bfe dut (
      .core_clk(core_clk),
      .scan_clk(scan_clk),
      .core_rst_n(core_rst_n),
      .axi_rst_n(axi_rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .symbol_strobe(symbol_strobe),
      .axi_phase(axi_phase),
      .s_axil_awaddr(awaddr),
      .s_axil_awvalid(awvalid),
      .s_axil_awready(awready),
      .s_axil_wdata(wdata),
      .s_axil_wstrb(wstrb),
      .s_axil_wvalid(wvalid),
      .s_axil_wready(wready),
      .s_axil_bresp(bresp),
      .s_axil_bvalid(bvalid),
      .s_axil_bready(bready),
      .s_axil_araddr(araddr),
      .s_axil_arvalid(arvalid),
      .s_axil_arready(arready),
      .s_axil_rdata(rdata),
      .s_axil_rresp(rresp),
      .s_axil_rvalid(rvalid),
      .s_axil_rready(rready),
      .rx_clk0(rx_clk[0]),
      .rx_clk1(rx_clk[1]),
      .rx_clk2(rx_clk[2]),
      .rx_clk3(rx_clk[3]),
      .rx_clk4(rx_clk[4]),
      .rx_clk5(rx_clk[5]),
      .rx_clk6(rx_clk[6]),
      .rx_clk7(rx_clk[7]),
      .rx_rst_n0(rx_rst_n[0]),
      .rx_rst_n1(rx_rst_n[1]),
      .rx_rst_n2(rx_rst_n[2]),
      .rx_rst_n3(rx_rst_n[3]),
      .rx_rst_n4(rx_rst_n[4]),
      .rx_rst_n5(rx_rst_n[5]),
      .rx_rst_n6(rx_rst_n[6]),
      .rx_rst_n7(rx_rst_n[7]),
      .rx_data0(rx_data[0]),
      .rx_data1(rx_data[1]),
      .rx_data2(rx_data[2]),
      .rx_data3(rx_data[3]),
      .rx_data4(rx_data[4]),
      .rx_data5(rx_data[5]),
      .rx_data6(rx_data[6]),
      .rx_data7(rx_data[7]),
      .beam_tdata(beam_tdata),
      .beam_tuser(beam_tuser),
      .beam_tvalid(beam_tvalid),
      .beam_tlast(beam_tlast)
  );

  // Run settings
  string      test_name = "workload";
  int         seed = 1;
  real        period = 0.8888;
  real        rx_period = 5.12;
  bit         scan_run = 0;
  int         draw_count = 20;
  real        watchdog_us = 100.0;
  bit         setup_done = 0;
  real        rx_phase[LANES];
  int         skew[LANES];
  int         offset[LANES];
  bfe_random  random;
  bfe_model   model;
  bfe_plan    plan;
  bfe_scoreboard scoreboard;
  bfe_lane_source source[LANES];
  int         symbol_count = 0;

  // Time base
  longint     cycle = 0;
  bit         checks_on = 0;

  // Latency and release figures
  int         latencies[$];
  real        release_delay_max = -1.0;
  real        last_deadline = 0.0;
  bit         print_tone_cycles = 0;

  // Reset windows, as the first and last edge that sample the reset low
  longint     core_low_from = 0;
  longint     core_low_to = NEVER;
  longint     axi_low_from = 0;
  longint     axi_low_to = NEVER;

  function automatic real now_us();
    return $realtime / 1000.0;
  endfunction

  function automatic void note(string message);
    $display("[%9.3f us] %s", now_us(), message);
  endfunction

  task automatic wait_until(real t);
    if (t > $realtime) #(t - $realtime);
  endtask

  // One delay for long waits, so the bench does not wake on every edge
  task automatic wait_cycles(int n);
    longint target;
    target = cycle + n;
    if (n > 3) #(real'(n - 3) * period);
    while (cycle < target) @(posedge core_clk);
  endtask

  // Clocks. Every bench action falls on a core_clk edge, so the simulator has fewer time steps to evaluate:
  // core inputs change on falling edges, and each rx_clk falls, and its lane word changes, on the first core
  // edge at least 1.5 ns after it rose.
  function automatic real core_edge_time(longint k);
    return real'(k) * period / 2.0;
  endfunction

  initial begin : core_clock
    longint k;
    wait (setup_done);
    k = 0;
    forever begin
      k++;
      #(core_edge_time(k) - $realtime);
      cycle++;
      core_clk = 1;
      if (scan_run) begin
        scan_clk = 1;
        if (!test_mode) rx_clk = '1;
      end
      k++;
      #(core_edge_time(k) - $realtime);
      core_clk = 0;
      if (scan_run) begin
        scan_clk = 0;
        rx_clk = '0;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    initial begin : rx_clock
      longint n;
      longint k;
      real rise;
      wait (setup_done);
      rx_data[l] = '0;
      n = 0;

      // In the scan run every lane word follows the one clock of the design.
      if (scan_run) begin
        forever begin
          @(negedge core_clk);
          rx_data[l] = source[l].next_line_word();
        end
      end
      forever begin
        // Skip the rises that a new phase puts in the past, with their words, so the word count stays on n.
        rise = rx_phase[l] + real'(n) * rx_period;
        while (n > 0 && rise < $realtime + 0.2) begin
          void'(source[l].next_line_word());
          n++;
          rise = rx_phase[l] + real'(n) * rx_period;
        end
        #(rise - $realtime);
        rx_clk[l] = 1;
        k = longint'($ceil((rise + 1.5) / (period / 2.0)));
        #(core_edge_time(k) - $realtime);
        rx_clk[l] = 0;
        rx_data[l] = source[l].next_line_word();
        n++;
      end
    end
  end

  // Output snapshots, taken in mid-cycle
  logic        m_phase = 0;
  logic        m_phase_before = 0;
  logic        m_awready = 0;
  logic        m_wready = 0;
  logic        m_bvalid = 0;
  logic [1:0]  m_bresp = '0;
  logic        m_arready = 0;
  logic        m_rvalid = 0;
  logic [1:0]  m_rresp = '0;
  logic [31:0] m_rdata = '0;
  logic [38:0] axi_outputs_before = '0;

  function automatic bit in_window(longint from, longint to, int after_start);
    return cycle >= from + after_start && cycle <= to;
  endfunction

  function automatic bit near_axi_reset_edge();
    return (cycle >= axi_low_from - 1 && cycle <= axi_low_from + 6) ||
           (axi_low_to != NEVER && cycle >= axi_low_to - 1 && cycle <= axi_low_to + 8);
  endfunction

  always @(negedge core_clk) begin : monitor
    logic [38:0] axi_outputs;
    m_phase_before = m_phase;
    m_phase = axi_phase;
    m_awready = awready;
    m_wready = wready;
    m_bvalid = bvalid;
    m_bresp = bresp;
    m_arready = arready;
    m_rvalid = rvalid;
    m_rresp = rresp;
    m_rdata = rdata;
    axi_outputs = {awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata};
    if (checks_on) begin
      // AXI outputs change only on axi_clk rising edges
      if (axi_outputs != axi_outputs_before && !m_phase_before && !near_axi_reset_edge())
        bfe_log::error($sformatf("AXI outputs changed at edge %0d, which ends a cycle with axi_phase low", cycle));

      // axi_phase alternates, and stays high while axi_clk runs at the core rate
      if (in_window(axi_low_from, axi_low_to, 6)) begin
        if (!axi_phase) bfe_log::error($sformatf("axi_phase low at edge %0d during the AXI reset", cycle));
      end else if (!near_axi_reset_edge() && axi_phase == m_phase_before) begin
        bfe_log::error($sformatf("axi_phase %b at edge %0d, same as the cycle before", axi_phase, cycle));
      end

      // No READY in either reset, no VALID in the AXI reset
      if ((in_window(core_low_from, core_low_to, 6) || in_window(axi_low_from, axi_low_to, 6))
          && (awready || wready || arready))
        bfe_log::error($sformatf("READY high at edge %0d during a reset", cycle));
      if (in_window(axi_low_from, axi_low_to, 6) && (bvalid || rvalid))
        bfe_log::error($sformatf("VALID high at edge %0d during the AXI reset", cycle));

      // Beam stream
      if (beam_tvalid) scoreboard.observe('{last: beam_tlast, user: beam_tuser, data: beam_tdata}, cycle);
      else if (beam_tlast) bfe_log::error($sformatf("beam_tlast without beam_tvalid at edge %0d", cycle));
    end
    axi_outputs_before = axi_outputs;
  end

  // The slave completes at most one write in three axi_clk cycles. The occasion map takes the tag of tone 0 from
  // the shadow two core cycles after a shadow write, so a commit written any sooner would start a symbol with a
  // stale tag. Handshakes are judged at axi_clk edges from the mid-cycle snapshots.
  localparam int WRITE_SPACING = 3;
  longint axi_edge_count = 0;
  longint last_write_edge = -100;
  bit     aw_held = 0;
  bit     w_held = 0;

  always @(posedge core_clk) begin : write_spacing
    if (!axi_rst_n || !core_rst_n || test_mode || near_axi_reset_edge()) begin
      aw_held = 0;
      w_held = 0;
      last_write_edge = -100;
    end else if (m_phase) begin
      axi_edge_count++;
      if (awvalid && m_awready) aw_held = 1;
      if (wvalid && m_wready) w_held = 1;
      if (aw_held && w_held) begin
        if (checks_on && axi_edge_count - last_write_edge < WRITE_SPACING)
          bfe_log::error($sformatf("AXI write completed at edge %0d, %0d axi_clk cycles after the previous one", cycle,
                                   axi_edge_count - last_write_edge));
        last_write_edge = axi_edge_count;
        aw_held = 0;
        w_held = 0;
      end
    end
  end

  // AXI4-Lite master, launching and sampling on axi_clk rising edges
  bit     write_busy = 0;
  bit     read_busy = 0;
  bit     axi_abort = 0;
  longint aw_edge = 0;
  longint w_edge = 0;
  longint ar_edge = 0;
  longint b_edge = 0;
  longint r_edge = 0;

  task automatic axi_edge();
    do @(posedge core_clk); while (!m_phase);
  endtask

  // Transfers run in one process for each channel, so the handshake code is built once and not inlined at every
  // call. The caller takes the axi_clk edge itself, so the transfer starts on the edge at which it was asked for.
  bit          write_request = 0;
  logic [13:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_bready_delay;
  logic [1:0]  write_response;
  bit          write_completed;
  bit          read_request = 0;
  logic [13:0] read_address;
  int          read_rready_delay;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  bit          read_completed;
  longint      writes_done = 0;
  longint      reads_done = 0;

  task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed, input int bready_delay = 0);
    while (write_busy) @(posedge core_clk);
    write_busy = 1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_bready_delay = bready_delay;
    axi_edge();
    write_request = 1;
    @(writes_done);
    response = write_response;
    completed = write_completed;
  endtask

  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed, input int rready_delay = 0);
    while (read_busy) @(posedge core_clk);
    read_busy = 1;
    read_address = address;
    read_rready_delay = rready_delay;
    axi_edge();
    read_request = 1;
    @(reads_done);
    data = read_data;
    response = read_response;
    completed = read_completed;
  endtask

  initial begin : write_channel
    bit aw_done;
    bit w_done;
    bit saw_bvalid;
    logic [1:0] held_bresp;
    int delay;
    int waited;
    forever begin
      wait (write_request);
      write_request = 0;
      saw_bvalid = 0;
      held_bresp = '0;
      write_completed = 0;
      write_response = 2'b11;
      aw_done = 0;
      w_done = 0;
      delay = write_bready_delay;
      waited = 0;
      @(negedge core_clk);
      awaddr = write_address;
      wdata = write_data;
      wstrb = write_strobe;
      awvalid = 1;
      wvalid = 1;
      bready = 0;
      forever begin
        axi_edge();
        if (axi_abort) break;
        if (aw_done && w_done && bready && m_bvalid) begin
          write_response = m_bresp;
          b_edge = cycle;
          write_completed = 1;
          break;
        end
        if (saw_bvalid && (!m_bvalid || m_bresp != held_bresp))
          bfe_log::error($sformatf("BVALID or BRESP changed at edge %0d before BREADY", cycle));
        if (m_bvalid) begin
          saw_bvalid = 1;
          held_bresp = m_bresp;
        end
        if (m_bvalid && !(aw_done && w_done))
          bfe_log::error($sformatf("BVALID at edge %0d before the write to %h was accepted", cycle, write_address));
        if (awvalid && m_awready) begin
          aw_done = 1;
          aw_edge = cycle;
        end
        if (wvalid && m_wready) begin
          w_done = 1;
          w_edge = cycle;
        end
        @(negedge core_clk);
        if (aw_done) awvalid = 0;
        if (w_done) wvalid = 0;
        if (aw_done && w_done) begin
          if (delay == 0) bready = 1;
          else delay--;
        end
        waited++;
        if (waited > 300) begin
          bfe_log::error($sformatf("AXI write to %h timed out (aw %b, w %b)", write_address, aw_done, w_done));
          break;
        end
      end
      @(negedge core_clk);
      awvalid = 0;
      wvalid = 0;
      bready = 0;
      write_busy = 0;
      writes_done++;
    end
  end

  initial begin : read_channel
    bit ar_done;
    bit saw_rvalid;
    logic [1:0] held_rresp;
    logic [31:0] held_rdata;
    int delay;
    int waited;
    forever begin
      wait (read_request);
      read_request = 0;
      saw_rvalid = 0;
      held_rresp = '0;
      held_rdata = '0;
      read_completed = 0;
      read_response = 2'b11;
      read_data = '0;
      ar_done = 0;
      delay = read_rready_delay;
      waited = 0;
      @(negedge core_clk);
      araddr = read_address;
      arvalid = 1;
      rready = 0;
      forever begin
        axi_edge();
        if (axi_abort) break;
        if (ar_done && rready && m_rvalid) begin
          read_response = m_rresp;
          read_data = m_rdata;
          r_edge = cycle;
          read_completed = 1;
          break;
        end
        if (saw_rvalid && (!m_rvalid || m_rresp != held_rresp || m_rdata != held_rdata))
          bfe_log::error($sformatf("RVALID, RRESP or RDATA changed at edge %0d before RREADY", cycle));
        if (m_rvalid) begin
          saw_rvalid = 1;
          held_rresp = m_rresp;
          held_rdata = m_rdata;
        end
        if (m_rvalid && !ar_done)
          bfe_log::error($sformatf("RVALID at edge %0d before the read of %h was accepted", cycle, read_address));
        if (arvalid && m_arready) begin
          ar_done = 1;
          ar_edge = cycle;
        end
        @(negedge core_clk);
        if (ar_done) begin
          arvalid = 0;
          if (delay == 0) rready = 1;
          else delay--;
        end
        waited++;
        if (waited > 300) begin
          bfe_log::error($sformatf("AXI read of %h timed out (ar %b)", read_address, ar_done));
          break;
        end
      end
      @(negedge core_clk);
      arvalid = 0;
      rready = 0;
      read_busy = 0;
      reads_done++;
    end
  end

  function automatic bit read_only(logic [13:0] address);
    return address == ADDR_ID || address == ADDR_STATUS || address == ADDR_PRACH_STATUS
           || address == ADDR_PRACH_LAST;
  endfunction

  // Register access checked against the model
  task automatic write_reg(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int bready_delay = 0);
    logic [1:0] response;
    logic [1:0] want;
    bit completed;
    axi_write(address, data, strobe, response, completed, bready_delay);
    if (!completed) return;
    want = model.write(address, data, strobe);
    if (response != want && !read_only(address))
      bfe_log::error($sformatf("write %h to %h: response %0d, expected %0d", data, address, response, want));
  endtask

  task automatic read_reg(input logic [13:0] address, output logic [31:0] data, input int rready_delay = 0);
    logic [1:0] response;
    logic [31:0] want;
    logic [31:0] known;
    logic [1:0] want_response;
    bit completed;
    axi_read(address, data, response, completed, rready_delay);
    if (!completed) return;
    model.read_expect(address, want, known, want_response);
    if (response != want_response || ((data ^ want) & known) != 0)
      bfe_log::error($sformatf("read %h: %h response %0d, expected %h (bits %h) response %0d", address, data,
                               response, want, known, want_response));
  endtask

  // Resets at their minimum lengths
  task automatic core_reset_pulse(int length = 8);
    @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 0;
    core_low_from = cycle + 1;
    core_low_to = NEVER;
    scoreboard.cut_all();
    model.core_reset();
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    core_low_to = cycle;
  endtask

  task automatic axi_reset_pulse(int length = 8);
    @(posedge core_clk);
    @(negedge core_clk);
    axi_rst_n = 0;
    axi_abort = 1;
    awvalid = 0;
    wvalid = 0;
    arvalid = 0;
    bready = 0;
    rready = 0;
    axi_low_from = cycle + 1;
    axi_low_to = NEVER;
    model.axi_reset();
    repeat (length) @(posedge core_clk);
    @(negedge core_clk);
    axi_rst_n = 1;
    axi_low_to = cycle;
    wait (!write_busy && !read_busy);
    axi_abort = 0;
  endtask

  // Constant indices only, because the simulator cannot wait on an edge picked by a variable.
  task automatic rx_edge(int l);
    case (l)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      3: @(posedge rx_clk[3]);
      4: @(posedge rx_clk[4]);
      5: @(posedge rx_clk[5]);
      6: @(posedge rx_clk[6]);
      default: @(posedge rx_clk[7]);
    endcase
  endtask

  task automatic rx_fall(int l);
    case (l)
      0: @(negedge rx_clk[0]);
      1: @(negedge rx_clk[1]);
      2: @(negedge rx_clk[2]);
      3: @(negedge rx_clk[3]);
      4: @(negedge rx_clk[4]);
      5: @(negedge rx_clk[5]);
      6: @(negedge rx_clk[6]);
      default: @(negedge rx_clk[7]);
    endcase
  endtask

  task automatic rx_reset_pulse(int l, int length = 8);
    rx_fall(l);
    rx_rst_n[l] = 0;
    repeat (length) rx_fall(l);
    rx_rst_n[l] = 1;
  endtask

  // All resets together: core and AXI for 8 core cycles, every rx reset for 8 rx cycles
  task automatic all_resets_pulse();
    fork
      core_reset_pulse();
      axi_reset_pulse();
      rx_reset_pulse(0);
      rx_reset_pulse(1);
      rx_reset_pulse(2);
      rx_reset_pulse(3);
      rx_reset_pulse(4);
      rx_reset_pulse(5);
      rx_reset_pulse(6);
      rx_reset_pulse(7);
    join
  endtask

  task automatic power_up();
    core_rst_n = 0;
    axi_rst_n = 0;
    rx_rst_n = '0;
    axi_low_from = 0;
    core_low_from = 0;
    #(12 * rx_period);
    @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;
    core_low_to = cycle;
    axi_low_to = cycle;
    for (int l = 0; l < LANES; l++) rx_rst_n[l] = 1;
    wait_cycles(12);
    checks_on = 1;
    note("resets released");
  endtask

  // Lane settings of the run
  task automatic setup_lanes(bit full_skew_range, int fixed_offset = -1, bit staggered = 0);
    int low_lane;
    int high_lane;
    for (int l = 0; l < LANES; l++) begin
      skew[l] = random.range(0, 6);
      rx_phase[l] = real'(random.range(0, 5119)) / 1000.0;
      offset[l] = (fixed_offset >= 0) ? fixed_offset : random.range(1, 65);
    end
    if (full_skew_range) begin
      low_lane = random.range(0, LANES - 1);
      high_lane = (low_lane + random.range(1, LANES - 1)) % LANES;
      skew[low_lane] = 0;
      skew[high_lane] = 6;
    end

    // Stagger the lanes a word apart from lane 2, so each holds its own count of words at a flush
    if (staggered) begin
      for (int l = 0; l < LANES; l++) skew[l] = ((l + 6) % LANES < 6) ? (l + 6) % LANES : 6;
    end
    for (int l = 0; l < LANES; l++) begin
      source[l] = new(l, skew[l], offset[l], random.next64(), plan);
      note($sformatf("lane %0d: skew %0d words, rx_clk phase %.3f ns, bit offset %0d", l, skew[l], rx_phase[l],
                     offset[l]));
    end
  endtask

  // Fixed lane settings. First every lane at no skew except lane 6 at three words, then skews 0 to 6 words from
  // lane 0 up with lane 7 at 6 as well, phases a fifth of a word apart.
  real        behind_phase = 1.0;

  task automatic setup_stepped_lanes(bit first);
    void'($value$plusargs("behind_phase=%f", behind_phase));
    for (int l = 0; l < LANES; l++) begin
      if (first) begin
        skew[l] = (l == 6) ? 3 : 0;
        rx_phase[l] = (l == 6) ? behind_phase : 0.5 * real'(l);
      end else begin
        skew[l] = (l < 6) ? l : 6;
        rx_phase[l] = 1.024 * real'(l % 5);
      end
      offset[l] = 3 + 8 * l;
      if (first) begin
        source[l] = new(l, skew[l], offset[l], random.next64(), plan);
        note($sformatf("lane %0d: skew %0d words, rx_clk phase %.3f ns, bit offset %0d", l, skew[l], rx_phase[l],
                       offset[l]));
      end
    end
  endtask

  // Word timing, worked out in a class so that the lane loops are built once and not at every caller
  function automatic real arrival(int l, longint index);
    return bfe_lane_timing::arrival(rx_phase[l], skew[l], rx_period, index);
  endfunction

  function automatic real latest_arrival(longint index);
    return bfe_lane_timing::latest(rx_phase, skew, rx_period, index);
  endfunction

  function automatic real earliest_arrival(longint index);
    return bfe_lane_timing::earliest(rx_phase, skew, rx_period, index);
  endfunction

  function automatic longint free_index();
    longint index;
    index = 0;
    for (int l = 0; l < LANES; l++) if (source[l].words_sent - skew[l] > index) index = source[l].words_sent - skew[l];
    return index + 4;
  endfunction

  // A probe symbol stops after four tones until its strobe, so every lane holds tone 0 at the strobe.
  function automatic bfe_segment add_symbol(bfe_symbol symbol, int gap = 10, bit probe = 0, int idle_every = 0,
                                            int idle_count = 1);
    bfe_segment segment;
    bfe_segment previous;
    longint start;
    string name;
    name = $sformatf("symbol %0d", symbol_count);
    symbol_count++;
    start = free_index();
    previous = plan.last();
    if (previous != null && previous.end_index() + 1 + gap > start) start = previous.end_index() + 1 + gap;
    segment = new(name, start, symbol, probe ? 8 : 0, probe ? 20 : 0, idle_every, idle_count);
    plan.segments.push_back(segment);
    note($sformatf("%s planned: marker at index %0d, first data word at the pins from %.3f to %.3f us", name, start,
                   (earliest_arrival(segment.data_index(0)) - rx_period) / 1000.0,
                   (latest_arrival(segment.data_index(0)) - rx_period) / 1000.0));
    return segment;
  endfunction

  function automatic bfe_symbol new_symbol(pattern_t base = PATTERN_RANDOM);
    bfe_symbol symbol;
    symbol = new(symbol_count, random.next64(), base);
    return symbol;
  endfunction

  // Strobe times in ns
  function automatic real normal_strobe_time(bfe_segment segment, bfe_segment previous);
    real t;
    real first;
    first = earliest_arrival(segment.data_index(0));
    t = first;
    if (previous != null && latest_arrival(previous.end_index()) + 45.0 > t)
      t = latest_arrival(previous.end_index()) + 45.0;
    if (t > first + 30.0) bfe_log::error($sformatf("bench plan: no room for the strobe of %s", segment.name));
    return t;
  endfunction

  function automatic real probe_strobe_time(bfe_segment segment, bfe_segment previous);
    real t;
    t = latest_arrival(segment.data_index(7)) + 40.0;
    if (previous != null && latest_arrival(previous.end_index()) + 45.0 > t)
      t = latest_arrival(previous.end_index()) + 45.0;
    if (earliest_arrival(segment.data_index(8)) < t + 10.0)
      bfe_log::error($sformatf("bench plan: pause of %s too short", segment.name));
    return t;
  endfunction

  // The strobe is sampled at the returned edge.
  task automatic fire_strobe(input real t, output longint strobe_edge);
    if ($realtime > t + period)
      bfe_log::error($sformatf("bench plan: strobe due at %.3f us given at %.3f us", t / 1000.0, now_us()));
    wait_until(t);
    @(posedge core_clk);
    @(negedge core_clk);
    symbol_strobe = 1;
    strobe_edge = cycle + 1;
    @(posedge core_clk);
    @(negedge core_clk);
    symbol_strobe = 0;
  endtask

  // Expected stream of a started symbol, checked complete after its last word has had time to leave
  task automatic expect_symbol(input bfe_segment segment, input logic [7:0] lanes, input longint strobe_edge,
                               input bit probe, input bit cut_ok, output bfe_expected_symbol expected);
    real deadline;
    expected = model.symbol_start(segment.symbol, lanes, segment.name);
    expected.probe = probe;
    expected.cut_ok = cut_ok;
    expected.strobe_edge = strobe_edge;
    scoreboard.push(expected);
    if (probe)
      note($sformatf("%s started by the strobe at edge %0d, %0d beam words expected, latency probe", segment.name,
                     strobe_edge, expected.words.size()));
    else
      note($sformatf("%s started by the strobe at edge %0d, %0d beam words expected", segment.name, strobe_edge,
                     expected.words.size()));
    deadline = latest_arrival(segment.end_index()) + (scan_run ? 800.0 : 400.0);
    if (deadline > last_deadline) last_deadline = deadline;
    fork
      begin
        check_complete(segment, expected, deadline);
      end
    join_none
  endtask

  task automatic check_complete(bfe_segment segment, bfe_expected_symbol expected, real deadline);
    real delay;
    beam_word_t last_word;
    wait_until(deadline);
    if (expected.cut_ok) begin
      note($sformatf("%s: %0d of %0d beam words seen (may be cut)", segment.name, expected.next,
                     expected.words.size()));
      return;
    end
    if (expected.remaining() != 0) begin
      bfe_log::error($sformatf("%s: %0d of %0d beam words missing", segment.name, expected.remaining(),
                               expected.words.size()));
      return;
    end
    if (expected.probe) begin
      note($sformatf("%s complete, tone 0 latency %0d cycles", segment.name, expected.latency));
      latencies.push_back(expected.latency);
    end else begin
      note($sformatf("%s complete, %0d beam words", segment.name, expected.words.size()));
    end

    // Release delay of the last tone, from its last word at the pins to its cycle 0
    if (expected.words.size() > 0) begin
      last_word = expected.words[expected.words.size() - 1];
      if (last_word.user[11:0] == 12'(TONES - 1)) begin
        delay = real'(expected.last_edge - LATENCY_CYCLES) * period - period / 2.0
                - latest_arrival(segment.end_index());
        if (delay > release_delay_max) release_delay_max = delay;
      end
    end
  endtask

  // One symbol with a normal strobe, or a probe
  task automatic run_symbol(input bfe_segment segment, input bfe_segment previous, input bit probe,
                            output bfe_expected_symbol expected, input logic [7:0] lanes = 8'hFF,
                            input bit cut_ok = 0);
    longint strobe_edge;
    fire_strobe(probe ? probe_strobe_time(segment, previous) : normal_strobe_time(segment, previous), strobe_edge);
    expect_symbol(segment, lanes, strobe_edge, probe, cut_ok, expected);
  endtask

  // Weight sets
  typedef enum int {
    WEIGHTS_RANDOM,
    WEIGHTS_CORNER,
    WEIGHTS_SMALL,
    WEIGHTS_ZERO
  } weight_kind_t;

  function automatic logic [7:0] weight_code(weight_kind_t kind, int l, int c, int u, bit q);
    int beam;
    case (kind)
      WEIGHTS_RANDOM: return 8'(random.next64());
      WEIGHTS_SMALL: return 8'(random.range(-9, 9));
      WEIGHTS_ZERO: return 8'h00;
      default: begin
        // Same on every lane, so the tree sums of full-scale samples reach their peak
        beam = u + 4 * (c / 4);
        case (beam)
          0: return q ? 8'h7F : 8'h80;
          1: return q ? 8'h81 : 8'h80;
          2: return q ? 8'h80 : 8'h7F;
          3: return 8'h7F;
          4: return 8'h80;
          5: return q ? 8'h7F : 8'h81;
          6: return ((c + l) % 3 == 0) ? 8'h80 : ((c % 3 == 1) ? 8'h7F : 8'h81);
          default: return q ? 8'h81 : 8'h7F;
        endcase
      end
    endcase
  endfunction

  task automatic write_weight_set(int set, weight_kind_t kind, logic [7:0] zero_lanes = 8'h00);
    logic [63:0] word;
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < SET_WORDS; c++) begin
        for (int u = 0; u < 4; u++) begin
          word[16 * u +: 8] = zero_lanes[l] ? 8'h00 : weight_code(kind, l, c, u, 0);
          word[16 * u + 8 +: 8] = zero_lanes[l] ? 8'h00 : weight_code(kind, l, c, u, 1);
        end
        write_reg(weight_address(l, set * SET_WORDS + c, 0), word[31:0]);
        write_reg(weight_address(l, set * SET_WORDS + c, 1), word[63:32]);
      end
    end
    note($sformatf("weight set %0d written (%s, zero lanes %h)", set, kind.name(), zero_lanes));
  endtask

  // Occasion map
  task automatic write_entry(int entry, bit valid, bit prach, int first, int count, int set, int occasion,
                             int repetitions);
    write_reg(map_address(entry, 1), entry_word1(set, occasion, repetitions));
    write_reg(map_address(entry, 0), entry_word0(valid, prach, first, count));
  endtask

  task automatic clear_entry(int entry);
    write_reg(map_address(entry, 0), 32'h0);
  endtask

  task automatic clear_map();
    for (int e = 0; e < MAP_ENTRIES; e++) clear_entry(e);
  endtask

  task automatic commit();
    write_reg(ADDR_CONTROL, 32'h1);
  endtask

  // Status
  task automatic wait_lanes_up(logic [7:0] lanes, string why, bit in_set = 1);
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    real limit;
    limit = $realtime + 20000.0;
    forever begin
      axi_read(ADDR_STATUS, status, response, completed);
      if (completed && (status[7:0] & lanes) == lanes && (!in_set || (status[15:8] & lanes) == lanes)) break;
      if ($realtime > limit) begin
        bfe_log::error($sformatf("lanes %h not up and in the release set (%s): STATUS %h", lanes, why, status));
        return;
      end
      wait_cycles(40);
    end
    note($sformatf("lanes %h up%s (%s), STATUS %h", lanes, in_set ? " and in the release set" : "", why, status));
  endtask

  // Clear LANE_ERRORS in two writes, so that a byte without its strobe is seen to keep its flags
  task automatic clear_lane_errors(string where, logic [31:0] lane_errors);
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    write_reg(ADDR_LANE_ERRORS, lane_errors, 4'b1110);
    axi_read(ADDR_LANE_ERRORS, value, response, completed);
    if (!completed || (value[7:0] & lane_errors[7:0]) != lane_errors[7:0])
      bfe_log::error($sformatf("%s: LANE_ERRORS %h after a clear of bytes 1 to 3 of %h, byte 0 must keep its flags",
                               where, value, lane_errors));
    write_reg(ADDR_LANE_ERRORS, lane_errors, 4'b0001);
  endtask

  // Sticky errors: required bits must be set, others only if allowed; both registers are then cleared.
  task automatic check_errors(string where, logic [23:0] lane_required, logic [23:0] lane_allowed,
                              logic [4:0] block_required, logic [4:0] block_allowed,
                              logic [7:0] overflow_some = 8'h00);
    logic [31:0] lane_errors;
    logic [31:0] block_errors;
    logic [1:0] response;
    bit completed;
    logic [4:0] block_model;
    axi_read(ADDR_LANE_ERRORS, lane_errors, response, completed);
    axi_read(ADDR_BLOCK_ERRORS, block_errors, response, completed);
    block_model = {model.prach_lost, model.shadow_write_error, 1'b0, model.commit_error, 1'b0};
    block_required = block_required | block_model;
    block_allowed = block_allowed & 5'b00101;
    note($sformatf("%s: LANE_ERRORS %h, BLOCK_ERRORS %h", where, lane_errors, block_errors));
    if ((lane_errors[23:0] & lane_required) != lane_required || (lane_errors & ~{8'h0, lane_required | lane_allowed}) != 0)
      bfe_log::error($sformatf("%s: LANE_ERRORS %h, required %h, allowed %h", where, lane_errors, lane_required,
                               lane_allowed));
    if ((block_errors[4:0] & block_required) != block_required
        || (block_errors & ~{27'h0, block_required | block_allowed}) != 0)
      bfe_log::error($sformatf("%s: BLOCK_ERRORS %h, required %h, allowed %h", where, block_errors, block_required,
                               block_allowed));
    if (overflow_some != 0 && (lane_errors[7:0] & overflow_some) == 0)
      bfe_log::error($sformatf("%s: LANE_ERRORS %h, an overflow of lanes %h expected", where, lane_errors,
                               overflow_some));
    if (lane_errors != 0) clear_lane_errors(where, lane_errors);
    if (block_errors != 0) write_reg(ADDR_BLOCK_ERRORS, block_errors);
  endtask

  // STATUS in the middle of a symbol
  task automatic check_status_running(string where, logic [7:0] lanes_set);
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    axi_read(ADDR_STATUS, status, response, completed);
    if (status[7:0] != 8'hFF || status[15:8] != lanes_set || status[17] != model.pending || status[18] != 1
        || status[19] != 0 || status[31:20] != 0)
      bfe_log::error($sformatf("%s: STATUS %h, expected lanes up FF, release set %h, pending %b, symbol running",
                               where, status, lanes_set, model.pending));
  endtask

  // STATUS while the lanes discard to their next start of symbol
  task automatic check_status_flushing(string where, logic [7:0] lanes_set);
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    axi_read(ADDR_STATUS, status, response, completed);
    note($sformatf("%s: STATUS %h", where, status));
    if (status[7:0] != 8'hFF || status[15:8] != lanes_set || status[17] != model.pending || status[18] != 0
        || status[19] != 1 || status[31:20] != 0)
      bfe_log::error($sformatf("%s: STATUS %h, expected lanes up FF, release set %h, pending %b, flush in progress",
                               where, status, lanes_set, model.pending));
  endtask

  task automatic check_prach_status(string where, bit running, int occasion, bit check_running = 1);
    logic [31:0] value;
    logic [1:0] response;
    bit completed;
    axi_read(ADDR_PRACH_STATUS, value, response, completed);
    if ((check_running && value[12] != running) || int'(value[7:0]) != occasion || value[31:13] != 0)
      bfe_log::error($sformatf("%s: PRACH_STATUS %h, expected running %b, occasion %0d", where, value, running,
                               occasion));
  endtask

  // End of run: every symbol complete, constant latency, figures
  task automatic finish_run();
    wait_until(last_deadline + 50.0);
    foreach (scoreboard.symbols[i]) begin
      if (scoreboard.missing(scoreboard.symbols[i]) != 0)
        bfe_log::error($sformatf("%s incomplete at the end of the run", scoreboard.symbols[i].name));
    end
    if (model.fatal_count != 0) bfe_log::error("the model reported a bench error");
    if (latencies.size() == 0) begin
      bfe_log::error("no latency measured in this run");
    end else begin
      foreach (latencies[i]) begin
        if (latencies[i] != latencies[0])
          bfe_log::error($sformatf("latency %0d differs from the first, %0d", latencies[i], latencies[0]));
      end
      if (latencies[0] != LATENCY_CYCLES)
        bfe_log::error($sformatf("latency %0d cycles, the specification gives %0d", latencies[0], LATENCY_CYCLES));
      $display("FIGURE latency_cycles %0d", latencies[0]);
    end
    if (print_tone_cycles) begin
      if (scoreboard.min_tone_spacing > 11)
        bfe_log::error($sformatf("tone spacing %0d cycles, at most 11 allowed", scoreboard.min_tone_spacing));
      $display("FIGURE tone_cycles %0d", scoreboard.min_tone_spacing);
    end
    note($sformatf("%0d beam words checked, %0d symbols started", scoreboard.words_seen, model.symbols_started));
    if (bfe_log::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", bfe_log::errors);
    end
    $finish;
  endtask

  `include "tourmaline_bfe_tests.svh"

  // Run selection
  initial begin : main
    longint unsigned name_hash;
    int fixed_offset;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("draws=%d", draw_count));
    void'($value$plusargs("rounds=%d", reenable_rounds));
    name_hash = 0;
    for (int i = 0; i < test_name.len(); i++) name_hash = mix64(name_hash ^ longint'(test_name[i]));
    random = new(name_hash ^ longint'(seed));
    model = new();
    plan = new();
    scoreboard = new();
    case (test_name)
      "workload": watchdog_us = 260.0;
      "corners": watchdog_us = 480.0;
      "skew": watchdog_us = 100.0 + 60.0 * real'(draw_count);
      "flush": watchdog_us = 600.0;
      "scan": watchdog_us = 600.0;
      "prach_loss": watchdog_us = 1500.0;
      "reenable": watchdog_us = 100.0 + 240.0 * real'(reenable_rounds + 1);
      "lanes": watchdog_us = 400.0 + 240.0 * real'(reenable_rounds + 1);
      default: watchdog_us = 300.0;
    endcase

    // One clock waveform for every input clock in the scan run, at the scan_clk period
    if (test_name == "scan") begin
      scan_run = 1;
      period = 10.0;
      rx_period = period;
      note("scan run: core_clk, scan_clk and every rx_clk on one 10 ns waveform, +period_ns not used");
    end
    note($sformatf("test %s, seed %0d, core_clk period %.4f ns", test_name, seed, period));
    // Every lane at one bit offset, when asked for
    fixed_offset = -1;
    void'($value$plusargs("offset=%d", fixed_offset));
    case (test_name)
      "skew": setup_lanes(1, fixed_offset);
      "flush": setup_stepped_lanes(1);
      "strobe": setup_lanes(1, fixed_offset, 1);
      "reset_cycles": setup_lanes(0, (fixed_offset >= 0) ? fixed_offset : 0);
      "prach_loss": setup_leading_lane(fixed_offset);
      "reenable": setup_reenable_lanes(fixed_offset);
      default: setup_lanes(0, fixed_offset);
    endcase
    if (scan_run) begin
      for (int l = 0; l < LANES; l++) rx_phase[l] = period / 2.0;
      note("scan run: every lane word is launched on the falling edge of scan_clk, phases above not used");
    end
    setup_done = 1;
  end

  // Start each run in a branch of its own, which the simulator builds as a separate routine. The branches are not
  // joined, because the simulator splits this block and a join across its parts does not compile.
  bit run_done = 0;

  initial begin : run
    wait (setup_done);
    case (test_name)
      "workload", "skew", "flush", "scan", "resets", "reset_cycles", "corners", "map", "strobe", "lanes", "axi",
      "prach_loss", "reenable": ;
      default: begin
        bfe_log::error($sformatf("unknown test %s", test_name));
        run_done = 1;
      end
    endcase
    fork
      if (test_name == "workload") begin
        test_workload();
        run_done = 1;
      end
      if (test_name == "skew") begin
        test_skew();
        run_done = 1;
      end
      if (test_name == "flush") begin
        test_flush();
        run_done = 1;
      end
      if (test_name == "scan") begin
        test_scan();
        run_done = 1;
      end
      if (test_name == "resets") begin
        test_resets();
        run_done = 1;
      end
      if (test_name == "reset_cycles") begin
        test_reset_cycles();
        run_done = 1;
      end
      if (test_name == "corners") begin
        test_corners();
        run_done = 1;
      end
      if (test_name == "map") begin
        test_map();
        run_done = 1;
      end
      if (test_name == "strobe") begin
        test_strobe();
        run_done = 1;
      end
      if (test_name == "lanes") begin
        test_lanes();
        test_reenable(1);
        run_done = 1;
      end
      if (test_name == "axi") begin
        test_axi();
        run_done = 1;
      end
      if (test_name == "prach_loss") begin
        test_prach_loss();
        run_done = 1;
      end
      if (test_name == "reenable") begin
        test_reenable();
        run_done = 1;
      end
    join_none
    wait (run_done);
    finish_run();
  end

  // Optional trace of STATUS and LANE_ERRORS for diagnosis, +status_trace=first_us
  initial begin : status_trace
    real first_us;
    logic [31:0] status;
    logic [31:0] errors;
    logic [31:0] last_status;
    logic [31:0] last_errors;
    logic [1:0] response;
    bit completed;
    int trace_step;
    trace_step = 50;
    void'($value$plusargs("trace_step=%d", trace_step));
    if ($value$plusargs("status_trace=%f", first_us)) begin
      last_status = '1;
      last_errors = '1;
      wait (setup_done);
      #(first_us * 1000.0);
      forever begin
        while (read_busy) @(posedge core_clk);
        axi_read(ADDR_STATUS, status, response, completed);
        axi_read(ADDR_LANE_ERRORS, errors, response, completed);
        if (status != last_status || errors != last_errors)
          note($sformatf("trace: STATUS %h LANE_ERRORS %h", status, errors));
        last_status = status;
        last_errors = errors;
        wait_cycles(trace_step);
      end
    end
  end

  initial begin : watchdog
    wait (setup_done);
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: run not finished after %.0f us", watchdog_us);
    $finish;
  end

endmodule
