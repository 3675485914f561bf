diff --git a/rtl/top/bfe_axil_slave.sv b/rtl/top/bfe_axil_slave.sv
index 7a06105..bb0dbff 100644
--- a/rtl/top/bfe_axil_slave.sv
+++ b/rtl/top/bfe_axil_slave.sv
@@ -28,8 +28,9 @@ module bfe_axil_slave (
     input  logic [7:0]   read_lane_enable,
     input  logic [19:0]  read_status,
     input  logic [23:0]  read_lane_errors,
-    input  logic [3:0]   read_block_errors,
+    input  logic [4:0]   read_block_errors,
     input  logic [12:0]  read_prach_status,
+    input  logic [12:0]  read_prach_last,
 
     // shadow map
     output logic [511:0] map_shadow,
@@ -61,6 +62,7 @@ module bfe_axil_slave (
     localparam logic [2:0] INDEX_LANE_ERRORS  = 3'd4;
     localparam logic [2:0] INDEX_BLOCK_ERRORS = 3'd5;
     localparam logic [2:0] INDEX_PRACH_STATUS = 3'd6;
+    localparam logic [2:0] INDEX_PRACH_LAST   = 3'd7;
 
     // write channel state
     logic        aw_full_q;
@@ -129,7 +131,6 @@ module bfe_axil_slave (
     logic [2:0]  read_entry;
     logic        read_word;
     logic [31:0] read_register_data;
-    logic        read_register_hit;
     logic [31:0] read_map_data;
     logic [31:0] read_data;
     logic [1:0]  read_resp;
@@ -166,7 +167,7 @@ module bfe_axil_slave (
                 INDEX_ID:           write_read_only = 1'b1;
                 INDEX_STATUS:       write_read_only = 1'b1;
                 INDEX_PRACH_STATUS: write_read_only = 1'b1;
-                default:            write_read_only = 1'b0;
+                INDEX_PRACH_LAST:   write_read_only = 1'b1;
             endcase
         end
     end
@@ -308,19 +309,15 @@ module bfe_axil_slave (
 
     // select a register
     always_comb begin
-        read_register_hit = 1'b1;
         case (read_index)
             INDEX_ID:           read_register_data = ID_VALUE;
             INDEX_CONTROL:      read_register_data = {31'd0, commit_pending};
             INDEX_LANE_ENABLE:  read_register_data = {24'd0, read_lane_enable};
             INDEX_STATUS:       read_register_data = {12'd0, read_status};
             INDEX_LANE_ERRORS:  read_register_data = {8'd0, read_lane_errors};
-            INDEX_BLOCK_ERRORS: read_register_data = {28'd0, read_block_errors};
+            INDEX_BLOCK_ERRORS: read_register_data = {27'd0, read_block_errors};
             INDEX_PRACH_STATUS: read_register_data = {19'd0, read_prach_status};
-            default: begin
-                read_register_data = 32'd0;
-                read_register_hit  = 1'b0;
-            end
+            INDEX_PRACH_LAST:   read_register_data = {19'd0, read_prach_last};
         endcase
     end
 
@@ -328,7 +325,7 @@ module bfe_axil_slave (
     assign read_map_data = map_shadow[{read_entry, read_word, 5'd0} +: 32];
 
     always_comb begin
-        if (read_is_register & read_register_hit) begin
+        if (read_is_register) begin
             read_data = read_register_data;
             read_resp = RESP_OKAY;
         end else if (read_is_map) begin
diff --git a/rtl/top/bfe_ctrl_start_tag.sv b/rtl/top/bfe_ctrl_start_tag.sv
index 8380133..4c77db2 100644
--- a/rtl/top/bfe_ctrl_start_tag.sv
+++ b/rtl/top/bfe_ctrl_start_tag.sv
@@ -20,6 +20,7 @@ module bfe_ctrl_start_tag (
     input  logic [3:0]   latched_set,
     input  logic [7:0]   latched_occasion,
     input  logic         latched_next_last,
+    input  logic         written_zero,
 
     // tag of tone 0
     output logic         tag_tagged,
@@ -35,7 +36,6 @@ module bfe_ctrl_start_tag (
     output logic         plan_new,
     output logic [2:0]   plan_index,
     output logic [7:0]   plan_number,
-    output logic         plan_rep_first,
     output logic         plan_rep_last
 );
 
@@ -71,7 +71,7 @@ module bfe_ctrl_start_tag (
     logic       prach_one;
     logic [3:0] prach_set;
     logic [7:0] prach_occasion;
-    logic       rep_first;
+    logic       tone_read;
     logic       rep_last;
     logic       prach_tone;
 
@@ -86,7 +86,6 @@ module bfe_ctrl_start_tag (
     logic       plan_new_q;
     logic [2:0] plan_index_q;
     logic [7:0] plan_number_q;
-    logic       plan_rep_first_q;
     logic       plan_rep_last_q;
 
     // find the lowest SRS entry that opens at tone 0
@@ -151,23 +150,24 @@ module bfe_ctrl_start_tag (
     assign prach_one      = prach_running ? latched_one : prach_one_q;
     assign prach_set      = prach_running ? latched_set : prach_set_q;
     assign prach_occasion = prach_running ? latched_occasion : prach_occasion_q;
-    assign rep_first      = ~prach_running;
     assign rep_last       = prach_running ? latched_next_last : prach_single_q;
     assign prach_tone     = has_prach & prach_zero;
 
+    // read tone 0's word only once this occasion has written it
+    assign tone_read = prach_running & written_zero;
+
     always_ff @(posedge clk) begin
         tag_tagged_q     <= prach_tone | srs_hit_q;
         tag_kind_q       <= prach_tone;
         tag_occasion_q   <= prach_tone ? prach_occasion : srs_occasion_q;
         tag_set_q        <= prach_tone ? prach_set : srs_set_q;
-        tag_rep_first_q  <= prach_tone ? rep_first : 1'b1;
+        tag_rep_first_q  <= prach_tone ? ~tone_read : 1'b1;
         tag_rep_last_q   <= prach_tone ? rep_last : 1'b1;
         tag_tone_last_q  <= prach_tone ? prach_one : srs_one_q;
         plan_prach_q     <= has_prach;
         plan_new_q       <= starts_new;
         plan_index_q     <= prach_index_q;
         plan_number_q    <= prach_occasion_q;
-        plan_rep_first_q <= rep_first;
         plan_rep_last_q  <= rep_last;
     end
 
@@ -182,7 +182,6 @@ module bfe_ctrl_start_tag (
     assign plan_new       = plan_new_q;
     assign plan_index     = plan_index_q;
     assign plan_number    = plan_number_q;
-    assign plan_rep_first = plan_rep_first_q;
     assign plan_rep_last  = plan_rep_last_q;
 
 endmodule
diff --git a/rtl/top/bfe_occasion_map.sv b/rtl/top/bfe_occasion_map.sv
index 4f9151f..1c3ea15 100644
--- a/rtl/top/bfe_occasion_map.sv
+++ b/rtl/top/bfe_occasion_map.sv
@@ -15,12 +15,24 @@ module bfe_occasion_map (
     input  logic         symbol_end,
     input  logic [11:0]  next_tone,
 
+    // tagged releases, registered at R
+    input  logic         rel_tagged,
+    input  logic         rel_kind,
+    input  logic [7:0]   rel_offset,
+    input  logic         rel_tone_last,
+
     output logic         commit_pending,
     output logic         commit_error,
     output logic         prach_running,
     output logic [7:0]   prach_occasion,
     output logic [3:0]   prach_repetitions,
 
+    // last completed occasion
+    output logic [7:0]   last_occasion,
+    output logic [3:0]   last_reached,
+    output logic         last_lost,
+    output logic         prach_lost,
+
     // tag of the next tone to release
     output logic         tag_tagged,
     output logic         tag_kind,
@@ -83,9 +95,20 @@ module bfe_occasion_map (
     logic         latched_one;
     logic         latched_next_last;
 
+    // lost repetitions
+    logic         rel_prach;
+    logic [8:0]   written_q;
+    logic         written_zero;
+    logic [3:0]   reached_q;
+    logic         occasion_end;
+    logic [1:0]   end_q;
+    logic         reached_short;
+    logic [7:0]   last_occasion_q;
+    logic [3:0]   last_reached_q;
+    logic         last_lost_q;
+
     // symbol plan
     logic         symbol_prach_q;
-    logic         symbol_rep_first_q;
     logic         symbol_rep_last_q;
 
     // tone 0 under each candidate map
@@ -100,7 +123,6 @@ module bfe_occasion_map (
     logic         active_plan_new;
     logic [2:0]   active_plan_index;
     logic [7:0]   active_plan_number;
-    logic         active_plan_rep_first;
     logic         active_plan_rep_last;
     logic         shadow_tag_tagged;
     logic         shadow_tag_kind;
@@ -113,13 +135,11 @@ module bfe_occasion_map (
     logic         shadow_plan_new;
     logic [2:0]   shadow_plan_index;
     logic [7:0]   shadow_plan_number;
-    logic         shadow_plan_rep_first;
     logic         shadow_plan_rep_last;
     logic         plan_prach;
     logic         plan_new;
     logic [2:0]   plan_index;
     logic [7:0]   plan_number;
-    logic         plan_rep_first;
     logic         plan_rep_last;
 
     // tones after tone 0
@@ -133,6 +153,7 @@ module bfe_occasion_map (
     logic         prach_hit_q;
     logic         prach_last_q;
     logic [7:0]   prach_offset_q;
+    logic         tone_read;
     logic         tone_tagged;
     logic         tone_kind;
     logic [7:0]   tone_occasion;
@@ -245,6 +266,7 @@ module bfe_occasion_map (
         .latched_set       (latched_set_q),
         .latched_occasion  (latched_occasion_q),
         .latched_next_last (latched_next_last),
+        .written_zero      (written_zero),
         .tag_tagged        (active_tag_tagged),
         .tag_kind          (active_tag_kind),
         .tag_occasion      (active_tag_occasion),
@@ -256,7 +278,6 @@ module bfe_occasion_map (
         .plan_new          (active_plan_new),
         .plan_index        (active_plan_index),
         .plan_number       (active_plan_number),
-        .plan_rep_first    (active_plan_rep_first),
         .plan_rep_last     (active_plan_rep_last)
     );
 
@@ -277,6 +298,7 @@ module bfe_occasion_map (
         .latched_set       (latched_set_q),
         .latched_occasion  (latched_occasion_q),
         .latched_next_last (latched_next_last),
+        .written_zero      (written_zero),
         .tag_tagged        (shadow_tag_tagged),
         .tag_kind          (shadow_tag_kind),
         .tag_occasion      (shadow_tag_occasion),
@@ -288,7 +310,6 @@ module bfe_occasion_map (
         .plan_new          (shadow_plan_new),
         .plan_index        (shadow_plan_index),
         .plan_number       (shadow_plan_number),
-        .plan_rep_first    (shadow_plan_rep_first),
         .plan_rep_last     (shadow_plan_rep_last)
     );
 
@@ -297,7 +318,6 @@ module bfe_occasion_map (
     assign plan_new       = use_shadow ? shadow_plan_new : active_plan_new;
     assign plan_index     = use_shadow ? shadow_plan_index : active_plan_index;
     assign plan_number    = use_shadow ? shadow_plan_number : active_plan_number;
-    assign plan_rep_first = use_shadow ? shadow_plan_rep_first : active_plan_rep_first;
     assign plan_rep_last  = use_shadow ? shadow_plan_rep_last : active_plan_rep_last;
 
     // Run the occasion for its repetitions, one per started symbol, and
@@ -312,14 +332,12 @@ module bfe_occasion_map (
             latch_wait_q       <= 1'b0;
             latch_load_q       <= 1'b0;
             symbol_prach_q     <= 1'b0;
-            symbol_rep_first_q <= 1'b0;
             symbol_rep_last_q  <= 1'b0;
         end else begin
             latch_wait_q <= 1'b0;
             latch_load_q <= latch_wait_q;
             if (symbol_start) begin
                 symbol_prach_q     <= plan_prach;
-                symbol_rep_first_q <= plan_rep_first;
                 symbol_rep_last_q  <= plan_rep_last;
                 if (plan_new) begin
                     running_q          <= 1'b1;
@@ -331,7 +349,7 @@ module bfe_occasion_map (
                 end else if (running_q) begin
                     repetitions_done_q <= repetitions_done_q + 4'd1;
                 end
-            end else if (symbol_end & symbol_prach_q & symbol_rep_last_q) begin
+            end else if (occasion_end) begin
                 running_q <= 1'b0;
             end
         end
@@ -352,6 +370,49 @@ module bfe_occasion_map (
     assign latched_zero      = (latched_first_q == 12'd0);
     assign latched_one       = (latched_last_q == 12'd0);
     assign latched_next_last = ((repetitions_done_q + 4'd1) == latched_repetitions_q);
+    assign occasion_end      = symbol_end & symbol_prach_q & symbol_rep_last_q;
+
+    // Count the occasion's tones, from its first, whose words it has written.
+    // Tones are released in order, so the count grows by one with each release
+    // of the tone at that offset, and a tone at a lower offset holds a word of
+    // this occasion.
+    assign rel_prach    = rel_tagged & rel_kind;
+    assign written_zero = (written_q != 9'd0);
+
+    always_ff @(posedge clk) begin
+        if (symbol_start & plan_new) begin
+            written_q <= 9'd0;
+            reached_q <= 4'd0;
+        end else if (rel_prach) begin
+            if ({1'b0, rel_offset} == written_q) begin
+                written_q <= written_q + 9'd1;
+            end
+            if (rel_tone_last) begin
+                reached_q <= reached_q + 4'd1;
+            end
+        end
+    end
+
+    // Load the last occasion two cycles after its end, once the release of
+    // a last tone in the symbol's last cycle has been counted. The next
+    // occasion starts eight cycles after the end at the earliest.
+    assign reached_short = (reached_q != latched_repetitions_q);
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            end_q           <= 2'b00;
+            last_occasion_q <= 8'd0;
+            last_reached_q  <= 4'd0;
+            last_lost_q     <= 1'b0;
+        end else begin
+            end_q <= {end_q[0], occasion_end};
+            if (end_q[1]) begin
+                last_occasion_q <= number_q;
+                last_reached_q  <= reached_q;
+                last_lost_q     <= reached_short;
+            end
+        end
+    end
 
     // compare the next tone with every entry
 
@@ -374,6 +435,8 @@ module bfe_occasion_map (
         prach_offset_q <= prach_offset;
     end
 
+    assign tone_read = ({1'b0, prach_offset_q} < written_q);
+
     // give the running PRACH occasion priority, then the lowest SRS entry
     always_comb begin
         tone_tagged    = 1'b0;
@@ -398,7 +461,7 @@ module bfe_occasion_map (
             tone_occasion  = latched_occasion_q;
             tone_set       = latched_set_q;
             tone_offset    = prach_offset_q;
-            tone_rep_first = symbol_rep_first_q;
+            tone_rep_first = ~tone_read;
             tone_rep_last  = symbol_rep_last_q;
             tone_tone_last = prach_last_q;
         end
@@ -453,5 +516,9 @@ module bfe_occasion_map (
     assign prach_running     = running_q;
     assign prach_occasion    = number_q;
     assign prach_repetitions = repetitions_done_q;
+    assign last_occasion     = last_occasion_q;
+    assign last_reached      = last_reached_q;
+    assign last_lost         = last_lost_q;
+    assign prach_lost        = end_q[1] & reached_short;
 
 endmodule
diff --git a/rtl/top/bfe_registers.sv b/rtl/top/bfe_registers.sv
index e187c4d..ef38a76 100644
--- a/rtl/top/bfe_registers.sv
+++ b/rtl/top/bfe_registers.sv
@@ -29,6 +29,10 @@ module bfe_registers (
     input  logic        prach_running,
     input  logic [7:0]  prach_occasion,
     input  logic [3:0]  prach_repetitions,
+    input  logic [7:0]  last_occasion,
+    input  logic [3:0]  last_reached,
+    input  logic        last_lost,
+    input  logic        prach_lost,
 
     output logic [7:0]  lane_enable,
     output logic        commit_request,
@@ -37,8 +41,9 @@ module bfe_registers (
     output logic [7:0]  read_lane_enable,
     output logic [19:0] read_status,
     output logic [23:0] read_lane_errors,
-    output logic [3:0]  read_block_errors,
-    output logic [12:0] read_prach_status
+    output logic [4:0]  read_block_errors,
+    output logic [12:0] read_prach_status,
+    output logic [12:0] read_prach_last
 );
 
     logic        write_take;
@@ -48,14 +53,14 @@ module bfe_registers (
     logic        write_block_errors;
     logic        shadow_error_take;
     logic [23:0] lane_errors_clear;
-    logic [3:0]  block_errors_clear;
+    logic [4:0]  block_errors_clear;
     logic [23:0] lane_errors_set;
-    logic [3:0]  block_errors_set;
+    logic [4:0]  block_errors_set;
 
     logic [7:0]  lane_enable_q;
     logic [7:0]  locked_q;
     logic [23:0] lane_errors_q;
-    logic [3:0]  block_errors_q;
+    logic [4:0]  block_errors_q;
     logic [19:0] status_q;
 
     // Take a forwarded write on the first core edge after the axi_clk edge
@@ -103,12 +108,12 @@ module bfe_registers (
     end
 
     // collect block errors
-    assign block_errors_set   = {shadow_error_take, flush_seen, commit_error, strobe_error};
-    assign block_errors_clear = write_block_errors ? reg_write_data[3:0] : 4'd0;
+    assign block_errors_set   = {prach_lost, shadow_error_take, flush_seen, commit_error, strobe_error};
+    assign block_errors_clear = write_block_errors ? reg_write_data[4:0] : 5'd0;
 
     always_ff @(posedge clk) begin
         if (reset) begin
-            block_errors_q <= 4'd0;
+            block_errors_q <= 5'd0;
         end else begin
             block_errors_q <= (block_errors_q & ~block_errors_clear) | block_errors_set;
         end
@@ -129,5 +134,6 @@ module bfe_registers (
     assign read_lane_errors  = lane_errors_q;
     assign read_block_errors = block_errors_q;
     assign read_prach_status = {prach_running, prach_repetitions, prach_occasion};
+    assign read_prach_last   = {last_lost, last_reached, last_occasion};
 
 endmodule
diff --git a/rtl/top/tourmaline_bfe.sv b/rtl/top/tourmaline_bfe.sv
index 86e67e6..936fc14 100644
--- a/rtl/top/tourmaline_bfe.sv
+++ b/rtl/top/tourmaline_bfe.sv
@@ -92,8 +92,9 @@ module tourmaline_bfe (
     logic [7:0]             read_lane_enable;
     logic [19:0]            read_status;
     logic [23:0]            read_lane_errors;
-    logic [3:0]             read_block_errors;
+    logic [4:0]             read_block_errors;
     logic [12:0]            read_prach_status;
+    logic [12:0]            read_prach_last;
     logic [7:0]             lane_enable;
     logic                   commit_request;
     logic                   commit_pending;
@@ -101,6 +102,10 @@ module tourmaline_bfe (
     logic                   prach_running;
     logic [7:0]             prach_occasion;
     logic [3:0]             prach_repetitions;
+    logic [7:0]             last_occasion;
+    logic [3:0]             last_reached;
+    logic                   last_lost;
+    logic                   prach_lost;
 
     // symbol state and the tag of the next tone
     logic                   symbol_active;
@@ -232,6 +237,7 @@ module tourmaline_bfe (
         .read_lane_errors   (read_lane_errors),
         .read_block_errors  (read_block_errors),
         .read_prach_status  (read_prach_status),
+        .read_prach_last    (read_prach_last),
         .map_shadow         (map_shadow),
         .reg_write          (reg_write),
         .reg_write_data     (reg_write_data),
@@ -268,13 +274,18 @@ module tourmaline_bfe (
         .prach_running        (prach_running),
         .prach_occasion       (prach_occasion),
         .prach_repetitions    (prach_repetitions),
+        .last_occasion        (last_occasion),
+        .last_reached         (last_reached),
+        .last_lost            (last_lost),
+        .prach_lost           (prach_lost),
         .lane_enable          (lane_enable),
         .commit_request       (commit_request),
         .read_lane_enable     (read_lane_enable),
         .read_status          (read_status),
         .read_lane_errors     (read_lane_errors),
         .read_block_errors    (read_block_errors),
-        .read_prach_status    (read_prach_status)
+        .read_prach_status    (read_prach_status),
+        .read_prach_last      (read_prach_last)
     );
 
     // active occasion map
@@ -288,11 +299,19 @@ module tourmaline_bfe (
         .symbol_start      (symbol_start),
         .symbol_end        (symbol_end),
         .next_tone         (next_tone),
+        .rel_tagged        (rel_tagged),
+        .rel_kind          (rel_kind),
+        .rel_offset        (rel_offset),
+        .rel_tone_last     (rel_tone_last),
         .commit_pending    (commit_pending),
         .commit_error      (commit_error),
         .prach_running     (prach_running),
         .prach_occasion    (prach_occasion),
         .prach_repetitions (prach_repetitions),
+        .last_occasion     (last_occasion),
+        .last_reached      (last_reached),
+        .last_lost         (last_lost),
+        .prach_lost        (prach_lost),
         .tag_tagged        (next_tagged),
         .tag_kind          (next_kind),
         .tag_occasion      (next_occasion),
