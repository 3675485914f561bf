--- a/tb/bfe_tb_pkg.sv
+++ b/tb/bfe_tb_pkg.sv
@@ -49,6 +49,30 @@
     endfunction
   endclass
 
+  // Word timing at the pins: common index i is lane word i + skew, which the lane captures one rx period after
+  // driving it
+  class bfe_lane_timing;
+    static function real arrival(real phase, int skew, real rx_period, longint index);
+      return phase + real'(index + skew + 1) * rx_period;
+    endfunction
+
+    static function real latest(real phase[LANES], int skew[LANES], real rx_period, longint index);
+      real t;
+      t = arrival(phase[0], skew[0], rx_period, index);
+      for (int l = 1; l < LANES; l++)
+        if (arrival(phase[l], skew[l], rx_period, index) > t) t = arrival(phase[l], skew[l], rx_period, index);
+      return t;
+    endfunction
+
+    static function real earliest(real phase[LANES], int skew[LANES], real rx_period, longint index);
+      real t;
+      t = arrival(phase[0], skew[0], rx_period, index);
+      for (int l = 1; l < LANES; l++)
+        if (arrival(phase[l], skew[l], rx_period, index) < t) t = arrival(phase[l], skew[l], rx_period, index);
+      return t;
+    endfunction
+  endclass
+
   class bfe_plan;
     bfe_segment segments[$];
 
@@ -169,6 +193,9 @@
     int last_beam0_tone;
     bfe_expected_symbol last_beam0_symbol;
     int min_tone_spacing;
+    bit capturing;
+    beam_word_t captured[$];
+    longint captured_edges[$];
 
     function new();
       words_seen = 0;
@@ -178,6 +205,7 @@
       last_beam0_tone = -10;
       last_beam0_symbol = null;
       min_tone_spacing = 1000000;
+      capturing = 0;
     endfunction
 
     function void push(bfe_expected_symbol s);
@@ -201,6 +229,13 @@
       int tone;
       int beam;
       words_seen++;
+
+      // Words whose expected values are decided later are only kept
+      if (capturing) begin
+        captured.push_back(word);
+        captured_edges.push_back(at_edge);
+        return;
+      end
       tone = int'(word.user[11:0]);
       beam = int'(word.user[14:12]);
       forever begin
@@ -252,6 +287,12 @@
       return s.remaining();
     endfunction
 
+    function void start_capture();
+      captured.delete();
+      captured_edges.delete();
+      capturing = 1;
+    endfunction
+
     function void cut_all();
       foreach (symbols[i]) symbols[i].cut_ok = 1;
     endfunction
--- a/tb/tourmaline_bfe_tb.sv
+++ b/tb/tourmaline_bfe_tb.sv
@@ -326,144 +326,194 @@
     do @(posedge core_clk); while (!m_phase);
   endtask
 
+  // Transfers run in one process for each channel, so the handshake code is built once and not inlined at every
+  // call. The caller takes the axi_clk edge itself, so the transfer starts on the edge at which it was asked for.
+  bit          write_request = 0;
+  logic [13:0] write_address;
+  logic [31:0] write_data;
+  logic [3:0]  write_strobe;
+  int          write_bready_delay;
+  logic [1:0]  write_response;
+  bit          write_completed;
+  bit          read_request = 0;
+  logic [13:0] read_address;
+  int          read_rready_delay;
+  logic [31:0] read_data;
+  logic [1:0]  read_response;
+  bit          read_completed;
+  longint      writes_done = 0;
+  longint      reads_done = 0;
+
   task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit completed, input int bready_delay = 0);
+    while (write_busy) @(posedge core_clk);
+    write_busy = 1;
+    write_address = address;
+    write_data = data;
+    write_strobe = strobe;
+    write_bready_delay = bready_delay;
+    axi_edge();
+    write_request = 1;
+    @(writes_done);
+    response = write_response;
+    completed = write_completed;
+  endtask
+
+  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response,
+                          output bit completed, input int rready_delay = 0);
+    while (read_busy) @(posedge core_clk);
+    read_busy = 1;
+    read_address = address;
+    read_rready_delay = rready_delay;
+    axi_edge();
+    read_request = 1;
+    @(reads_done);
+    data = read_data;
+    response = read_response;
+    completed = read_completed;
+  endtask
+
+  initial begin : write_channel
     bit aw_done;
     bit w_done;
     bit saw_bvalid;
     logic [1:0] held_bresp;
     int delay;
     int waited;
-    saw_bvalid = 0;
-    held_bresp = '0;
-    while (write_busy) @(posedge core_clk);
-    write_busy = 1;
-    completed = 0;
-    response = 2'b11;
-    aw_done = 0;
-    w_done = 0;
-    delay = bready_delay;
-    waited = 0;
-    axi_edge();
-    @(negedge core_clk);
-    awaddr = address;
-    wdata = data;
-    wstrb = strobe;
-    awvalid = 1;
-    wvalid = 1;
-    bready = 0;
     forever begin
-      axi_edge();
-      if (axi_abort) break;
-      if (aw_done && w_done && bready && m_bvalid) begin
-        response = m_bresp;
-        b_edge = cycle;
-        completed = 1;
-        break;
-      end
-      if (saw_bvalid && (!m_bvalid || m_bresp != held_bresp))
-        bfe_log::error($sformatf("BVALID or BRESP changed at edge %0d before BREADY", cycle));
-      if (m_bvalid) begin
-        saw_bvalid = 1;
-        held_bresp = m_bresp;
-      end
-      if (m_bvalid && !(aw_done && w_done))
-        bfe_log::error($sformatf("BVALID at edge %0d before the write to %h was accepted", cycle, address));
-      if (awvalid && m_awready) begin
-        aw_done = 1;
-        aw_edge = cycle;
-      end
-      if (wvalid && m_wready) begin
-        w_done = 1;
-        w_edge = cycle;
-      end
+      wait (write_request);
+      write_request = 0;
+      saw_bvalid = 0;
+      held_bresp = '0;
+      write_completed = 0;
+      write_response = 2'b11;
+      aw_done = 0;
+      w_done = 0;
+      delay = write_bready_delay;
+      waited = 0;
       @(negedge core_clk);
