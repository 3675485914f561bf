// Occasion map
module bfe_occasion_map (
    input  logic         clk,
    input  logic         reset,
    input  logic         axi_reset,

    // shadow map, axi_clk
    input  logic [511:0] map_shadow,

    input  logic         commit_request,

    // symbol state from the release unit
    input  logic         symbol_active,
    input  logic         symbol_start,
    input  logic         symbol_end,
    input  logic [11:0]  next_tone,

    // tagged releases, the tagged ones that a lane took at R + 5, and the
    // release's tags, held until the next release
    input  logic         rel_tagged,
    input  logic         rel_read,
    input  logic [11:0]  rel_tone,
    input  logic [2:0]   rel_entry,
    input  logic         rel_kind,
    input  logic [7:0]   rel_offset,
    input  logic         rel_tone_last,

    output logic         commit_pending,
    output logic         commit_error,
    output logic         prach_running,
    output logic [7:0]   prach_occasion,
    output logic [3:0]   prach_repetitions,

    // last completed occasion
    output logic [7:0]   last_occasion,
    output logic [3:0]   last_reached,
    output logic         last_lost,
    output logic         prach_lost,

    // tag of the next tone to release
    output logic         tag_tagged,
    output logic         tag_kind,
    output logic [7:0]   tag_occasion,
    output logic [3:0]   tag_set,
    output logic [7:0]   tag_offset,
    output logic         tag_rep_first,
    output logic         tag_rep_last,
    output logic         tag_tone_last,
    output logic [2:0]   tag_entry,

    // last flag of the SRS tone released at R, from R + 9
    output logic         srs_tone_last
);

    localparam logic [12:0] LAST_TONE        = 13'd3275;
    localparam logic [11:0] PRACH_TONES      = 12'd256;
    localparam logic [3:0]  REPETITIONS_MAX  = 4'd12;

    // shadow fields
    logic [7:0]   shadow_valid;
    logic [7:0]   shadow_kind;
    logic [95:0]  shadow_first;
    logic [95:0]  shadow_count;
    logic [103:0] shadow_sum;
    logic [95:0]  shadow_last;
    logic [31:0]  shadow_set;
    logic [63:0]  shadow_occasion;
    logic [31:0]  shadow_repetitions;

    // active map
    logic [7:0]   active_valid_q;
    logic [7:0]   active_kind_q;
    logic [95:0]  active_first_q;
    logic [95:0]  active_last_q;
    logic [31:0]  active_set_q;
    logic [63:0]  active_occasion_q;
    logic [31:0]  active_repetitions_q;

    // commit
    logic [7:0]   entry_error;
    logic [7:0]   check_error_q;
    logic [7:0]   check_prach_q;
    logic         shadow_ok_q;
    logic         pending_q;
    logic         commit_error_q;
    logic         use_shadow;
    logic         copy_q;

    // PRACH occasion
    logic         running_q;
    logic         known_q;
    logic [7:0]   number_q;
    logic [3:0]   repetitions_done_q;
    logic [2:0]   index_q;
    logic         latch_wait_q;
    logic         latch_load_q;
    logic [11:0]  latched_first_q;
    logic [11:0]  latched_last_q;
    logic [3:0]   latched_set_q;
    logic [7:0]   latched_occasion_q;
    logic [3:0]   latched_repetitions_q;
    logic         latched_zero;
    logic         latched_one;
    logic         latched_next_last;

    // lost repetitions
    logic         rel_prach;
    logic [8:0]   written_q;
    logic         written_zero;
    logic [3:0]   reached_q;
    logic         occasion_end;
    logic [6:0]   end_q;
    logic         end_load;
    logic         reached_short;
    logic [7:0]   last_occasion_q;
    logic [3:0]   last_reached_q;
    logic         last_lost_q;

    // symbol plan
    logic         symbol_prach_q;
    logic         symbol_rep_last_q;

    // tone 0 under each candidate map
    logic         active_tag_tagged;
    logic         active_tag_kind;
    logic [7:0]   active_tag_occasion;
    logic [3:0]   active_tag_set;
    logic         active_tag_rep_first;
    logic         active_tag_rep_last;
    logic         active_tag_tone_last;
    logic [2:0]   active_tag_entry;
    logic         active_plan_prach;
    logic         active_plan_new;
    logic [2:0]   active_plan_index;
    logic [7:0]   active_plan_number;
    logic         active_plan_rep_last;
    logic         shadow_tag_tagged;
    logic         shadow_tag_kind;
    logic [7:0]   shadow_tag_occasion;
    logic [3:0]   shadow_tag_set;
    logic         shadow_tag_rep_first;
    logic         shadow_tag_rep_last;
    logic         shadow_tag_tone_last;
    logic [2:0]   shadow_tag_entry;
    logic         shadow_plan_prach;
    logic         shadow_plan_new;
    logic [2:0]   shadow_plan_index;
    logic [7:0]   shadow_plan_number;
    logic         shadow_plan_rep_last;
    logic         plan_prach;
    logic         plan_new;
    logic [2:0]   plan_index;
    logic [7:0]   plan_number;
    logic         plan_rep_last;

    // last tone that each SRS entry keeps
    logic [8:0]         keep_member;
    logic [8:0][11:0]   keep_first;
    logic [8:0][11:0]   keep_last;
    logic [8:0][11:0]   keep_after;
    logic [8:0]         keep_past;
    logic [8:0]         walk_mask;
    logic [11:0]        walk_end;
    logic               walk_start;
    logic               walk_live_q;
    logic               walk_last_q;
    logic [11:0]        walk_tone_q;
    logic [2:0]         walk_entry_q;
    logic               walk_prach_q;
    logic               walk_live;
    logic               walk_last;
    logic [11:0]        walk_tone;

    // tones after tone 0
    logic [7:0]   srs_hit;
    logic         prach_hit;
    logic         prach_last;
    logic [7:0]   prach_offset;
    logic [7:0]   srs_hit_q;
    logic         prach_hit_q;
    logic         prach_last_q;
    logic [7:0]   prach_offset_q;
    logic         tone_read;
    logic         tone_tagged;
    logic         tone_kind;
    logic [7:0]   tone_occasion;
    logic [3:0]   tone_set;
    logic [7:0]   tone_offset;
    logic         tone_rep_first;
    logic         tone_rep_last;
    logic         tone_tone_last;
    logic [2:0]   tone_entry;
    logic         tone_tagged_q;
    logic         tone_kind_q;
    logic [7:0]   tone_occasion_q;
    logic [3:0]   tone_set_q;
    logic [7:0]   tone_offset_q;
    logic         tone_rep_first_q;
    logic         tone_rep_last_q;
    logic         tone_tone_last_q;
    logic [2:0]   tone_entry_q;

    // unpack the shadow
    always_comb begin
        for (int entry = 0; entry < 8; entry++) begin
            shadow_first[12*entry +: 12]      = map_shadow[64*entry +: 12];
            shadow_count[12*entry +: 12]      = map_shadow[64*entry + 12 +: 12];
            shadow_kind[entry]                = map_shadow[64*entry + 24];
            shadow_valid[entry]               = map_shadow[64*entry + 31];
            shadow_set[4*entry +: 4]          = map_shadow[64*entry + 32 +: 4];
            shadow_occasion[8*entry +: 8]     = map_shadow[64*entry + 36 +: 8];
            shadow_repetitions[4*entry +: 4]  = map_shadow[64*entry + 44 +: 4];
            shadow_sum[13*entry +: 13]        = {1'b0, shadow_first[12*entry +: 12]} + {1'b0, shadow_count[12*entry +: 12]} - 13'd1;
            shadow_last[12*entry +: 12]       = shadow_sum[13*entry +: 12];
        end
    end

    // check every valid shadow entry
    always_comb begin
        for (int entry = 0; entry < 8; entry++) begin
            entry_error[entry] = shadow_valid[entry] & (
                (shadow_count[12*entry +: 12] == 12'd0) |
                (shadow_sum[13*entry +: 13] > LAST_TONE) |
                (shadow_kind[entry] & (shadow_count[12*entry +: 12] > PRACH_TONES)) |
                (shadow_repetitions[4*entry +: 4] == 4'd0) |
                (shadow_repetitions[4*entry +: 4] > REPETITIONS_MAX));
        end
    end

    // The shadow only changes while no commit is pending, and the slave
    // spaces writes, so two stages settle before any commit request.
    always_ff @(posedge clk) begin
        check_error_q <= entry_error;
        check_prach_q <= shadow_valid & shadow_kind;
        shadow_ok_q   <= (check_error_q == 8'd0) & ((check_prach_q & (check_prach_q - 8'd1)) == 8'd0);
    end

    // Apply a commit at the start that follows the request by a cycle or
    // more. The AXI reset clears the shadow under a pending commit, so the
    // commit waits while it is asserted.
    assign use_shadow = (pending_q | (commit_request & shadow_ok_q)) & ~axi_reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            pending_q      <= 1'b0;
            commit_error_q <= 1'b0;
        end else begin
            pending_q      <= (pending_q | (commit_request & shadow_ok_q)) & ~(symbol_start & use_shadow);
            commit_error_q <= commit_request & ~pending_q & ~shadow_ok_q;
        end
    end

    // Copy the shadow one cycle after the symbol start, which keeps the start
    // decision off the enables of the whole map. The shadow cannot change in
    // that cycle, because the slave spaces writes and a pending commit refuses
    // them.
    always_ff @(posedge clk) begin
        if (reset) begin
            copy_q         <= 1'b0;
            active_valid_q <= 8'd0;
        end else begin
            copy_q <= symbol_start & use_shadow;
            if (copy_q) begin
                active_valid_q <= shadow_valid;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (copy_q) begin
            active_kind_q        <= shadow_kind;
            active_first_q       <= shadow_first;
            active_last_q        <= shadow_last;
            active_set_q         <= shadow_set;
            active_occasion_q    <= shadow_occasion;
            active_repetitions_q <= shadow_repetitions;
        end
    end

    // tag tone 0 under the active map and under the shadow
    bfe_ctrl_start_tag u_active_start (
        .clk               (clk),
        .entry_valid       (active_valid_q),
        .entry_kind        (active_kind_q),
        .entry_first       (active_first_q),
        .entry_last        (active_last_q),
        .entry_set         (active_set_q),
        .entry_occasion    (active_occasion_q),
        .entry_repetitions (active_repetitions_q),
        .prach_running     (running_q),
        .prach_known       (known_q),
        .prach_number      (number_q),
        .latched_zero      (latched_zero),
        .latched_one       (latched_one),
        .latched_set       (latched_set_q),
        .latched_occasion  (latched_occasion_q),
        .latched_next_last (latched_next_last),
        .written_zero      (written_zero),
        .tag_tagged        (active_tag_tagged),
        .tag_kind          (active_tag_kind),
        .tag_occasion      (active_tag_occasion),
        .tag_set           (active_tag_set),
        .tag_rep_first     (active_tag_rep_first),
        .tag_rep_last      (active_tag_rep_last),
        .tag_tone_last     (active_tag_tone_last),
        .tag_entry         (active_tag_entry),
        .plan_prach        (active_plan_prach),
        .plan_new          (active_plan_new),
        .plan_index        (active_plan_index),
        .plan_number       (active_plan_number),
        .plan_rep_last     (active_plan_rep_last)
    );

    bfe_ctrl_start_tag u_shadow_start (
        .clk               (clk),
        .entry_valid       (shadow_valid),
        .entry_kind        (shadow_kind),
        .entry_first       (shadow_first),
        .entry_last        (shadow_last),
        .entry_set         (shadow_set),
        .entry_occasion    (shadow_occasion),
        .entry_repetitions (shadow_repetitions),
        .prach_running     (running_q),
        .prach_known       (known_q),
        .prach_number      (number_q),
        .latched_zero      (latched_zero),
        .latched_one       (latched_one),
        .latched_set       (latched_set_q),
        .latched_occasion  (latched_occasion_q),
        .latched_next_last (latched_next_last),
        .written_zero      (written_zero),
        .tag_tagged        (shadow_tag_tagged),
        .tag_kind          (shadow_tag_kind),
        .tag_occasion      (shadow_tag_occasion),
        .tag_set           (shadow_tag_set),
        .tag_rep_first     (shadow_tag_rep_first),
        .tag_rep_last      (shadow_tag_rep_last),
        .tag_tone_last     (shadow_tag_tone_last),
        .tag_entry         (shadow_tag_entry),
        .plan_prach        (shadow_plan_prach),
        .plan_new          (shadow_plan_new),
        .plan_index        (shadow_plan_index),
        .plan_number       (shadow_plan_number),
        .plan_rep_last     (shadow_plan_rep_last)
    );

    // choose the plan of the map that applies
    assign plan_prach     = use_shadow ? shadow_plan_prach : active_plan_prach;
    assign plan_new       = use_shadow ? shadow_plan_new : active_plan_new;
    assign plan_index     = use_shadow ? shadow_plan_index : active_plan_index;
    assign plan_number    = use_shadow ? shadow_plan_number : active_plan_number;
    assign plan_rep_last  = use_shadow ? shadow_plan_rep_last : active_plan_rep_last;

    // Run the occasion for its repetitions, one per started symbol, and
    // stop it at the end of the symbol of its last repetition.
    always_ff @(posedge clk) begin
        if (reset) begin
            running_q          <= 1'b0;
            known_q            <= 1'b0;
            number_q           <= 8'd0;
            repetitions_done_q <= 4'd0;
            index_q            <= 3'd0;
            latch_wait_q       <= 1'b0;
            latch_load_q       <= 1'b0;
            symbol_prach_q     <= 1'b0;
            symbol_rep_last_q  <= 1'b0;
        end else begin
            latch_wait_q <= 1'b0;
            latch_load_q <= latch_wait_q;
            if (symbol_start) begin
                symbol_prach_q     <= plan_prach;
                symbol_rep_last_q  <= plan_rep_last;
                if (plan_new) begin
                    running_q          <= 1'b1;
                    known_q            <= 1'b1;
                    number_q           <= plan_number;
                    repetitions_done_q <= 4'd1;
                    index_q            <= plan_index;
                    latch_wait_q       <= 1'b1;
                end else if (running_q) begin
                    repetitions_done_q <= repetitions_done_q + 4'd1;
                end
            end else if (occasion_end) begin
                running_q <= 1'b0;
            end
        end
    end

    // Latch the new occasion from the active map two cycles after the start,
    // when the copy has landed. Later commits leave it unchanged.
    always_ff @(posedge clk) begin
        if (latch_load_q) begin
            latched_first_q       <= active_first_q[12*index_q +: 12];
            latched_last_q        <= active_last_q[12*index_q +: 12];
            latched_set_q         <= active_set_q[4*index_q +: 4];
            latched_occasion_q    <= active_occasion_q[8*index_q +: 8];
            latched_repetitions_q <= active_repetitions_q[4*index_q +: 4];
        end
    end

    assign latched_zero      = (latched_first_q == 12'd0);
    assign latched_one       = (latched_last_q == 12'd0);
    assign latched_next_last = ((repetitions_done_q + 4'd1) == latched_repetitions_q);
    assign occasion_end      = symbol_end & symbol_prach_q & symbol_rep_last_q;

    // Count the occasion's tones, from its first, whose words it has written.
    // Tones are released in order, so the count grows by one with each release
    // of the tone at that offset, and a tone at a lower offset holds a word of
    // this occasion. Only a release that a lane took counts, five cycles after
    // it, which is before the next tone's tag is used.
    assign rel_prach    = rel_read & rel_kind;
    assign written_zero = (written_q != 9'd0);

    always_ff @(posedge clk) begin
        if (symbol_start & plan_new) begin
            written_q <= 9'd0;
            reached_q <= 4'd0;
        end else if (rel_prach) begin
            if ({1'b0, rel_offset} == written_q) begin
                written_q <= written_q + 9'd1;
            end
            if (rel_tone_last) begin
                reached_q <= reached_q + 4'd1;
            end
        end
    end

    // Load the last occasion seven cycles after its end, once a last tone
    // released in the symbol's last cycle has been counted, or at the start
    // of a new occasion if that comes first. That start is eight cycles after
    // the last release at the earliest, so the count is complete by then.
    assign reached_short = (reached_q != latched_repetitions_q);
    assign end_load      = end_q[6] | ((|end_q[5:0]) & symbol_start & plan_new);

    always_ff @(posedge clk) begin
        if (reset) begin
            end_q           <= 7'd0;
            last_occasion_q <= 8'd0;
            last_reached_q  <= 4'd0;
            last_lost_q     <= 1'b0;
        end else begin
            end_q <= end_load ? 7'd0 : {end_q[5:0], occasion_end};
            if (end_load) begin
                last_occasion_q <= number_q;
                last_reached_q  <= reached_q;
                last_lost_q     <= reached_short;
            end
        end
    end

    // compare the next tone with every entry

    always_comb begin
        for (int entry = 0; entry < 8; entry++) begin
            srs_hit[entry]  = active_valid_q[entry] & ~active_kind_q[entry] & (next_tone >= active_first_q[12*entry +: 12]) & (next_tone <= active_last_q[12*entry +: 12]);
        end
    end

    assign prach_hit    = symbol_prach_q & (next_tone >= latched_first_q) & (next_tone <= latched_last_q);
    assign prach_last   = (next_tone == latched_last_q);
    assign prach_offset = next_tone[7:0] - latched_first_q[7:0];

    always_ff @(posedge clk) begin
        srs_hit_q      <= srs_hit;
        prach_hit_q    <= prach_hit;
        prach_last_q   <= prach_last;
        prach_offset_q <= prach_offset;
    end

    assign tone_read = ({1'b0, prach_offset_q} < written_q);

    // give the running PRACH occasion priority, then the lowest SRS entry
    always_comb begin
        tone_tagged    = 1'b0;
        tone_kind      = 1'b0;
        tone_occasion  = 8'd0;
        tone_set       = 4'd0;
        tone_offset    = 8'd0;
        tone_rep_first = 1'b1;
        tone_rep_last  = 1'b1;
        tone_tone_last = 1'b0;
        tone_entry     = 3'd0;
        for (int entry = 7; entry >= 0; entry--) begin
            if (srs_hit_q[entry]) begin
                tone_tagged    = 1'b1;
                tone_occasion  = active_occasion_q[8*entry +: 8];
                tone_set       = active_set_q[4*entry +: 4];
                tone_entry     = entry[2:0];
            end
        end
        if (prach_hit_q) begin
            tone_tagged    = 1'b1;
            tone_kind      = 1'b1;
            tone_occasion  = latched_occasion_q;
            tone_set       = latched_set_q;
            tone_offset    = prach_offset_q;
            tone_rep_first = ~tone_read;
            tone_rep_last  = symbol_rep_last_q;
            tone_tone_last = prach_last_q;
        end
    end

    always_ff @(posedge clk) begin
        tone_tagged_q    <= tone_tagged;
        tone_kind_q      <= tone_kind;
        tone_occasion_q  <= tone_occasion;
        tone_set_q       <= tone_set;
        tone_offset_q    <= tone_offset;
        tone_rep_first_q <= tone_rep_first;
        tone_rep_last_q  <= tone_rep_last;
        tone_tone_last_q <= tone_tone_last;
        tone_entry_q     <= tone_entry;
    end

    // During a symbol the next tone is tone k + 1, otherwise tone 0 of the
    // map that the next start will apply.
    always_comb begin
        if (symbol_active) begin
            tag_tagged    = tone_tagged_q;
            tag_kind      = tone_kind_q;
            tag_occasion  = tone_occasion_q;
            tag_set       = tone_set_q;
            tag_offset    = tone_offset_q;
            tag_rep_first = tone_rep_first_q;
            tag_rep_last  = tone_rep_last_q;
            tag_tone_last = tone_tone_last_q;
            tag_entry     = tone_entry_q;
        end else if (use_shadow) begin
            tag_tagged    = shadow_tag_tagged;
            tag_kind      = shadow_tag_kind;
            tag_occasion  = shadow_tag_occasion;
            tag_set       = shadow_tag_set;
            tag_offset    = 8'd0;
            tag_rep_first = shadow_tag_rep_first;
            tag_rep_last  = shadow_tag_rep_last;
            tag_tone_last = shadow_tag_tone_last;
            tag_entry     = shadow_tag_entry;
        end else begin
            tag_tagged    = active_tag_tagged;
            tag_kind      = active_tag_kind;
            tag_occasion  = active_tag_occasion;
            tag_set       = active_tag_set;
            tag_offset    = 8'd0;
            tag_rep_first = active_tag_rep_first;
            tag_rep_last  = active_tag_rep_last;
            tag_tone_last = active_tag_tone_last;
            tag_entry     = active_tag_entry;
        end
    end

    // Find whether the entry of each released SRS tone keeps a later tone.
    // Its higher entries are the lower-numbered SRS entries and the running
    // PRACH occasion (index 8). From the tone after it, the walk jumps past
    // any higher entry that covers the tone, and ends when the tone lies past
    // the entry's last (the released tone is its last kept) or in no higher
    // entry (a later tone is kept). A jump that lands past the entry's last
    // ends the walk at once. Each jump leaves one higher entry behind, so the
    // walk takes at most eight jumps, one a cycle from R + 1, and its
    // result stands from R + 9 until the next walk's first jump. A new
    // occasion's bounds are taken from the active map in the cycle before
    // they are latched, and the entry and the occasion's presence are kept
    // for the walk, because the next release and symbol start can change
    // them before it ends.
    always_comb begin
        for (int entry = 0; entry < 8; entry++) begin
            keep_member[entry] = active_valid_q[entry] & ~active_kind_q[entry];
            keep_first[entry]  = active_first_q[12*entry +: 12];
            keep_last[entry]   = active_last_q[12*entry +: 12];
        end
        keep_member[8] = walk_prach_q;
        keep_first[8]  = latch_load_q ? active_first_q[12*index_q +: 12] : latched_first_q;
        keep_last[8]   = latch_load_q ? active_last_q[12*index_q +: 12] : latched_last_q;
        for (int entry = 0; entry < 9; entry++) begin
            keep_after[entry] = keep_last[entry] + 12'd1;
            walk_mask[entry]  = keep_member[entry] & ((entry == 8) || (entry < 32'(walk_entry_q)));
        end
        walk_end = keep_last[walk_entry_q];
        for (int entry = 0; entry < 9; entry++) begin
            keep_past[entry] = (keep_after[entry] > walk_end);
        end
    end

    // take one jump of the walk
    always_comb begin
        walk_live = 1'b0;
        walk_last = walk_last_q;
        walk_tone = walk_tone_q;
        if (walk_live_q) begin
            walk_last = (walk_tone_q > walk_end);
            for (int higher = 8; higher >= 0; higher--) begin
                if (walk_mask[higher] && (keep_first[higher] <= walk_tone_q) && (walk_tone_q <= keep_last[higher])) begin
                    walk_live = ~walk_last & ~keep_past[higher];
                    walk_last = walk_last | keep_past[higher];
                    walk_tone = keep_after[higher];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            walk_live_q <= 1'b0;
        end else begin
            walk_live_q <= walk_start | walk_live;
        end
    end

    assign walk_start = rel_tagged & ~rel_kind;

    always_ff @(posedge clk) begin
        if (walk_start) begin
            walk_tone_q  <= rel_tone + 12'd1;
            walk_entry_q <= rel_entry;
            walk_prach_q <= symbol_prach_q;
        end else begin
            walk_tone_q  <= walk_tone;
        end
        if (walk_live_q) begin
            walk_last_q <= walk_last;
        end
    end

    assign commit_pending    = pending_q;
    assign commit_error      = commit_error_q;
    assign prach_running     = running_q;
    assign prach_occasion    = number_q;
    assign prach_repetitions = repetitions_done_q;
    assign last_occasion     = last_occasion_q;
    assign last_reached      = last_reached_q;
    assign last_lost         = last_lost_q;
    assign prach_lost        = end_load & reached_short;
    assign srs_tone_last     = walk_last_q;

endmodule
