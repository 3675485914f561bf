--- a/model/bfe_model_pkg.sv
+++ b/model/bfe_model_pkg.sv
@@ -28,6 +28,7 @@
   localparam logic [13:0] ADDR_LANE_ERRORS = 14'h0010;
   localparam logic [13:0] ADDR_BLOCK_ERRORS = 14'h0014;
   localparam logic [13:0] ADDR_PRACH_STATUS = 14'h0018;
+  localparam logic [13:0] ADDR_PRACH_LAST = 14'h001C;
   localparam logic [13:0] ADDR_MAP = 14'h0100;
   localparam logic [13:0] ADDR_MAP_END = 14'h0140;
   localparam logic [13:0] ADDR_WEIGHTS = 14'h2000;
@@ -43,6 +44,7 @@
   localparam int COMMIT_ERROR = 1;
   localparam int FLUSH_SEEN = 2;
   localparam int SHADOW_WRITE_ERROR = 3;
+  localparam int PRACH_LOST = 4;
 
   localparam longint MAX32 = 64'sd2147483647;
   localparam longint MIN32 = -64'sd2147483648;
@@ -428,7 +430,12 @@
     bit          prach_running;
     map_entry_t  prach_entry;
     int          prach_repetitions_done;
+    int          prach_written;
+    int          prach_reached;
     int          last_occasion;
+    int          last_reached;
+    bit          last_lost;
+    bit          prach_lost;
     longint      accumulator_i[BEAMS][PRACH_WORDS];
     longint      accumulator_q[BEAMS][PRACH_WORDS];
     int          symbols_started;
@@ -457,6 +464,37 @@
       core_reset();
     endfunction
 
+    // Deep copy, for trying the cuts that a lost symbol may have made
+    function bfe_model copy();
+      bfe_model other;
+      other = new();
+      other.weights = weights;
+      other.weight_known = weight_known;
+      other.shadow = shadow;
+      other.shadow_known = shadow_known;
+      other.active = active;
+      other.pending = pending;
+      other.commit_error = commit_error;
+      other.shadow_write_error = shadow_write_error;
+      other.lane_enable = lane_enable;
+      other.prach_running = prach_running;
+      other.prach_entry = prach_entry;
+      other.prach_repetitions_done = prach_repetitions_done;
+      other.prach_written = prach_written;
+      other.prach_reached = prach_reached;
+      other.last_occasion = last_occasion;
+      other.last_reached = last_reached;
+      other.last_lost = last_lost;
+      other.prach_lost = prach_lost;
+      other.accumulator_i = accumulator_i;
+      other.accumulator_q = accumulator_q;
+      other.symbols_started = symbols_started;
+      other.commits_applied = commits_applied;
+      other.commits_rejected = commits_rejected;
+      other.fatal_count = fatal_count;
+      return other;
+    endfunction
+
     function void fatal(string message);
       $display("ERROR model: %s", message);
       fatal_count++;
@@ -470,7 +508,12 @@
       lane_enable = 8'hFF;
       prach_running = 0;
       prach_repetitions_done = 0;
+      prach_written = 0;
+      prach_reached = 0;
       last_occasion = -1;
+      last_reached = 0;
+      last_lost = 0;
+      prach_lost = 0;
       for (int e = 0; e < MAP_ENTRIES; e++) begin
         active[e] = '{default: 0};
       end
@@ -581,9 +624,10 @@
         ADDR_BLOCK_ERRORS: begin
           if (strobe[0] && data[COMMIT_ERROR]) commit_error = 0;
           if (strobe[0] && data[SHADOW_WRITE_ERROR]) shadow_write_error = 0;
+          if (strobe[0] && data[PRACH_LOST]) prach_lost = 0;
           return RESP_OKAY;
         end
-        ADDR_ID, ADDR_STATUS, ADDR_LANE_ERRORS, ADDR_PRACH_STATUS: return RESP_OKAY;
+        ADDR_ID, ADDR_STATUS, ADDR_LANE_ERRORS, ADDR_PRACH_STATUS, ADDR_PRACH_LAST: return RESP_OKAY;
         default: return RESP_SLVERR;
       endcase
     endfunction
@@ -614,14 +658,21 @@
         ADDR_STATUS: known = 32'hFFF0_0000;
         ADDR_LANE_ERRORS: known = 32'hFF00_0000;
         ADDR_BLOCK_ERRORS: begin