-      if (aw_done) awvalid = 0;
-      if (w_done) wvalid = 0;
-      if (aw_done && w_done) begin
-        if (delay == 0) bready = 1;
-        else delay--;
-      end
-      waited++;
-      if (waited > 300) begin
-        bfe_log::error($sformatf("AXI write to %h timed out (aw %b, w %b)", address, aw_done, w_done));
-        break;
+      awaddr = write_address;
+      wdata = write_data;
+      wstrb = write_strobe;
+      awvalid = 1;
+      wvalid = 1;
+      bready = 0;
+      forever begin
+        axi_edge();
+        if (axi_abort) break;
+        if (aw_done && w_done && bready && m_bvalid) begin
+          write_response = m_bresp;
+          b_edge = cycle;
+          write_completed = 1;
+          break;
+        end
+        if (saw_bvalid && (!m_bvalid || m_bresp != held_bresp))
+          bfe_log::error($sformatf("BVALID or BRESP changed at edge %0d before BREADY", cycle));
+        if (m_bvalid) begin
+          saw_bvalid = 1;
+          held_bresp = m_bresp;
+        end
+        if (m_bvalid && !(aw_done && w_done))
+          bfe_log::error($sformatf("BVALID at edge %0d before the write to %h was accepted", cycle, write_address));
+        if (awvalid && m_awready) begin
+          aw_done = 1;
+          aw_edge = cycle;
+        end
+        if (wvalid && m_wready) begin
+          w_done = 1;
+          w_edge = cycle;
+        end
+        @(negedge core_clk);
+        if (aw_done) awvalid = 0;
+        if (w_done) wvalid = 0;
+        if (aw_done && w_done) begin
+          if (delay == 0) bready = 1;
+          else delay--;
+        end
+        waited++;
+        if (waited > 300) begin
+          bfe_log::error($sformatf("AXI write to %h timed out (aw %b, w %b)", write_address, aw_done, w_done));
+          break;
+        end
       end
+      @(negedge core_clk);
+      awvalid = 0;
+      wvalid = 0;
+      bready = 0;
+      write_busy = 0;
+      writes_done++;
     end
-    @(negedge core_clk);
-    awvalid = 0;
-    wvalid = 0;
-    bready = 0;
-    write_busy = 0;
-  endtask
+  end
 
-  task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response,
-                          output bit completed, input int rready_delay = 0);
+  initial begin : read_channel
     bit ar_done;
     bit saw_rvalid;
     logic [1:0] held_rresp;
     logic [31:0] held_rdata;
     int delay;
     int waited;
-    saw_rvalid = 0;
-    held_rresp = '0;
-    held_rdata = '0;
-    while (read_busy) @(posedge core_clk);
-    read_busy = 1;
-    completed = 0;
-    response = 2'b11;
-    data = '0;
-    ar_done = 0;
-    delay = rready_delay;
-    waited = 0;
-    axi_edge();
-    @(negedge core_clk);
-    araddr = address;
-    arvalid = 1;
-    rready = 0;
     forever begin
-      axi_edge();
-      if (axi_abort) break;
-      if (ar_done && rready && m_rvalid) begin
-        response = m_rresp;
-        data = m_rdata;
-        r_edge = cycle;
-        completed = 1;
-        break;
-      end
-      if (saw_rvalid && (!m_rvalid || m_rresp != held_rresp || m_rdata != held_rdata))
-        bfe_log::error($sformatf("RVALID, RRESP or RDATA changed at edge %0d before RREADY", cycle));
-      if (m_rvalid) begin
-        saw_rvalid = 1;
-        held_rresp = m_rresp;
-        held_rdata = m_rdata;
-      end
-      if (m_rvalid && !ar_done)
-        bfe_log::error($sformatf("RVALID at edge %0d before the read of %h was accepted", cycle, address));
-      if (arvalid && m_arready) begin
-        ar_done = 1;
-        ar_edge = cycle;
-      end
+      wait (read_request);
+      read_request = 0;
+      saw_rvalid = 0;
+      held_rresp = '0;
+      held_rdata = '0;
+      read_completed = 0;
+      read_response = 2'b11;
+      read_data = '0;
+      ar_done = 0;
+      delay = read_rready_delay;
+      waited = 0;
       @(negedge core_clk);
-      if (ar_done) begin
-        arvalid = 0;
-        if (delay == 0) rready = 1;
-        else delay--;
-      end
-      waited++;
-      if (waited > 300) begin
-        bfe_log::error($sformatf("AXI read of %h timed out (ar %b)", address, ar_done));
-        break;
+      araddr = read_address;
+      arvalid = 1;
+      rready = 0;
+      forever begin
+        axi_edge();
+        if (axi_abort) break;
+        if (ar_done && rready && m_rvalid) begin
+          read_response = m_rresp;
+          read_data = m_rdata;
+          r_edge = cycle;
+          read_completed = 1;
+          break;
+        end
+        if (saw_rvalid && (!m_rvalid || m_rresp != held_rresp || m_rdata != held_rdata))
+          bfe_log::error($sformatf("RVALID, RRESP or RDATA changed at edge %0d before RREADY", cycle));
+        if (m_rvalid) begin
+          saw_rvalid = 1;
+          held_rresp = m_rresp;
+          held_rdata = m_rdata;
+        end
+        if (m_rvalid && !ar_done)
+          bfe_log::error($sformatf("RVALID at edge %0d before the read of %h was accepted", cycle, read_address));
+        if (arvalid && m_arready) begin
+          ar_done = 1;
+          ar_edge = cycle;
+        end
+        @(negedge core_clk);
+        if (ar_done) begin
+          arvalid = 0;
+          if (delay == 0) rready = 1;
+          else delay--;
+        end
+        waited++;
+        if (waited > 300) begin
+          bfe_log::error($sformatf("AXI read of %h timed out (ar %b)", read_address, ar_done));
+          break;
+        end
       end
+      @(negedge core_clk);
+      arvalid = 0;
+      rready = 0;
+      read_busy = 0;
+      reads_done++;
     end
-    @(negedge core_clk);
-    arvalid = 0;
-    rready = 0;
-    read_busy = 0;
-  endtask
+  end
 
   function automatic bit read_only(logic [13:0] address);
