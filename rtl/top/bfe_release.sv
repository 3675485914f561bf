// Release unit
module bfe_release (
    input  logic        clk,
    input  logic        reset,
    input  logic        symbol_strobe,
    input  logic [7:0]  lane_enable,

    // lane status after the column register
    input  logic [7:0]  col_status_up,
    input  logic [7:0]  col_status_sos,
    input  logic [7:0]  col_status_flushing,
    input  logic [7:0]  col_status_overflow,
    input  logic [39:0] col_status_words,

    // tag of the next tone from the occasion map
    input  logic        tag_tagged,
    input  logic        tag_kind,
    input  logic [7:0]  tag_occasion,
    input  logic [3:0]  tag_set,
    input  logic [7:0]  tag_offset,
    input  logic        tag_rep_first,
    input  logic        tag_rep_last,
    input  logic        tag_tone_last,
    input  logic [2:0]  tag_entry,

    // release to the datapath, registered at R
    output logic        rel_valid,
    output logic        rel_tagged,
    output logic [7:0]  rel_lanes,
    output logic [11:0] rel_tone,
    output logic        rel_kind,
    output logic [7:0]  rel_occasion,
    output logic [3:0]  rel_set,
    output logic [7:0]  rel_offset,
    output logic        rel_rep_first,
    output logic        rel_rep_last,
    output logic        rel_tone_last,
    output logic [2:0]  rel_entry,
    output logic [7:0]  lane_cmd_flush,

    // whether a lane of the set took the release, at R + 5
    output logic        rel_read,
    output logic        rel_unread,

    // symbol state to the occasion map
    output logic        symbol_active,
    output logic        symbol_start,
    output logic        symbol_end,
    output logic [11:0] next_tone,

    // state and events to the registers
    output logic [7:0]  release_set,
    output logic        flush_active,
    output logic        strobe_error,
    output logic        flush_seen
);

    localparam logic [11:0] LAST_TONE = 12'd3275;

    // A release shows in col_status_words by R + 6 at the latest: column
    // R+1, lane input R+2, reads in the two cycles after, lane status
    // register, column register. A count one cycle too long only costs
    // margin, because the slot already spaces releases by eight cycles.
    localparam int STATUS_DELAY = 6;

    // words a lane may hold when the strobe arrives
    localparam logic [4:0] WINDOW_WORDS = 5'd10;

    // The flush command reaches the lanes at F + 2 and their flushing flags
    // come back at F + 4, so the flags seen in the four cycles after the
    // flush edge F are from before the command.
    localparam logic [1:0] FLUSH_TRANSIT = 2'd3;

    // An overflow that a lane had before the flush reached it is reported up
    // to two cycles after the lane's first flushing flag, because it crosses
    // a synchronizer that the flag does not. It must not start a second flush,
    // which would make a lane that has already reached the next start of
    // symbol discard it. Every later report is a new overflow.
    localparam logic [1:0] STALE_WAIT = 2'd3;

    localparam logic [1:0] STATE_IDLE  = 2'd0;
    localparam logic [1:0] STATE_RUN   = 2'd1;
    localparam logic [1:0] STATE_FLUSH = 2'd2;

    logic                    strobe_q;
    logic [7:0]              lane_enable_q;
    logic                    armed_q;
    logic [1:0]              state_q;
    logic [7:0]              set_q;
    logic [2:0]              gap_q;
    logic [STATUS_DELAY-2:1] history_q;
    logic                    in_flight_q;
    logic [1:0]              transit_count_q;
    logic                    transit_q;
    logic [7:0][1:0]         stale_count_q;
    logic [7:0]              dirty_q;
    logic [7:0]              purge_q;
    logic [7:0][2:0]         purge_transit_q;
    logic [11:0]             next_tone_q;
    logic [11:0]             tone_after_q;
    logic                    tone_is_last_q;
    logic                    strobe_error_q;
    logic                    flush_seen_q;

    logic                    rel_valid_q;
    logic                    rel_tagged_q;
    logic [7:0]              rel_lanes_q;
    logic [11:0]             rel_tone_q;
    logic                    rel_kind_q;
    logic [7:0]              rel_occasion_q;
    logic [3:0]              rel_set_q;
    logic [7:0]              rel_offset_q;
    logic                    rel_rep_first_q;
    logic                    rel_rep_last_q;
    logic                    rel_tone_last_q;
    logic [2:0]              rel_entry_q;
    logic [7:0]              lane_cmd_flush_q;
    logic                    rel_held_tagged_q;
    logic                    rel_read_q;
    logic                    rel_unread_q;
    logic [7:0]              rel_first_q;
    logic                    rel_taken;

    logic [7:0]              ready_lanes;
    logic [7:0]              joinable;
    logic [7:0]              lane_dirty_now;
    logic [7:0]              purge_start;
    logic [7:0]              purge_done;
    logic [7:0]              lane_returning;
    logic [7:0]              lane_in_transit;
    logic [7:0]              active_set;
    logic                    set_empty;
    logic                    in_flight;
    logic [7:0]              lane_has_tone;
    logic [7:0]              lane_has_start;
    logic [7:0]              lane_holds_word;
    logic [7:0]              lane_over_window;
    logic                    all_have_tone;
    logic                    all_have_start;
    logic                    none_hold_word;
    logic                    any_over_window;
    logic                    any_flushing;
    logic [7:0]              lane_stale;
    logic [7:0]              lane_overflow;
    logic                    slot_open;
    logic                    running;
    logic                    idle;
    logic                    flushing;
    logic                    flush_start;
    logic                    abandon;
    logic                    release_tone;
    logic                    start;
    logic                    release_now;
    logic                    last_release;
    logic                    flush_end;
    logic                    join_point;
    logic                    strobe_outside;

    // keep only lanes that are still enabled and up
    assign ready_lanes = lane_enable_q & col_status_up;
    assign active_set  = set_q & ready_lanes;

    // A lane that is up while disabled keeps the words it was not read, so
    // when enabled again it flushes them on its own and joins only after it.
    assign joinable = ready_lanes & ~dirty_q;
    assign set_empty   = (active_set == 8'd0);

    // Count the last STATUS_DELAY releases as in flight. The 8-cycle slot
    // allows at most one of them, so a flag is enough.
    assign in_flight = in_flight_q;

    // Judge every lane on its reported words, less the two words of a tone
    // in flight.
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            if (in_flight) begin
                lane_has_tone[lane]    = (col_status_words[5*lane +: 5] >= 5'd4);
                lane_over_window[lane] = (col_status_words[5*lane +: 5] > WINDOW_WORDS + 5'd2);
            end else begin
                lane_has_tone[lane]    = (col_status_words[5*lane +: 5] >= 5'd2);
                lane_over_window[lane] = (col_status_words[5*lane +: 5] > WINDOW_WORDS);
            end
            lane_has_start[lane]  = col_status_sos[lane] & (col_status_words[5*lane +: 5] >= 5'd2);
            lane_holds_word[lane] = (col_status_words[5*lane +: 5] != 5'd0);
        end
    end

    assign all_have_tone   = &(~active_set | lane_has_tone);
    assign all_have_start  = &(~active_set | lane_has_start);
    assign none_hold_word  = ~(|(active_set & lane_holds_word)) & ~in_flight;
    assign any_over_window = |(active_set & lane_over_window);
    assign any_flushing    = |(active_set & col_status_flushing);

    // open a slot eight cycles after the last release
    assign slot_open = (gap_q == 3'd7);

    assign running  = (state_q == STATE_RUN);
    assign idle     = (state_q == STATE_IDLE);
    assign flushing = (state_q == STATE_FLUSH);

    // act on a lane's overflow once its stale reports are over
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            lane_stale[lane] = (stale_count_q[lane] != 2'd0);
        end
    end

    assign lane_overflow = col_status_overflow & lane_enable_q & ~lane_stale & ~dirty_q;

    // decide this cycle's action
    assign flush_start  = |lane_overflow;
    assign abandon      = running & set_empty & ~flush_start;
    assign release_tone = running & ~set_empty & all_have_tone & slot_open & ~flush_start;
    assign start        = idle & armed_q & ~set_empty & all_have_start & slot_open & ~flush_start
                        & ~(|(ready_lanes & dirty_q)) & ~(|(lane_returning & ~active_set));
    assign release_now  = start | release_tone;
    assign last_release = release_tone & tone_is_last_q;
    assign flush_end    = flushing & ~transit_q & ~any_flushing & ~flush_start;

    // Join lanes only where no lane can be caught in mid-symbol. The end of a
    // flush is a join point too, so that a lane that went down and came back
    // during the flush takes part in the next symbol.
    assign join_point = last_release | flush_start | flush_end | (idle & none_hold_word);

    // track the lanes that may hold words from before they were disabled
    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            lane_dirty_now[lane]  = col_status_up[lane] & ~lane_enable_q[lane] & (lane_holds_word[lane] | ~idle);
            lane_in_transit[lane] = (purge_transit_q[lane] != 3'd0);
            purge_done[lane]      = purge_q[lane] & ~lane_in_transit[lane] & ~lane_stale[lane]
                                  & ~col_status_flushing[lane];
        end
    end

    assign purge_start = dirty_q & ready_lanes & ~purge_q & {8{~flush_start}};

    // A clean lane outside the set with SOS at its head holds the next
    // symbol's start while the unit is idle, so it joins before the start.
    assign lane_returning = joinable & col_status_sos & lane_holds_word & {8{idle}};

    // check the strobe window
    assign strobe_outside = strobe_q & ~flushing & (running | any_over_window);

    // register the strobe at the port
    always_ff @(posedge clk) begin
        if (reset) begin
            strobe_q <= 1'b0;
        end else begin
            strobe_q <= symbol_strobe;
        end
    end

    // Copy the lane enables next to the decision logic, because they come
    // from the register block at the far end of the band.
    always_ff @(posedge clk) begin
        if (reset) begin
            lane_enable_q <= 8'hFF;
        end else begin
            lane_enable_q <= lane_enable;
        end
    end

    // keep the symbol state
    always_ff @(posedge clk) begin
        if (reset) begin
            state_q        <= STATE_IDLE;
            armed_q        <= 1'b0;
            set_q          <= 8'd0;
            gap_q          <= 3'd7;
            history_q      <= '0;
            in_flight_q    <= 1'b0;
            transit_count_q <= 2'd0;
            transit_q      <= 1'b0;
            stale_count_q  <= '0;
            dirty_q        <= 8'd0;
            purge_q        <= 8'd0;
            purge_transit_q <= '0;
            next_tone_q    <= 12'd0;
            strobe_error_q <= 1'b0;
            flush_seen_q   <= 1'b0;
        end else begin
            if (flush_start) begin
                state_q <= STATE_FLUSH;
            end else if (start) begin
                state_q <= STATE_RUN;
            end else if (last_release | abandon | flush_end) begin
                state_q <= STATE_IDLE;
            end

            armed_q <= strobe_q | (armed_q & ~start);

            if (flush_start) begin
                set_q <= ready_lanes;
            end else if (join_point) begin
                set_q <= joinable;
            end else begin
                set_q <= active_set | lane_returning;
            end

            if (release_now) begin
                gap_q <= 3'd0;
            end else if (~slot_open) begin
                gap_q <= gap_q + 3'd1;
            end

            history_q   <= {history_q[STATUS_DELAY-3:1], rel_valid_q};
            in_flight_q <= release_now | rel_valid_q | (|history_q);

            if (flush_start) begin
                transit_count_q <= FLUSH_TRANSIT;
            end else if (transit_count_q != 2'd0) begin
                transit_count_q <= transit_count_q - 2'd1;
            end

            transit_q <= flush_start | (transit_count_q != 2'd0);

            // Wait for each flushed lane's own flushing flag, then for its
            // stale reports. A lane that goes down leaves the wait, because
            // it writes again only from a marker.
            for (int lane = 0; lane < 8; lane++) begin
                if (flush_start) begin
                    if (ready_lanes[lane]) begin
                        stale_count_q[lane] <= STALE_WAIT;
                    end else if (~purge_q[lane]) begin
                        stale_count_q[lane] <= 2'd0;
                    end
                end else if (purge_start[lane]) begin
                    stale_count_q[lane] <= STALE_WAIT;
                end else if (stale_count_q[lane] == STALE_WAIT) begin
                    if (~col_status_up[lane]) begin
                        stale_count_q[lane] <= 2'd0;
                    end else if (~transit_q & ~lane_in_transit[lane] & col_status_flushing[lane]) begin
                        stale_count_q[lane] <= STALE_WAIT - 2'd1;
                    end
                end else if (stale_count_q[lane] != 2'd0) begin
                    stale_count_q[lane] <= stale_count_q[lane] - 2'd1;
                end
            end

            if (last_release | abandon | flush_start) begin
                next_tone_q <= 12'd0;
            end else if (release_now) begin
                next_tone_q <= tone_after_q;
            end

            // A unit flush also clears a returning lane, and a lane that
            // goes down writes again only from a marker.
            for (int lane = 0; lane < 8; lane++) begin
                if (~col_status_up[lane] | (flush_start & ready_lanes[lane])) begin
                    dirty_q[lane] <= 1'b0;
                    purge_q[lane] <= 1'b0;
                end else begin
                    dirty_q[lane] <= lane_dirty_now[lane] | (dirty_q[lane] & ~purge_done[lane]);
                    purge_q[lane] <= purge_start[lane] | (purge_q[lane] & ~purge_done[lane]);
                end

                if (purge_start[lane]) begin
                    purge_transit_q[lane] <= 3'd4;
                end else if (lane_in_transit[lane]) begin
                    purge_transit_q[lane] <= purge_transit_q[lane] - 3'd1;
                end
            end

            strobe_error_q <= strobe_outside;
            flush_seen_q   <= flush_start;
        end
    end

    // Prepare the tone count ahead of the decision. The slot leaves seven
    // cycles between releases, so one cycle of delay is free.
    always_ff @(posedge clk) begin
        tone_after_q   <= next_tone_q + 12'd1;
        tone_is_last_q <= (next_tone_q == LAST_TONE);
    end

    // register the release at R
    always_ff @(posedge clk) begin
        if (reset) begin
            rel_valid_q      <= 1'b0;
            rel_tagged_q     <= 1'b0;
            lane_cmd_flush_q <= 8'd0;
        end else begin
            rel_valid_q      <= release_now;
            rel_tagged_q     <= release_now & tag_tagged;
            lane_cmd_flush_q <= flush_start ? ready_lanes : purge_start;
        end
    end

    always_ff @(posedge clk) begin
        if (release_now) begin
            rel_lanes_q     <= active_set;
            rel_tone_q      <= next_tone_q;
            rel_kind_q      <= tag_kind;
            rel_occasion_q  <= tag_occasion;
            rel_set_q       <= tag_set;
            rel_offset_q    <= tag_offset;
            rel_rep_first_q <= tag_rep_first;
            rel_rep_last_q  <= tag_rep_last;
            rel_tone_last_q <= tag_tone_last;
            rel_entry_q     <= tag_entry;
            rel_held_tagged_q <= tag_tagged;
        end
    end

    // Check each release against the lanes' up flags while they read it. A
    // lane reads the tone's two words in the cycles after R + 2 and R + 3,
    // and its up flags of those cycles show one cycle later, after the column
    // register. A lane that is down for either word drops the tone, so a
    // release that no lane read both words of carries no data and is not
    // sent.
    always_ff @(posedge clk) begin
        rel_first_q <= rel_lanes_q & col_status_up;
    end

    assign rel_taken = |(rel_first_q & col_status_up);

    always_ff @(posedge clk) begin
        if (reset) begin
            rel_read_q   <= 1'b0;
            rel_unread_q <= 1'b0;
        end else begin
            rel_read_q   <= history_q[4] & rel_held_tagged_q & rel_taken;
            rel_unread_q <= history_q[4] & ~rel_taken;
        end
    end

    assign rel_valid      = rel_valid_q;
    assign rel_tagged     = rel_tagged_q;
    assign rel_lanes      = rel_lanes_q;
    assign rel_tone       = rel_tone_q;
    assign rel_kind       = rel_kind_q;
    assign rel_occasion   = rel_occasion_q;
    assign rel_set        = rel_set_q;
    assign rel_offset     = rel_offset_q;
    assign rel_rep_first  = rel_rep_first_q;
    assign rel_rep_last   = rel_rep_last_q;
    assign rel_tone_last  = rel_tone_last_q;
    assign rel_entry      = rel_entry_q;
    assign lane_cmd_flush = lane_cmd_flush_q;
    assign rel_read       = rel_read_q;
    assign rel_unread     = rel_unread_q;

    assign symbol_active = running;
    assign symbol_start  = start;
    assign symbol_end    = last_release | abandon | (running & flush_start);
    assign next_tone     = next_tone_q;
    assign release_set   = set_q;
    assign flush_active  = flushing;
    assign strobe_error  = strobe_error_q;
    assign flush_seen    = flush_seen_q;

endmodule