-          data = {28'b0, shadow_write_error, 1'b0, commit_error, 1'b0};
+          data = {27'b0, prach_lost, shadow_write_error, 1'b0, commit_error, 1'b0};
           known = 32'hFFFF_FFFA;
         end
         ADDR_PRACH_STATUS: known = 32'hFFFF_E000;
+        ADDR_PRACH_LAST: data = prach_last();
         default: response = RESP_SLVERR;
       endcase
     endfunction
 
+    // Last completed occasion: LOST, REACHED and the occasion number
+    function logic [31:0] prach_last();
+      if (last_occasion < 0) return '0;
+      return {19'b0, last_lost, 4'(last_reached), 8'(last_occasion)};
+    endfunction
+
     function void check_set(int set, logic [7:0] lanes, string name);
       for (int l = 0; l < LANES; l++) begin
         if (!lanes[l]) continue;
@@ -678,8 +729,9 @@
       end
     endfunction
 
-    // Symbol start: commit, PRACH start, tags, then the beam stream in order
-    function bfe_expected_symbol symbol_start(bfe_symbol symbol, logic [7:0] lanes, string name);
+    // Symbol start: commit, PRACH start, tags, then the beam stream in order. A symbol that is abandoned or
+    // flushed releases only the tones below cut.
+    function bfe_expected_symbol symbol_start(bfe_symbol symbol, logic [7:0] lanes, string name, int cut = TONES);
       bfe_expected_symbol expected;
       int tag[TONES];
       int last_tone[MAP_ENTRIES + 1];
@@ -712,6 +764,8 @@
             prach_entry = active[e];
             prach_running = 1;
             prach_repetitions_done = 0;
+            prach_written = 0;
+            prach_reached = 0;
             break;
           end
         end
@@ -749,8 +803,8 @@
         check_set(prach_entry.set, lanes, name);
       end
 
-      // Beam stream
-      for (int t = 0; t < TONES; t++) begin
+      // Beam stream of the released tones
+      for (int t = 0; t < cut && t < TONES; t++) begin
         if (tag[t] < 0) continue;
         if (tag[t] == MAP_ENTRIES) begin
           set = prach_entry.set;
@@ -765,14 +819,18 @@
         for (int b = 0; b < BEAMS; b++) begin
           out_i = sum_i[b];
           out_q = sum_q[b];
+          // Only words that this occasion has written are read, so a tone that earlier repetitions missed starts
+          // from zero.
           if (kind) begin
             slot = t - prach_entry.first;
-            if (prach_repetitions_done != 0) begin
+            if (slot < prach_written) begin
               out_i = saturate32(accumulator_i[b][slot] + sum_i[b]);
               out_q = saturate32(accumulator_q[b][slot] + sum_q[b]);
             end
-            accumulator_i[b][slot] = out_i;
-            accumulator_q[b][slot] = out_q;
+            if (!last_repetition) begin
+              accumulator_i[b][slot] = out_i;
+              accumulator_q[b][slot] = out_q;
+            end
           end
           if (!output_tag[tag[t]]) continue;
           word.data = {32'(out_q), 32'(out_i)};
@@ -780,14 +838,19 @@
           word.last = (b == BEAMS - 1) && (t == last_tone[tag[t]]);
           expected.words.push_back(word);
         end
+        if (tag[t] == MAP_ENTRIES && t - prach_entry.first == prach_written) prach_written++;
       end
 
-      // Repetition count
+      // Repetition count, and the report of a completed occasion
       if (prach_running) begin
+        if (cut > prach_entry.first + prach_entry.count - 1) prach_reached++;
         prach_repetitions_done++;
         if (prach_repetitions_done == prach_entry.repetitions) begin
           prach_running = 0;
           last_occasion = prach_entry.occasion;
+          last_reached = prach_reached;
+          last_lost = prach_reached < prach_entry.repetitions;
+          if (last_lost) prach_lost = 1;
         end
       end
       return expected;
--- a/model/bfe_model_check.sv
+++ b/model/bfe_model_check.sv
@@ -246,12 +246,77 @@
     $display("model check: full-scale sums, saturation over 12 repetitions and commit rules done");
   endtask
 
+  // Lost repetitions: a tone that earlier repetitions missed never reads a word of an earlier occasion
+  task automatic check_lost_repetitions();
+    bfe_model model;
+    bfe_symbol positive;
+    bfe_expected_symbol expected;
+    logic [63:0] corner[SET_WORDS];
+    logic [31:0] data;
+    logic [31:0] known;
+    logic [1:0] response;
+    longint sum;
+
+    // Beam 0 of a full-scale tone sums to 266338304, as in the arithmetic check
+    for (int c = 0; c < SET_WORDS; c++) corner[c] = '0;
+    for (int a = 0; a < 4; a++) corner[a] = {32'h0, 8'h81, 8'h81, 8'h7F, 8'h80};
+    sum = 266338304;
+    model = new();
+    write_set(model, 2, corner);
+    positive = new(1, 0, PATTERN_CONSTANT);
+    positive.add_region(0, TONES - 1, PATTERN_CONSTANT, 16'h8000, 16'h8000);
+
+    // Occasion 1 of two repetitions leaves its first repetition in the words
+    write_entry(model, 0, 1, 1, 100, 139, 2, 1, 2);
+    response = model.write(ADDR_CONTROL, 32'h1, 4'hF);
+    expected = model.symbol_start(positive, 8'hFF, "occasion 1");
+    expected = model.symbol_start(positive, 8'hFF, "occasion 1");
+    expect_equal("whole occasion total", word_i(expected.words[0]), 2 * sum);
+    expect_equal("whole occasion PRACH_LAST", model.prach_last(), 32'h0000_0201);
+
+    // Occasion 2 loses its first repetition before tone 150
+    write_entry(model, 0, 1, 1, 100, 139, 2, 2, 2);
+    response = model.write(ADDR_CONTROL, 32'h1, 4'hF);
+    expected = model.symbol_start(positive, 8'hFF, "occasion 2", 150);
+    expect_equal("lost first repetition words", expected.words.size(), 0);
+    model.read_expect(ADDR_BLOCK_ERRORS, data, known, response);
+    expect_equal("PRACH_LOST before the end", data[PRACH_LOST], 0);
+    expected = model.symbol_start(positive, 8'hFF, "occasion 2");
+    expect_equal("occasion 2 words", expected.words.size(), 139 * 8);
+    expect_equal("tone 149 total", word_i(expected.words[49 * 8]), 2 * sum);
+    expect_equal("tone 150 total", word_i(expected.words[50 * 8]), sum);
+    expect_equal("tone 238 total", word_i(expected.words[138 * 8]), sum);
+    model.read_expect(ADDR_PRACH_LAST, data, known, response);
+    expect_equal("lost occasion PRACH_LAST", data, 32'h0000_1102);
+    model.read_expect(ADDR_BLOCK_ERRORS, data, known, response);
+    expect_equal("PRACH_LOST", data[PRACH_LOST], 1);
+    response = model.write(ADDR_BLOCK_ERRORS, 32'h0, 4'hF);
+    model.read_expect(ADDR_BLOCK_ERRORS, data, known, response);
+    expect_equal("PRACH_LOST after a write of zero", data[PRACH_LOST], 1);
+    response = model.write(ADDR_BLOCK_ERRORS, 32'h10, 4'hF);
+    model.read_expect(ADDR_BLOCK_ERRORS, data, known, response);
+    expect_equal("PRACH_LOST after W1C", data[PRACH_LOST], 0);
+    response = model.write(ADDR_PRACH_LAST, 32'hFFFF_FFFF, 4'hF);
+    expect_equal("PRACH_LAST write response", response, RESP_OKAY);
+    expect_equal("PRACH_LAST after a write", model.prach_last(), 32'h0000_1102);
+
+    // Occasion 3 of one repetition, lost before tone 120, sends tones 100 to 119
+    write_entry(model, 0, 1, 1, 100, 139, 2, 3, 1);
+    response = model.write(ADDR_CONTROL, 32'h1, 4'hF);
+    expected = model.symbol_start(positive, 8'hFF, "occasion 3", 120);
+    expect_equal("only repetition words", expected.words.size(), 20 * 8);
+    expect_equal("only repetition sum", word_i(expected.words[19 * 8]), sum);
+    expect_equal("only repetition PRACH_LAST", model.prach_last(), 32'h0000_1003);
+    $display("model check: lost repetitions, PRACH_LAST and PRACH_LOST done");
+  endtask
+
   initial begin
     check_scrambler();
     for (int k = 0; k < 66; k++) check_offset(k, 100 + k);
     $display("model check: encoder and block lock round trip at offsets 0 to 65 done");
     check_relock();
     check_arithmetic();
+    check_lost_repetitions();
     if (errors == 0) $display("MODEL CHECK PASS");
     else $display("MODEL CHECK FAIL (%0d errors)", errors);
     $finish;