-    return address == ADDR_ID || address == ADDR_STATUS || address == ADDR_PRACH_STATUS;
+    return address == ADDR_ID || address == ADDR_STATUS || address == ADDR_PRACH_STATUS
+           || address == ADDR_PRACH_LAST;
   endfunction
 
   // Register access checked against the model
@@ -648,23 +698,17 @@
     end
   endtask
 
-  // Word timing: common index i is lane word i + skew, which the lane captures one rx period after driving it.
+  // Word timing, worked out in a class so that the lane loops are built once and not at every caller
   function automatic real arrival(int l, longint index);
-    return rx_phase[l] + real'(index + skew[l] + 1) * rx_period;
+    return bfe_lane_timing::arrival(rx_phase[l], skew[l], rx_period, index);
   endfunction
 
   function automatic real latest_arrival(longint index);
-    real t;
-    t = arrival(0, index);
-    for (int l = 1; l < LANES; l++) if (arrival(l, index) > t) t = arrival(l, index);
-    return t;
+    return bfe_lane_timing::latest(rx_phase, skew, rx_period, index);
   endfunction
 
   function automatic real earliest_arrival(longint index);
-    real t;
-    t = arrival(0, index);
-    for (int l = 1; l < LANES; l++) if (arrival(l, index) < t) t = arrival(l, index);
-    return t;
+    return bfe_lane_timing::earliest(rx_phase, skew, rx_period, index);
   endfunction
 
   function automatic longint free_index();
@@ -900,24 +944,24 @@
 
   // Sticky errors: required bits must be set, others only if allowed; both registers are then cleared.
   task automatic check_errors(string where, logic [23:0] lane_required, logic [23:0] lane_allowed,
-                              logic [3:0] block_required, logic [3:0] block_allowed,
+                              logic [4:0] block_required, logic [4:0] block_allowed,
                               logic [7:0] overflow_some = 8'h00);
     logic [31:0] lane_errors;
     logic [31:0] block_errors;
     logic [1:0] response;
     bit completed;
-    logic [3:0] block_model;
+    logic [4:0] block_model;
     axi_read(ADDR_LANE_ERRORS, lane_errors, response, completed);
     axi_read(ADDR_BLOCK_ERRORS, block_errors, response, completed);
-    block_model = {model.shadow_write_error, 1'b0, model.commit_error, 1'b0};
+    block_model = {model.prach_lost, model.shadow_write_error, 1'b0, model.commit_error, 1'b0};
     block_required = block_required | block_model;
-    block_allowed = block_allowed & 4'b0101;
+    block_allowed = block_allowed & 5'b00101;
     note($sformatf("%s: LANE_ERRORS %h, BLOCK_ERRORS %h", where, lane_errors, block_errors));
     if ((lane_errors[23:0] & lane_required) != lane_required || (lane_errors & ~{8'h0, lane_required | lane_allowed}) != 0)
       bfe_log::error($sformatf("%s: LANE_ERRORS %h, required %h, allowed %h", where, lane_errors, lane_required,
                                lane_allowed));
-    if ((block_errors[3:0] & block_required) != block_required
-        || (block_errors & ~{28'h0, block_required | block_allowed}) != 0)
+    if ((block_errors[4:0] & block_required) != block_required
+        || (block_errors & ~{27'h0, block_required | block_allowed}) != 0)
       bfe_log::error($sformatf("%s: BLOCK_ERRORS %h, required %h, allowed %h", where, block_errors, block_required,
                                block_allowed));
     if (overflow_some != 0 && (lane_errors[7:0] & overflow_some) == 0)
@@ -1017,6 +1061,7 @@
       "skew": watchdog_us = 100.0 + 60.0 * real'(draw_count);
       "flush": watchdog_us = 600.0;
       "scan": watchdog_us = 600.0;
+      "prach_loss": watchdog_us = 1500.0;
       default: watchdog_us = 300.0;
     endcase
 
@@ -1036,6 +1081,7 @@
       "flush": setup_stepped_lanes(1);
       "strobe": setup_lanes(1, fixed_offset, 1);
       "reset_cycles": setup_lanes(0, (fixed_offset >= 0) ? fixed_offset : 0);
+      "prach_loss": setup_leading_lane(fixed_offset);
       default: setup_lanes(0, fixed_offset);
     endcase
     if (scan_run) begin
@@ -1043,20 +1089,73 @@
       note("scan run: every lane word is launched on the falling edge of scan_clk, phases above not used");
     end
     setup_done = 1;
+  end
+
+  // Start each run in a branch of its own, which the simulator builds as a separate routine. The branches are not
+  // joined, because the simulator splits this block and a join across its parts does not compile.
+  bit run_done = 0;
+
+  initial begin : run
+    wait (setup_done);
     case (test_name)
-      "workload": test_workload();
-      "skew": test_skew();
-      "flush": test_flush();
-      "scan": test_scan();
-      "resets": test_resets();
-      "reset_cycles": test_reset_cycles();
-      "corners": test_corners();
-      "map": test_map();
-      "strobe": test_strobe();
-      "lanes": test_lanes();
-      "axi": test_axi();
-      default: bfe_log::error($sformatf("unknown test %s", test_name));
+      "workload", "skew", "flush", "scan", "resets", "reset_cycles", "corners", "map", "strobe", "lanes", "axi",
+      "prach_loss": ;
+      default: begin
+        bfe_log::error($sformatf("unknown test %s", test_name));
+        run_done = 1;
+      end
     endcase
+    fork
+      if (test_name == "workload") begin
+        test_workload();
+        run_done = 1;
+      end
+      if (test_name == "skew") begin
+        test_skew();
+        run_done = 1;
+      end
+      if (test_name == "flush") begin
+        test_flush();
+        run_done = 1;
+      end
+      if (test_name == "scan") begin
+        test_scan();
+        run_done = 1;
+      end
+      if (test_name == "resets") begin
+        test_resets();
+        run_done = 1;
+      end
+      if (test_name == "reset_cycles") begin
+        test_reset_cycles();
+        run_done = 1;
+      end
+      if (test_name == "corners") begin
+        test_corners();
+        run_done = 1;
+      end
+      if (test_name == "map") begin
+        test_map();
+        run_done = 1;
+      end
+      if (test_name == "strobe") begin
+        test_strobe();
+        run_done = 1;
+      end
+      if (test_name == "lanes") begin
+        test_lanes();
+        run_done = 1;
+      end
+      if (test_name == "axi") begin
+        test_axi();
+        run_done = 1;
+      end
+      if (test_name == "prach_loss") begin
+        test_prach_loss();
+        run_done = 1;
+      end
+    join_none
+    wait (run_done);
     finish_run();
   end
 
--- a/tb/tourmaline_bfe_tests.svh
+++ b/tb/tourmaline_bfe_tests.svh
@@ -444,6 +444,38 @@
                                core_low_to));
   endtask
 
+  // The read is presented only once ARREADY has risen after the reset, so it is taken one axi_clk cycle after the
+  // held read, at the second axi_clk edge after the one that releases the reset. STATUS then shows the release set
+  // from the first core cycle after the reset, which a lane reported up during the reset would enter.
+  task automatic status_as_arready_rises(int length);
+    logic [31:0] value;
+    logic [1:0] response;
+    bit completed;
+    longint axi_reference;
+    longint released;
+    int waited;
+    axi_edge();
+    axi_reference = cycle;
+    core_reset_pulse(length);
+    released = core_reset_released_edge(core_low_to, axi_reference);
+
+    // wait for ARREADY, then present the read
+    waited = 0;
+    do begin
+      @(negedge core_clk);
+      waited++;
+    end while (!arready && waited < 20);
+    axi_read(ADDR_STATUS, value, response, completed);
+    note($sformatf("STATUS %h, read presented after ARREADY rose and taken at edge %0d, reset released at %0d",
+                   value, ar_edge, released));
+    if (!completed || response != RESP_OKAY || value != 32'h0)
+      bfe_log::error($sformatf("STATUS read just after a core reset of %0d cycles: %h response %0d, expected 0",
+                               length, value, response));
+    if (ar_edge != released + 4)
+      bfe_log::error($sformatf("STATUS read taken at edge %0d, expected %0d (two axi_clk edges after the release)",
+                               ar_edge, released + 4));
+  endtask
+
   // A write, a read, or a write followed one axi_clk cycle later by a read of the same register, presented around
   // the start of a core reset. A transfer must be accepted at or before the axi_clk edge that takes the reset, and
   // then lands before the core logic is reset, or after the edge that releases it. A read taken before the reset
@@ -576,6 +608,11 @@
       status_after_core_reset(8 + k);
       wait_lanes_up(8'hFF, $sformatf("after a core reset of %0d cycles", 8 + k));
     end
+    note("STATUS read presented as ARREADY rises after a core reset");
+    for (int k = 0; k < 4; k++) begin
+      status_as_arready_rises(8 + k);
+      wait_lanes_up(8'hFF, $sformatf("after a core reset of %0d cycles", 8 + k));
+    end
 
     // Core reset, then an rx reset at each cycle of the handshake that follows, one lane per offset
     note("rx reset in each cycle after a core reset");
@@ -1304,7 +1341,9 @@
     write_reg(ADDR_ID, 32'hFFFF_FFFF);
     write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
     write_reg(ADDR_PRACH_STATUS, 32'hFFFF_FFFF);
+    write_reg(ADDR_PRACH_LAST, 32'hFFFF_FFFF);
     read_reg(ADDR_ID, value);
+    read_reg(ADDR_PRACH_LAST, value);
     write_reg(ADDR_LANE_ENABLE, 32'hFFFF_FF5A);
     read_reg(ADDR_LANE_ENABLE, value);
     write_reg(ADDR_LANE_ENABLE, 32'hFF);
@@ -1323,7 +1362,7 @@
     read_reg(ADDR_BLOCK_ERRORS, value);
 
     note("unmapped addresses and the weight window");
-    unmapped = '{14'h001C, 14'h0020, 14'h00FC, 14'h0140, 14'h0200, 14'h1000, 14'h1FFC};
+    unmapped = '{14'h0020, 14'h0024, 14'h00FC, 14'h0140, 14'h0200, 14'h1000, 14'h1FFC};
     foreach (unmapped[i]) begin
       read_reg(unmapped[i], value);
       write_reg(unmapped[i], 32'hFFFF_FFFF);
@@ -1382,3 +1421,533 @@
     check_prach_status("occasion 3 from the burst", 0, 3, 0);
     check_errors("end of the AXI run", 0, 0, 0, 0);
   endtask
+
+  // Lost PRACH repetitions. Every occasion lies on tones 100 to 238, where the occasion before it left its words
+  // in the accumulation SRAMs, and an SRS entry on tones 0 to 7 gives the latency probe its tone 0. Lane 0 runs
+  // six words ahead of the others, so a stall of lane 7 inside a symbol makes lane 0 alone overflow, and the
+  // symbol is flushed before the tone at which lane 7 stalls.
+  localparam int LOSS_SRS_COUNT = 8;
+  localparam int LOSS_FIRST = 100;
+  localparam int LOSS_COUNT = 139;
+  localparam int LOSS_STALL_LANE = 7;
+  localparam int LOSS_BURST = 40;
+  localparam int LOSS_GAP = 60;
+
+  typedef struct {
+    bfe_segment segment;
+    bit lost;
+    int cut_low;
+    int cut_high;
+  } loss_step_t;
+
+  loss_step_t loss_steps[$];
+
+  task automatic setup_leading_lane(int fixed_offset);
+    for (int l = 0; l < LANES; l++) begin
+      skew[l] = (l == 0) ? 0 : 6;
+      rx_phase[l] = real'(random.range(0, 5119)) / 1000.0;
+      offset[l] = (fixed_offset >= 0) ? fixed_offset : random.range(1, 65);
+      source[l] = new(l, skew[l], offset[l], random.next64(), plan);
+      note($sformatf("lane %0d: skew %0d words, rx_clk phase %.3f ns, bit offset %0d", l, skew[l], rx_phase[l],
+                     offset[l]));
+    end
+  endtask
+
+  task automatic loss_occasion(int occasion, int repetitions);
+    write_entry(0, 1, 1, LOSS_FIRST, LOSS_COUNT, 0, occasion, repetitions);
+    commit();
+    note($sformatf("occasion %0d of %0d repetitions committed on tones %0d to %0d", occasion, repetitions,
+                   LOSS_FIRST, LOSS_FIRST + LOSS_COUNT - 1));
+  endtask
+
+  // Add a symbol to the part; its words are judged when the part ends
+  function automatic void add_step(bfe_segment segment);
+    real deadline;
+    loss_step_t step;
+    step.segment = segment;
+    step.lost = 0;
+    step.cut_low = TONES;
+    step.cut_high = TONES;
+    loss_steps.push_back(step);
+    deadline = latest_arrival(segment.end_index()) + 400.0;
+    if (deadline > last_deadline) last_deadline = deadline;
+  endfunction
+
+  task automatic loss_strobe(bfe_segment segment, bfe_segment previous);
+    longint strobe_edge;
+    fire_strobe(normal_strobe_time(segment, previous), strobe_edge);
+    add_step(segment);
+    note($sformatf("%s strobed at edge %0d", segment.name, strobe_edge));
+  endtask
+
+  // The last symbol of the part is lost before a tone of the window
+  function automatic void mark_lost(int low, int high);
+    loss_steps[loss_steps.size() - 1].lost = 1;
+    loss_steps[loss_steps.size() - 1].cut_low = low;
+    loss_steps[loss_steps.size() - 1].cut_high = high;
+    note($sformatf("%s lost before a tone from %0d to %0d", loss_steps[loss_steps.size() - 1].segment.name, low,
+                   high));
+  endfunction
+
+  // Stall lane 7 before the words of this tone. Lane 7 must already be past the previous symbol.
+  function automatic void stall_at(int tone);
+    source[LOSS_STALL_LANE].burst_at = 2 * tone;
+    source[LOSS_STALL_LANE].burst_length = LOSS_BURST;
+  endfunction
+
+  // First tone whose second word reaches the pins of the latest lane after time t
+  function automatic int tone_arriving_after(bfe_segment segment, real t);
+    for (int k = 0; k < TONES; k++) if (latest_arrival(segment.data_index(2 * k + 1)) > t) return k;
+    return TONES;
+  endfunction
+
+  task automatic rx_reset_all();
+    busy_lanes = LANES;
+    for (int l = 0; l < LANES; l++) begin
+      automatic int lane_index = l;
+      fork
+        begin
+          rx_reset_pulse(lane_index);
+          busy_lanes--;
+        end
+      join_none
+    end
+    wait (busy_lanes == 0);
+  endtask
+
+  // Take every lane down by its rx reset once the latest lane holds the tone. A lane leaves the release set a
+  // few rx and core cycles after its reset, and a tone is released within 120 ns of its words at the pins.
+  task automatic lanes_down_at(bfe_segment segment, int tone);
+    real asserted;
+    wait_for_word(segment, 2 * tone);
+    asserted = $realtime;
+    note($sformatf("rx reset of every lane at tone %0d of %s", tone, segment.name));
+    rx_reset_all();
+    mark_lost(tone_arriving_after(segment, asserted - 120.0), tone_arriving_after(segment, asserted + 60.0));
+    wait_lanes_up(8'hFF, $sformatf("after the rx resets in %s", segment.name));
+  endtask
+
+  // Disable every lane once the latest lane holds the tone. The lanes leave the release set at the second core
+  // edge after the write's handshake. Their rx resets then clear the words that they hold, and they join again
+  // while the unit is idle.
+  task automatic lanes_disabled_at(bfe_segment segment, int tone);
+    longint handshake;
+    real leave;
+    wait_for_word(segment, 2 * tone);
+    note($sformatf("every lane disabled at tone %0d of %s", tone, segment.name));
+    write_reg(ADDR_LANE_ENABLE, 32'h0);
+    handshake = (aw_edge > w_edge) ? aw_edge : w_edge;
+    leave = (real'(handshake + 2) - 0.5) * period;
+    mark_lost(tone_arriving_after(segment, leave - 120.0), tone_arriving_after(segment, leave));
+    rx_reset_all();
+    wait_lanes_up(8'hFF, $sformatf("disabled, after the rx resets in %s", segment.name), 0);
+    write_reg(ADDR_LANE_ENABLE, 32'hFF);
+    wait_lanes_up(8'hFF, $sformatf("enabled again after %s", segment.name));
+  endtask
+
+  // Outcome class of a cut: every cut between the SRS tones and the first PRACH tone, and every cut beyond the
+  // last, give one outcome.
+  function automatic int cut_class(int cut);
+    if (cut >= LOSS_SRS_COUNT && cut < LOSS_FIRST) return LOSS_FIRST;
+    if (cut > LOSS_FIRST + LOSS_COUNT) return LOSS_FIRST + LOSS_COUNT;
+    return cut;
+  endfunction
+
+  function automatic string cut_text(int cut);
+    if (cut == TONES) return "no loss";
+    if (cut >= LOSS_SRS_COUNT && cut <= LOSS_FIRST) return "a cut before the occasion's tones";
+    if (cut >= LOSS_FIRST + LOSS_COUNT) return "a cut after the occasion's last tone";
+    return $sformatf("a cut before tone %0d", cut);
+  endfunction
+
+  function automatic string word_text(beam_word_t word);
+    return $sformatf("tone %0d beam %0d, tdata %h tuser %h tlast %b", int'(word.user[11:0]), int'(word.user[14:12]),
+                     word.data, word.user, word.last);
+  endfunction
+
+  // Outcome classes of the cuts in a lost symbol's window
+  function automatic void cut_classes(loss_step_t step, ref int classes[$]);
+    bit known;
+    classes.delete();
+    if (!step.lost) begin
+      classes.push_back(TONES);
+      return;
+    end
+    for (int c = step.cut_low; c <= step.cut_high; c++) begin
+      known = 0;
+      foreach (classes[k]) if (classes[k] == cut_class(c)) known = 1;
+      if (!known) classes.push_back(cut_class(c));
+    end
+  endfunction
+
+  function automatic string cuts_text(int cut_a, int cut_b, int lost_b);
+    if (lost_b < 0) return cut_text(cut_a);
+    return {cut_text(cut_a), " then ", cut_text(cut_b)};
+  endfunction
+
+  function automatic string window_text(int lost_a, int lost_b);
+    string text;
+    if (lost_a < 0) return "no lost symbol";
+    text = $sformatf("no cut of tones %0d to %0d", loss_steps[lost_a].cut_low, loss_steps[lost_a].cut_high);
+    if (lost_b >= 0)
+      text = {text, $sformatf(" and %0d to %0d", loss_steps[lost_b].cut_low, loss_steps[lost_b].cut_high)};
+    return text;
+  endfunction
+
+  // Try every outcome of the lost symbols' windows (at most two lost symbols a part) on copies of the model.
+  // Exactly one must give every beam word of the part, and its model goes on.
+  task automatic judge_part(string part);
+    int lost_a;
+    int lost_b;
+    int cuts_a[$];
+    int cuts_b[$];
+    int hits_a[$];
+    int hits_b[$];
+    int cut;
+    bfe_model trial;
+    bfe_model chosen;
+    bfe_model best;
+    bfe_expected_symbol expected;
+    beam_word_t want[$];
+    beam_word_t best_want[$];
+    beam_word_t seen[$];
+    int matched;
+    int best_matched;
+    int best_a;
+    int best_b;
+    int beam;
+    string text;
+    settle();
+    scoreboard.capturing = 0;
+    seen = scoreboard.captured;
+
+    // Eight beams of a tone in consecutive cycles
+    for (int i = 1; i < seen.size(); i++) begin
+      beam = int'(seen[i].user[14:12]);
+      if (beam != 0 && (scoreboard.captured_edges[i] != scoreboard.captured_edges[i - 1] + 1
+                        || seen[i].user[11:0] != seen[i - 1].user[11:0]
+                        || int'(seen[i - 1].user[14:12]) != beam - 1))
+        bfe_log::error($sformatf("%s: word %0d (%s) at edge %0d does not follow beam %0d of its tone", part, i,
+                                 word_text(seen[i]), scoreboard.captured_edges[i], beam - 1));
+    end
+
+    // Candidate cuts, one per outcome
+    lost_a = -1;
+    lost_b = -1;
+    foreach (loss_steps[i]) begin
+      if (!loss_steps[i].lost) continue;
+      if (lost_a < 0) lost_a = i;
+      else if (lost_b < 0) lost_b = i;
+      else bfe_log::error($sformatf("%s: bench plan has more than two lost symbols", part));
+    end
+    if (lost_a >= 0) cut_classes(loss_steps[lost_a], cuts_a);
+    else cuts_a.push_back(TONES);
+    if (lost_b >= 0) cut_classes(loss_steps[lost_b], cuts_b);
+    else cuts_b.push_back(TONES);
+
+    // Expected stream of each candidate
+    best_matched = -1;
+    best_a = TONES;
+    best_b = TONES;
+    foreach (cuts_a[ka]) begin
+      foreach (cuts_b[kb]) begin
+        trial = model.copy();
+        want.delete();
+        foreach (loss_steps[i]) begin
+          cut = (i == lost_a) ? cuts_a[ka] : (i == lost_b) ? cuts_b[kb] : TONES;
+          expected = trial.symbol_start(loss_steps[i].segment.symbol, 8'hFF, loss_steps[i].segment.name, cut);
+          foreach (expected.words[w]) want.push_back(expected.words[w]);
+        end
+        matched = 0;
+        while (matched < want.size() && matched < seen.size() && want[matched] == seen[matched]) matched++;
+        if (matched == want.size() && matched == seen.size()) begin
+          hits_a.push_back(cuts_a[ka]);
+          hits_b.push_back(cuts_b[kb]);
+          chosen = trial;
+        end
+        if (matched > best_matched) begin
+          best_matched = matched;
+          best_a = cuts_a[ka];
+          best_b = cuts_b[kb];
+          best = trial;
+          best_want = want;
+        end
+      end
+    end
+
+    // One outcome only
+    if (hits_a.size() == 1) begin
+      model = chosen;
+      note($sformatf("%s: %0d beam words match the model with %s", part, seen.size(),
+                     cuts_text(hits_a[0], hits_b[0], lost_b)));
+    end else if (hits_a.size() > 1) begin
+      model = chosen;
+      bfe_log::error($sformatf("%s: %s and %s both explain the %0d beam words", part,
+                               cuts_text(hits_a[0], hits_b[0], lost_b), cuts_text(hits_a[1], hits_b[1], lost_b),
+                               seen.size()));
+    end else begin
+      model = best;
+      text = $sformatf("%s: %s explains the %0d beam words; with %s,", part, window_text(lost_a, lost_b),
+                       seen.size(), cuts_text(best_a, best_b, lost_b));
+      if (best_matched < seen.size() && best_matched < best_want.size())
+        bfe_log::error($sformatf("%s word %0d is %s, expected %s", text, best_matched,
+                                 word_text(seen[best_matched]), word_text(best_want[best_matched])));
+      else if (best_matched < best_want.size())
+        bfe_log::error($sformatf("%s %0d words are missing from %s", text, best_want.size() - seen.size(),
+                                 word_text(best_want[best_matched])));
+      else
+        bfe_log::error($sformatf("%s word %0d is extra: %s", text, best_matched, word_text(seen[best_matched])));
+    end
+    loss_steps.delete();
+  endtask
+
+  task automatic check_prach_last(string where, int occasion, int reached, bit lost);
+    logic [31:0] value;
+    logic [31:0] want;
+    logic [1:0] response;
+    bit completed;
+    want = {19'b0, lost, 4'(reached), 8'(occasion)};
+    axi_read(ADDR_PRACH_LAST, value, response, completed);
+
+    // Format the error in two parts, because the simulator does not take a concatenation as a format string
+    if (!completed || response != RESP_OKAY || value != want || value != model.prach_last())
+      bfe_log::error({$sformatf("%s: PRACH_LAST %h response %0d, expected %h", where, value, response, want),
+                      $sformatf(" (occasion %0d, REACHED %0d, LOST %b), model %h", occasion, reached, lost,
+                                model.prach_last())});
+    else
+      note($sformatf("%s: PRACH_LAST %h (occasion %0d, REACHED %0d, LOST %b)", where, value, occasion, reached,
+                     lost));
+  endtask
+
+  // Judge the part, then check its report and clear the sticky bits
+  task automatic finish_part(string part, int occasion, int reached, bit lost, logic [23:0] lane_required,
+                             logic [23:0] lane_allowed, logic [4:0] block_required);
+    logic [31:0] value;
+    logic [1:0] response;
+    bit completed;
+    judge_part(part);
+    check_prach_last(part, occasion, reached, lost);
+    if (lost) block_required[PRACH_LOST] = 1;
+    check_errors(part, lane_required, lane_allowed, block_required, 0);
+    write_reg(ADDR_BLOCK_ERRORS, 32'h1 << PRACH_LOST);
+    axi_read(ADDR_BLOCK_ERRORS, value, response, completed);
+    if (!completed || value[PRACH_LOST])
+      bfe_log::error($sformatf("%s: BLOCK_ERRORS %h after the W1C write, PRACH_LOST must be clear", part, value));
+  endtask
+
+  task automatic test_prach_loss();
+    bfe_segment first;
+    bfe_segment second;
+    bfe_segment third;
+    bfe_segment previous;
+    bfe_expected_symbol expected;
+    longint strobe_edge;
+    logic [31:0] value;
+    logic [1:0] response;
+    bit completed;
+    power_up();
+    write_weight_set(0, WEIGHTS_RANDOM);
+    read_reg(ADDR_PRACH_LAST, value);
+    write_entry(1, 1, 0, 0, LOSS_SRS_COUNT, 0, 20, 1);
+    loss_occasion(1, 2);
+    wait_lanes_up(8'hFF, "after power-up");
+
+    // Occasion 1 whole, its first repetition flushed only after the occasion's last tone, which costs nothing.
+    // Its first repetition stays in the words of tones 100 to 238. Every cut beyond tone 238 has the outcome of a
+    // whole symbol, so the model takes the symbol whole.
+    first = add_symbol(new_symbol(), 10, 1);
+    stall_at(1500);
+    run_symbol(first, null, 1, expected);
+    second = add_symbol(new_symbol(), LOSS_GAP);
+    wait_for_word(first, 4000);
+    check_errors("occasion 1, repetition 1 flushed at tone 1500", 24'h00_0001, 24'h00_0001, 5'b00100, 0);
+    run_symbol(second, first, 0, expected);
+    settle();
+    check_prach_last("occasion 1, repetition 1 of 2 flushed after the occasion", 1, 2, 0);
+    check_errors("occasion 1", 0, 0, 0, 0);
+    previous = second;
+
+    // First repetition flushed before the occasion's tones
+    loss_occasion(2, 3);
+    scoreboard.start_capture();
+    first = add_symbol(new_symbol());
+    stall_at(50);
+    loss_strobe(first, previous);
+    mark_lost(42, 50);
+    second = add_symbol(new_symbol(), LOSS_GAP);
+    wait_for_word(first, 3000);
+    check_errors("occasion 2, repetition 1 flushed", 24'h00_0001, 24'h00_0001, 5'b00100, 0);
+    check_prach_last("occasion 2 running", 1, 2, 0);
+    loss_strobe(second, first);
+    third = add_symbol(new_symbol());
+    loss_strobe(third, second);
+    judge_part("occasion 2, repetition 1 of 3 flushed before the occasion");
+    check_prach_last("occasion 2", 2, 2, 1);
+
+    // PRACH_LOST clears only where a one is written with byte 0, and PRACH_LAST takes no write
+    read_reg(ADDR_BLOCK_ERRORS, value);
+    if (value[PRACH_LOST] != 1) bfe_log::error($sformatf("occasion 2: BLOCK_ERRORS %h, PRACH_LOST not set", value));
+    write_reg(ADDR_BLOCK_ERRORS, 32'h0000_000F);
+    read_reg(ADDR_BLOCK_ERRORS, value);
+    if (value[PRACH_LOST] != 1)
+      bfe_log::error($sformatf("occasion 2: BLOCK_ERRORS %h after a write of 0000000F, PRACH_LOST must stay set",
+                               value));
+    write_reg(ADDR_BLOCK_ERRORS, 32'h0000_0010, 4'b1110);
+    read_reg(ADDR_BLOCK_ERRORS, value);
+    if (value[PRACH_LOST] != 1)
+      bfe_log::error($sformatf("occasion 2: BLOCK_ERRORS %h after a write without byte 0, PRACH_LOST must stay set",
+                               value));
+    write_reg(ADDR_BLOCK_ERRORS, 32'h0000_0010);
+    read_reg(ADDR_BLOCK_ERRORS, value);
+    if (value != 0) bfe_log::error($sformatf("occasion 2: BLOCK_ERRORS %h after the W1C write, expected 0", value));
+    axi_write(ADDR_PRACH_LAST, 32'h0000_0000, 4'hF, response, completed);
+    if (!completed || response != RESP_OKAY)
+      bfe_log::error($sformatf("write to PRACH_LAST: completed %b, response %0d, expected OKAY", completed, response));
+    check_prach_last("occasion 2 after a write of zero to PRACH_LAST", 2, 2, 1);
+    axi_write(ADDR_PRACH_LAST, 32'hFFFF_FFFF, 4'hF, response, completed);
+    if (!completed || response != RESP_OKAY)
+      bfe_log::error($sformatf("write to PRACH_LAST: completed %b, response %0d, expected OKAY", completed, response));
+    check_prach_last("occasion 2 after a write of ones to PRACH_LAST", 2, 2, 1);
+    check_errors("occasion 2", 0, 0, 0, 0);
+    previous = third;
+
+    // First repetition flushed inside the occasion's tones
+    loss_occasion(3, 2);
+    scoreboard.start_capture();
+    first = add_symbol(new_symbol());
+    stall_at(170);
+    loss_strobe(first, previous);
+    mark_lost(162, 170);
+    second = add_symbol(new_symbol(), LOSS_GAP);
+    wait_for_word(first, 3000);
+    check_errors("occasion 3, repetition 1 flushed", 24'h00_0001, 24'h00_0001, 5'b00100, 0);
+    check_prach_last("occasion 3 running", 2, 2, 1);
+    loss_strobe(second, first);
+    finish_part("occasion 3, repetition 1 of 2 flushed inside the occasion", 3, 1, 1, 0, 0, 0);
+    previous = second;
+
+    // First repetition abandoned before the occasion's tones, every lane down
+    loss_occasion(4, 2);
+    scoreboard.start_capture();
+    first = add_symbol(new_symbol());
+    loss_strobe(first, previous);
+    lanes_down_at(first, 40);
+    second = add_symbol(new_symbol());
+    check_errors("occasion 4, repetition 1 abandoned", 24'hFF_0000, 24'hFF_0000, 0, 0);
+    check_prach_last("occasion 4 running", 3, 1, 1);
+    loss_strobe(second, first);
+    finish_part("occasion 4, repetition 1 of 2 abandoned before the occasion", 4, 1, 1, 0, 0, 0);
+    previous = second;
+
+    // First repetition abandoned inside the occasion's tones, every lane disabled
+    loss_occasion(5, 2);
+    scoreboard.start_capture();
+    first = add_symbol(new_symbol());
+    loss_strobe(first, previous);
+    lanes_disabled_at(first, 180);
+    second = add_symbol(new_symbol());
+    check_errors("occasion 5, repetition 1 abandoned", 24'hFF_0000, 24'hFF_00FF, 0, 0);
+    check_prach_last("occasion 5 running", 4, 1, 1);
+    loss_strobe(second, first);
+    finish_part("occasion 5, repetition 1 of 2 abandoned inside the occasion", 5, 1, 1, 0, 0, 0);
+    previous = second;
+
+    // Middle repetition flushed inside the occasion's tones
+    loss_occasion(6, 3);
+    scoreboard.start_capture();
+    first = add_symbol(new_symbol());
+    loss_strobe(first, previous);
+    second = add_symbol(new_symbol());
+    wait_until(latest_arrival(first.end_index()) + 10.0);
+    stall_at(200);
+    loss_strobe(second, first);
+    mark_lost(192, 200);
+    third = add_symbol(new_symbol(), LOSS_GAP);
+    wait_for_word(second, 3000);
+    check_errors("occasion 6, repetition 2 flushed", 24'h00_0001, 24'h00_0001, 5'b00100, 0);
+    check_prach_last("occasion 6 running", 5, 1, 1);
+    loss_strobe(third, second);
+    finish_part("occasion 6, repetition 2 of 3 flushed inside the occasion", 6, 2, 1, 0, 0, 0);
+    previous = third;
+
+    // Last repetition abandoned inside the occasion's tones, every lane disabled
+    loss_occasion(7, 2);
+    scoreboard.start_capture();
+    first = add_symbol(new_symbol());
+    loss_strobe(first, previous);
+    second = add_symbol(new_symbol());
+    loss_strobe(second, first);
+    check_prach_last("occasion 7 running", 6, 2, 1);
+    lanes_disabled_at(second, 150);
+    finish_part("occasion 7, repetition 2 of 2 abandoned inside the occasion", 7, 1, 1, 24'hFF_0000, 24'hFF_00FF, 0);
+    previous = second;
+
+    // Only repetition flushed inside the occasion's tones
+    loss_occasion(8, 1);
+    scoreboard.start_capture();
+    first = add_symbol(new_symbol());
+    stall_at(120);
+    loss_strobe(first, previous);
+    mark_lost(112, 120);
+    finish_part("occasion 8, its only repetition flushed inside the occasion", 8, 0, 1, 24'h00_0001, 24'h00_0001,
+                5'b00100);
+    previous = first;
+
+    // Two losses in one occasion: repetition 1 flushed inside the occasion's tones, repetition 2 abandoned before
+    // them with every lane down
+    loss_occasion(9, 3);
+    scoreboard.start_capture();
+    first = add_symbol(new_symbol());
+    stall_at(130);
+    loss_strobe(first, previous);
+    mark_lost(122, 130);
+    second = add_symbol(new_symbol(), LOSS_GAP);
+    wait_for_word(first, 3000);
+    check_errors("occasion 9, repetition 1 flushed", 24'h00_0001, 24'h00_0001, 5'b00100, 0);
+    check_prach_last("occasion 9 running", 8, 0, 1);
+    loss_strobe(second, first);
+    lanes_down_at(second, 40);
+    third = add_symbol(new_symbol());
+    check_errors("occasion 9, repetition 2 abandoned", 24'hFF_0000, 24'hFF_0000, 0, 0);
+    loss_strobe(third, second);
+    finish_part("occasion 9, repetition 1 of 3 flushed inside and repetition 2 abandoned before the occasion", 9, 1, 1,
+                0, 0, 0);
+    previous = third;
+
+    // Last repetition flushed before the occasion's tones
+    loss_occasion(10, 2);
+    scoreboard.start_capture();
+    first = add_symbol(new_symbol());
+    loss_strobe(first, previous);
+    second = add_symbol(new_symbol());
+    wait_until(latest_arrival(first.end_index()) + 10.0);
+    stall_at(60);
+    loss_strobe(second, first);
+    mark_lost(52, 60);
+    finish_part("occasion 10, repetition 2 of 2 flushed before the occasion", 10, 1, 1, 24'h00_0001, 24'h00_0001,
+                5'b00100);
+    previous = second;
+
+    // Flush while the unit is idle and armed: lane 7 stops after the first word of the strobed symbol, lane 0
+    // overflows, and the kept arm starts the next symbol, which has no strobe of its own.
+    loss_occasion(11, 2);
+    scoreboard.start_capture();
+    first = add_symbol(new_symbol());
+    loss_strobe(first, previous);
+    second = add_symbol(new_symbol());
+    wait_until(latest_arrival(first.end_index()) + 10.0);
+    source[LOSS_STALL_LANE].burst_at = 1;
+    source[LOSS_STALL_LANE].burst_length = LOSS_BURST;
+    fire_strobe(normal_strobe_time(second, first), strobe_edge);
+    note($sformatf("%s strobed at edge %0d, lane %0d stops after its first word", second.name, strobe_edge,
+                   LOSS_STALL_LANE));
+    third = add_symbol(new_symbol(), LOSS_GAP);
+    wait_for_word(second, 3000);
+    check_errors("occasion 11, strobed symbol flushed before its start", 24'h00_0001, 24'h00_0001, 5'b00100, 0);
+    check_prach_last("occasion 11 running", 10, 1, 1);
+    wait_until(latest_arrival(third.data_index(0)));
+    add_step(third);
+    note($sformatf("%s expected to start on the kept arm", third.name));
+    finish_part("occasion 11, flush while idle and armed", 11, 2, 0, 0, 0, 0);
+    check_errors("end of the lost repetition run", 0, 0, 0, 0);
+  endtask
